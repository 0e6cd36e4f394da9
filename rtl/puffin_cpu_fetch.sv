module puffin_cpu_fetch
  import puffin_pkg::*;
  import puffin_cpu_pkg::*;
(
  input  logic        clk_fetch,
  input  logic        clk_exec,
  input  logic        rst_n,
  input  logic        kill,
  input  inject_t     inject,

  input  logic        restart_enable,
  input  logic [31:2] pc_arch,
  input  logic        redirect,
  input  logic [31:2] redirect_target,
  input  logic        id_advance,

  output fetch_req_t  fetch_req,
  input  fetch_rsp_t  fetch_rsp,

  output logic        id_present,
  output logic [31:0] id_instr,
  output logic        id_fault,
  output logic [31:2] id_pc,
  output logic [PC_GROUPS-1:0] id_pc_parity,
  output logic        error
);

  logic        running;
  logic        running_next;
  logic [31:2] if_pc;
  logic [PC_GROUPS-1:0] if_pc_parity;
  logic [31:2] if_pc_next;
  logic [PC_GROUPS-1:0] if_pc_next_parity;
  logic [PC_GROUPS-1:0] if_pc_fresh_parity;
  logic        if_pc_from_id;
  logic        if_load;
  logic        request_valid;
  logic [31:2] if_pc_plus;
  logic        held_if_pc;
  logic        held_if_pc_plus;
  logic        held_id_pc;
  logic        request_held;
  logic        tag_if_pc;
  logic        tag_if_pc_plus;
  logic        tag_id_pc;
  logic [1:0]  hit_if_pc;
  logic [1:0]  hit_if_pc_plus;
  logic [1:0]  hit_id_pc;
  logic [1:0]  read_if_pc;
  logic [1:0]  read_if_pc_plus;
  logic [1:0]  read_id_pc;
  logic        request_tag_held;
  logic [1:0]  request_ways;

  logic        id_valid;
  logic        id_held;
  logic        id_valid_next;
  logic        id_held_next;
  logic        id_take;
  logic        id_capture;
  logic        id_miss;
  logic        id_stall;
  logic [32:0] held_instr;
  logic [0:0]  if_state_q;
  logic [1:0]  id_state_q;

  logic        error_if_state;
  logic        error_if_pc;
  logic        error_id_state;
  logic        error_id_pc;
  logic        error_id_instr;

  // ID instruction, from the cache or held over a stall
  assign id_valid = id_state_q[0];
  assign id_held = id_state_q[1];
  assign id_miss = id_valid && !id_held && !fetch_rsp.ready;
  assign id_present = id_valid && (id_held || fetch_rsp.ready);
  assign id_stall = id_present && !id_advance;
  assign id_instr = id_held ? held_instr[31:0] : fetch_rsp.instr;
  assign id_fault = id_held ? held_instr[32] : fetch_rsp.fault;

  // held word of the arrays against each registered candidate of the next fetch address
  assign if_pc_plus = if_pc + 30'd1;
  assign held_if_pc = fetch_rsp.held_valid && (fetch_rsp.held_index == if_pc[11:3]);
  assign held_if_pc_plus = fetch_rsp.held_valid && (fetch_rsp.held_index == if_pc_plus[11:3]);
  assign held_id_pc = fetch_rsp.held_valid && (fetch_rsp.held_index == id_pc[11:3]);

  // held set of the tag array against the same candidates
  assign tag_if_pc = fetch_rsp.tag_held_valid && (fetch_rsp.tag_held_index == if_pc[11:4]);
  assign tag_if_pc_plus = fetch_rsp.tag_held_valid && (fetch_rsp.tag_held_index == if_pc_plus[11:4]);
  assign tag_id_pc = fetch_rsp.tag_held_valid && (fetch_rsp.tag_held_index == id_pc[11:4]);

  // data arrays to read for each candidate
  // A candidate in the held set takes its way from the tag output register when exactly one way
  // hits there with clean tag parity; any doubt reads both ways.
  function automatic logic [1:0] data_reads(logic held, logic tag_held, logic [1:0] hit, logic memo_ready);
    if (held) begin
      return 2'b00;
    end else if (tag_held && memo_ready && (hit[0] != hit[1])) begin
      return hit;
    end
    return 2'b11;
  endfunction

  for (genvar way = 0; way < 2; way++) begin : g_memo
    logic [7:0] tag;
    assign tag = way ? fetch_rsp.memo_tag1 : fetch_rsp.memo_tag0;
    assign hit_if_pc[way] = fetch_rsp.memo_live[way] && (tag == if_pc[19:12]);
    assign hit_if_pc_plus[way] = fetch_rsp.memo_live[way] && (tag == if_pc_plus[19:12]);
    assign hit_id_pc[way] = fetch_rsp.memo_live[way] && (tag == id_pc[19:12]);
  end

  assign read_if_pc = data_reads(held_if_pc, tag_if_pc, hit_if_pc, fetch_rsp.memo_ready);
  assign read_if_pc_plus = data_reads(held_if_pc_plus, tag_if_pc_plus, hit_if_pc_plus, fetch_rsp.memo_ready);
  assign read_id_pc = data_reads(held_id_pc, tag_id_pc, hit_id_pc, fetch_rsp.memo_ready);

  // next request
  // a restart, a redirect and the repeat of a hit in a way that was not read always read every array
  always_comb begin
    request_valid = 1'b1;
    request_held = held_if_pc_plus;
    request_tag_held = tag_if_pc_plus;
    request_ways = read_if_pc_plus;
    if_load = 1'b1;
    if_pc_next = if_pc_plus;
    if_pc_from_id = 1'b0;
    running_next = running;
    id_take = 1'b0;
    id_capture = 1'b0;
    id_valid_next = id_valid;
    id_held_next = id_held;
    if (!running) begin
      request_valid = restart_enable;
      request_held = 1'b0;
      request_tag_held = 1'b0;
      request_ways = 2'b11;
      if_pc_next = pc_arch;
      running_next = restart_enable;
      id_valid_next = 1'b0;
      id_held_next = 1'b0;
    end else if (redirect) begin
      request_held = 1'b0;
      request_tag_held = 1'b0;
      request_ways = 2'b11;
      if_pc_next = redirect_target;
      id_valid_next = 1'b0;
      id_held_next = 1'b0;
    end else if (id_miss) begin
      request_held = held_id_pc && !fetch_rsp.retry;
      request_tag_held = tag_id_pc && !fetch_rsp.retry;
      request_ways = fetch_rsp.retry ? 2'b11 : read_id_pc;
      if_pc_next = id_pc;
      if_pc_from_id = 1'b1;
      id_valid_next = 1'b0;
      id_held_next = 1'b0;
    end else if (id_stall) begin
      // the cache output registers move on, so the word is kept and IF asks again
      request_held = held_if_pc;
      request_tag_held = tag_if_pc;
      request_ways = read_if_pc;
      if_load = 1'b0;
      id_capture = !id_held;
      id_held_next = 1'b1;
    end else begin
      id_take = 1'b1;
      id_valid_next = 1'b1;
      id_held_next = 1'b0;
    end
  end

  assign fetch_req.valid = request_valid && !kill;
  assign fetch_req.hold = request_held;
  assign fetch_req.tag_hold = request_tag_held;
  assign fetch_req.ways = request_ways;
  assign fetch_req.addr = {if_load ? if_pc_next[ADDR_BITS-1:2] : if_pc[ADDR_BITS-1:2], 2'b00};

  puffin_cpu_parity #(
    .WIDTH (30)
  ) u_if_pc_parity (
    .data   (if_pc_next),
    .parity (if_pc_fresh_parity)
  );

  assign if_pc_next_parity = if_pc_from_id ? id_pc_parity : if_pc_fresh_parity;

  // IF
  puffin_preg #(
    .WIDTH (1),
    .ID    (0)
  ) u_if_state (
    .clk      (clk_fetch),
    .rst_n    (rst_n),
    .flush    (kill),
    .enable   (1'b1),
    .d        (running_next),
    .d_parity ('0),
    .inject   (inject),
    .q        (if_state_q),
    .q_parity (),
    .error    (error_if_state)
  );

  assign running = if_state_q[0];

  puffin_preg #(
    .WIDTH (30),
    .ID    (1),
    .CARRY (1'b1)
  ) u_if_pc (
    .clk      (clk_fetch),
    .rst_n    (rst_n),
    .flush    (kill),
    .enable   (if_load),
    .d        (if_pc_next),
    .d_parity (if_pc_next_parity),
    .inject   (inject),
    .q        (if_pc),
    .q_parity (if_pc_parity),
    .error    (error_if_pc)
  );

  // ID
  puffin_preg #(
    .WIDTH (2),
    .ID    (2)
  ) u_id_state (
    .clk      (clk_exec),
    .rst_n    (rst_n),
    .flush    (kill),
    .enable   (1'b1),
    .d        ({id_held_next, id_valid_next}),
    .d_parity ('0),
    .inject   (inject),
    .q        (id_state_q),
    .q_parity (),
    .error    (error_id_state)
  );

  puffin_preg #(
    .WIDTH (30),
    .ID    (3),
    .CARRY (1'b1)
  ) u_id_pc (
    .clk      (clk_exec),
    .rst_n    (rst_n),
    .flush    (kill),
    .enable   (id_take),
    .d        (if_pc),
    .d_parity (if_pc_parity),
    .inject   (inject),
    .q        (id_pc),
    .q_parity (id_pc_parity),
    .error    (error_id_pc)
  );

  puffin_preg #(
    .WIDTH (33),
    .ID    (4)
  ) u_id_instr (
    .clk      (clk_exec),
    .rst_n    (rst_n),
    .flush    (kill),
    .enable   (id_capture),
    .d        ({fetch_rsp.fault, fetch_rsp.instr}),
    .d_parity ('0),
    .inject   (inject),
    .q        (held_instr),
    .q_parity (),
    .error    (error_id_instr)
  );

  assign error = error_if_state || error_if_pc || error_id_state || error_id_pc || error_id_instr;

endmodule
