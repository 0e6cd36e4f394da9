module puffin_cpu_csr
  import puffin_pkg::*;
  import puffin_cpu_pkg::*;
(
  input  logic        clk_commit,
  input  logic        rst_n,

  input  logic        retire,
  input  logic [2:0]  retire_kind,
  input  logic [3:0]  retire_tag,
  input  logic [31:0] retire_aux,
  input  logic        trap,
  input  logic [5:0]  trap_cause,
  input  logic [31:0] trap_value,

  input  logic [3:0]  read_index,
  output logic [31:0] read_value,
  output logic [31:2] pc,

  input  logic        irq,
  input  logic        bus_error_pending,
  input  logic [17:0] bus_error_addr,
  output logic        bus_error_clear,
  output logic        interrupt_pending,
  output logic        interrupt_external,
  output logic        wake,
  output logic        wfi_wait,
  output logic        sleep_req
);

  logic [4:0]  status;
  logic [4:0]  status_next;
  logic        mie_enable;
  logic        mpie;
  logic        external_enable;
  logic        bus_error_enable;
  logic [31:2] pc_next;
  logic        pc_enable;
  logic [31:2] mtvec;
  logic [31:0] mscratch;
  logic [31:2] mepc;
  logic [5:0]  mcause;
  logic [31:0] mtval;
  logic [63:0] mcycle;
  logic [63:0] mcycle_next;
  logic [63:0] minstret;
  logic [63:0] minstret_next;
  logic        write;
  logic        write_mtvec;
  logic        write_mscratch;
  logic        write_mepc;
  logic        write_mcause;
  logic        write_mtval;

  assign external_enable = status[0];
  assign bus_error_enable = status[1];
  assign mie_enable = status[2];
  assign mpie = status[3];
  assign wfi_wait = status[4];

  // wake-up ignores mstatus.MIE, which gates only the trap
  assign wake = (irq && external_enable) || (bus_error_pending && bus_error_enable);
  assign interrupt_pending = mie_enable && wake;
  assign interrupt_external = irq && external_enable;
  assign sleep_req = wfi_wait && !wake;

  // writes at retirement
  assign write = retire && (retire_kind == KIND_CSR);
  assign write_mtvec = write && (retire_tag == CSR_MTVEC);
  assign write_mscratch = write && (retire_tag == CSR_MSCRATCH);
  assign write_mepc = trap || (write && (retire_tag == CSR_MEPC));
  assign write_mcause = trap || (write && (retire_tag == CSR_MCAUSE));
  assign write_mtval = trap || (write && (retire_tag == CSR_MTVAL));
  assign bus_error_clear = write && (retire_tag == CSR_MBUSERR);

  always_comb begin
    status_next = status;
    if (trap) begin
      status_next[3] = mie_enable;
      status_next[2] = 1'b0;
    end else if (retire && (retire_kind == KIND_MRET)) begin
      status_next[3] = 1'b1;
      status_next[2] = mpie;
    end else if (write && (retire_tag == CSR_MSTATUS)) begin
      status_next[3] = retire_aux[7];
      status_next[2] = retire_aux[3];
    end else if (write && (retire_tag == CSR_MIE)) begin
      status_next[1] = retire_aux[16];
      status_next[0] = retire_aux[11];
    end
    status_next[4] = (wfi_wait || (retire && (retire_kind == KIND_WFI))) && !wake;
  end

  always_comb begin
    pc_enable = 1'b1;
    if (trap) begin
      pc_next = mtvec;
    end else if (retire && (retire_kind == KIND_JUMP)) begin
      pc_next = retire_aux[31:2];
    end else if (retire && (retire_kind == KIND_MRET)) begin
      pc_next = mepc;
    end else begin
      pc_next = pc + 30'd1;
      pc_enable = retire;
    end
  end

  // counters, where a write replaces the count of its cycle
  always_comb begin
    mcycle_next = mcycle + 64'd1;
    if (write && (retire_tag == CSR_MCYCLE)) begin
      mcycle_next = {mcycle[63:32], retire_aux};
    end else if (write && (retire_tag == CSR_MCYCLEH)) begin
      mcycle_next = {retire_aux, mcycle[31:0]};
    end
  end

  always_comb begin
    minstret_next = minstret + {63'd0, retire};
    if (write && (retire_tag == CSR_MINSTRET)) begin
      minstret_next = {minstret[63:32], retire_aux};
    end else if (write && (retire_tag == CSR_MINSTRETH)) begin
      minstret_next = {retire_aux, minstret[31:0]};
    end
  end

  // read for the csr instruction in EX
  always_comb begin
    case (read_index)
      CSR_MSTATUS: read_value = {19'd0, 2'b11, 3'd0, mpie, 3'd0, mie_enable, 3'd0};
      CSR_MISA: read_value = 32'h4000_1100;
      CSR_MIE: read_value = {15'd0, bus_error_enable, 4'd0, external_enable, 11'd0};
      CSR_MTVEC: read_value = {mtvec, 2'b00};
      CSR_MSCRATCH: read_value = mscratch;
      CSR_MEPC: read_value = {mepc, 2'b00};
      CSR_MCAUSE: read_value = {mcause[5], 26'd0, mcause[4:0]};
      CSR_MTVAL: read_value = mtval;
      CSR_MIP: read_value = {15'd0, bus_error_pending, 4'd0, irq, 11'd0};
      CSR_MBUSERR: read_value = {bus_error_pending, 11'd0, bus_error_addr, 2'b00};
      CSR_MCYCLE: read_value = mcycle[31:0];
      CSR_MCYCLEH: read_value = mcycle[63:32];
      CSR_MINSTRET: read_value = minstret[31:0];
      CSR_MINSTRETH: read_value = minstret[63:32];
      default: read_value = 32'd0;
    endcase
  end

  // triplicated state
  puffin_tmr_reg #(
    .WIDTH       (30),
    .RESET_VALUE (RESET_PC[31:2])
  ) u_pc (
    .clk    (clk_commit),
    .rst_n  (rst_n),
    .enable (pc_enable),
    .d      (pc_next),
    .q      (pc)
  );

  puffin_tmr_reg #(
    .WIDTH (5)
  ) u_status (
    .clk    (clk_commit),
    .rst_n  (rst_n),
    .enable (1'b1),
    .d      (status_next),
    .q      (status)
  );

  puffin_tmr_reg #(
    .WIDTH (30)
  ) u_mtvec (
    .clk    (clk_commit),
    .rst_n  (rst_n),
    .enable (write_mtvec),
    .d      (retire_aux[31:2]),
    .q      (mtvec)
  );

  puffin_tmr_reg #(
    .WIDTH (32)
  ) u_mscratch (
    .clk    (clk_commit),
    .rst_n  (rst_n),
    .enable (write_mscratch),
    .d      (retire_aux),
    .q      (mscratch)
  );

  puffin_tmr_reg #(
    .WIDTH (30)
  ) u_mepc (
    .clk    (clk_commit),
    .rst_n  (rst_n),
    .enable (write_mepc),
    .d      (trap ? pc : retire_aux[31:2]),
    .q      (mepc)
  );

  puffin_tmr_reg #(
    .WIDTH (6)
  ) u_mcause (
    .clk    (clk_commit),
    .rst_n  (rst_n),
    .enable (write_mcause),
    .d      (trap ? trap_cause : {retire_aux[31], retire_aux[4:0]}),
    .q      (mcause)
  );

  puffin_tmr_reg #(
    .WIDTH (32)
  ) u_mtval (
    .clk    (clk_commit),
    .rst_n  (rst_n),
    .enable (write_mtval),
    .d      (trap ? trap_value : retire_aux),
    .q      (mtval)
  );

  puffin_tmr_reg #(
    .WIDTH (64)
  ) u_mcycle (
    .clk    (clk_commit),
    .rst_n  (rst_n),
    .enable (1'b1),
    .d      (mcycle_next),
    .q      (mcycle)
  );

  puffin_tmr_reg #(
    .WIDTH (64)
  ) u_minstret (
    .clk    (clk_commit),
    .rst_n  (rst_n),
    .enable (1'b1),
    .d      (minstret_next),
    .q      (minstret)
  );

endmodule
