module puffin_cpu_memory
  import puffin_pkg::*;
  import puffin_cpu_pkg::*;
(
  input  logic                 clk_mem,
  input  logic                 rst_n,
  input  logic                 kill,
  input  inject_t              inject,

  input  logic                 ex_leave,
  input  stage_data_t          ex_data,
  input  logic [4:0]           ex_rd,
  input  logic [RD_GROUPS-1:0] ex_rd_parity,
  output logic                 mem_free,

  input  dmem_rsp_t            dmem_rsp,
  output logic                 dmem_hold,
  input  logic                 commit_accept,

  output logic                 mem_valid,
  output producer_t            mem_producer,
  output logic                 mem_waiting,
  output logic                 wb_valid,
  output producer_t            wb_producer,
  output logic                 wb_waiting,
  output commit_t              commit_in,
  output logic [COMMIT_GROUPS-1:0] commit_parity,

  output logic                 error
);

  logic                   mem_leave;
  logic                   wb_access;
  logic                   wb_leave;
  logic                   wb_free;
  logic                   load_fault;
  stage_data_t            mem_data;
  stage_data_t            wb_data;
  logic [4:0]             mem_rd;
  logic [4:0]             wb_rd;
  logic [31:0]            wb_result;
  logic [0:0]             mem_state_q;
  logic [0:0]             wb_state_q;
  logic [RD_GROUPS-1:0]   mem_rd_parity;
  logic [DATA_GROUPS-1:0] mem_data_parity;
  logic [RD_GROUPS-1:0]   wb_rd_parity;
  logic [DATA_GROUPS-1:0] wb_data_parity;
  logic [DATA_GROUPS-1:0] change_parity;
  logic                   error_mem_state;
  logic                   error_mem_rd;
  logic                   error_mem_data;
  logic                   error_wb_state;
  logic                   error_wb_rd;
  logic                   error_wb_data;

  assign mem_valid = mem_state_q[0];
  assign wb_valid = wb_state_q[0];

  // the access in WB leaves only with ready and without hold, exactly as the data cache sees it
  assign wb_access = wb_data.load || (wb_data.kind == KIND_STORE);
  assign wb_leave = wb_valid && (!wb_access || dmem_rsp.ready) && commit_accept;
  assign wb_free = !wb_valid || wb_leave;
  assign mem_leave = mem_valid && wb_free;
  assign mem_free = !mem_valid || mem_leave;

  // the hold covers the whole WB stage, so the cache also keeps its access in MEM while WB holds
  // an instruction that is no access
  assign dmem_hold = wb_valid && !commit_accept;

  // into C1
  assign load_fault = wb_data.load && dmem_rsp.fault;
  assign wb_result = wb_data.load ? dmem_rsp.data : wb_data.result;
  assign wb_waiting = wb_data.load && !dmem_rsp.ready;

  // forwarding views
  assign mem_producer.writes = mem_valid && writes_register(mem_data.kind);
  assign mem_producer.rd = mem_rd;
  assign mem_producer.result = mem_data.result;
  assign mem_waiting = mem_data.load;
  assign wb_producer.writes = wb_valid && writes_register(wb_data.kind);
  assign wb_producer.rd = wb_rd;
  assign wb_producer.result = wb_result;
  assign commit_in.valid = wb_leave;
  assign commit_in.kind = load_fault ? KIND_TRAP : wb_data.kind;
  assign commit_in.rd = wb_rd;
  assign commit_in.tag = load_fault ? CAUSE_LOAD_FAULT : wb_data.tag;
  assign commit_in.aux = wb_data.aux;
  assign commit_in.result = wb_result;

  // carried parity for C1, corrected only for the fields a load fills in here
  puffin_cpu_parity #(
    .WIDTH ($bits(stage_data_t))
  ) u_change_parity (
    .data   (wb_data ^ commit_view(commit_in.kind, commit_in.tag, commit_in.aux, commit_in.result)),
    .parity (change_parity)
  );

  assign commit_parity = {wb_rd_parity, wb_data_parity ^ change_parity};

  // MEM
  puffin_preg #(
    .WIDTH (1),
    .ID    (12)
  ) u_mem_state (
    .clk      (clk_mem),
    .rst_n    (rst_n),
    .flush    (kill),
    .enable   (1'b1),
    .d        (mem_free ? ex_leave : mem_valid),
    .d_parity ('0),
    .inject   (inject),
    .q        (mem_state_q),
    .q_parity (),
    .error    (error_mem_state)
  );

  puffin_preg #(
    .WIDTH (5),
    .ID    (13),
    .CARRY (1'b1)
  ) u_mem_rd (
    .clk      (clk_mem),
    .rst_n    (rst_n),
    .flush    (kill),
    .enable   (mem_free),
    .d        (ex_rd),
    .d_parity (ex_rd_parity),
    .inject   (inject),
    .q        (mem_rd),
    .q_parity (mem_rd_parity),
    .error    (error_mem_rd)
  );

  puffin_preg #(
    .WIDTH ($bits(stage_data_t)),
    .ID    (14)
  ) u_mem_data (
    .clk      (clk_mem),
    .rst_n    (rst_n),
    .flush    (kill),
    .enable   (mem_free),
    .d        (ex_data),
    .d_parity ('0),
    .inject   (inject),
    .q        (mem_data),
    .q_parity (mem_data_parity),
    .error    (error_mem_data)
  );

  // WB
  puffin_preg #(
    .WIDTH (1),
    .ID    (15)
  ) u_wb_state (
    .clk      (clk_mem),
    .rst_n    (rst_n),
    .flush    (kill),
    .enable   (1'b1),
    .d        (wb_free ? mem_leave : wb_valid),
    .d_parity ('0),
    .inject   (inject),
    .q        (wb_state_q),
    .q_parity (),
    .error    (error_wb_state)
  );

  puffin_preg #(
    .WIDTH (5),
    .ID    (16),
    .CARRY (1'b1)
  ) u_wb_rd (
    .clk      (clk_mem),
    .rst_n    (rst_n),
    .flush    (kill),
    .enable   (wb_free),
    .d        (mem_rd),
    .d_parity (mem_rd_parity),
    .inject   (inject),
    .q        (wb_rd),
    .q_parity (wb_rd_parity),
    .error    (error_wb_rd)
  );

  puffin_preg #(
    .WIDTH ($bits(stage_data_t)),
    .ID    (17),
    .CARRY (1'b1)
  ) u_wb_data (
    .clk      (clk_mem),
    .rst_n    (rst_n),
    .flush    (kill),
    .enable   (wb_free),
    .d        (mem_data),
    .d_parity (mem_data_parity),
    .inject   (inject),
    .q        (wb_data),
    .q_parity (wb_data_parity),
    .error    (error_wb_data)
  );

  assign error = error_mem_state || error_mem_rd || error_mem_data || error_wb_state || error_wb_rd || error_wb_data;

endmodule
