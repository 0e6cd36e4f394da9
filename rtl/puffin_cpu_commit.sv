module puffin_cpu_commit
  import puffin_pkg::*;
  import puffin_cpu_pkg::*;
(
  input  logic          clk_commit,
  input  logic          rst_n,

  input  commit_t       commit_in,
  input  logic [COMMIT_GROUPS-1:0] commit_parity,
  output logic          commit_accept,
  output producer_t     c1_producer,
  output producer_t     c2_producer,
  output producer_t     c3_producer,
  output logic          occupied,

  input  logic          flag,
  input  logic          store_ready,
  input  logic          store_empty,
  input  logic          interrupt_pending,
  input  logic          interrupt_external,

  output logic          kill,
  output logic          retire,
  output logic [2:0]    retire_kind,
  output logic [3:0]    retire_tag,
  output logic [31:0]   retire_aux,
  output logic          trap,
  output logic [5:0]    trap_cause,
  output logic [31:0]   trap_value,

  output logic          regfile_write,
  output logic [4:0]    regfile_index,
  output logic [31:0]   regfile_data,
  output store_retire_t store_retire,
  output logic          icache_invalidate,
  output logic          error
);

  logic    blocked;
  logic    interrupt;
  logic    exception;
  logic    serial;
  logic    advance;
  commit_t c1;
  commit_t c2;
  commit_t c3;
  commit_t c1_next;
  logic [COMMIT_GROUPS-1:0] c1_parity;
  logic [COMMIT_GROUPS-1:0] c1_parity_next;
  logic [DATA_GROUPS-1:0]   c1_data_parity;
  logic [RD_GROUPS-1:0]     c1_rd_parity;
  commit_t c2_next;
  commit_t c3_next;

  // retirement at the end of C3, unless the flag kills everything that has not retired
  assign blocked = c3.valid && (((c3.kind == KIND_STORE) && !store_ready) || ((c3.kind == KIND_FENCE_I) && !store_empty));
  assign interrupt = interrupt_pending && !flag;
  assign exception = c3.valid && (c3.kind == KIND_TRAP) && !flag && !interrupt;
  assign retire = c3.valid && (c3.kind != KIND_TRAP) && !blocked && !flag && !interrupt;

  // these change what younger instructions would have seen, so they restart fetch behind them
  assign serial = retire && ((c3.kind == KIND_MRET) || (c3.kind == KIND_WFI) || (c3.kind == KIND_FENCE_I));

  assign trap = interrupt || exception;
  assign kill = flag || trap || serial;
  assign commit_accept = !blocked;
  assign advance = kill || !blocked;

  always_comb begin
    if (interrupt) begin
      trap_cause = interrupt_external ? {1'b1, 5'd11} : {1'b1, 5'd16};
      trap_value = 32'd0;
    end else begin
      trap_cause = {2'b00, c3.tag};
      trap_value = c3.aux;
    end
  end

  assign retire_kind = c3.kind;
  assign retire_tag = c3.tag;
  assign retire_aux = c3.aux;

  // forwarding views
  assign c1_producer.writes = c1.valid && writes_register(c1.kind);
  assign c1_producer.rd = c1.rd;
  assign c1_producer.result = c1.result;
  assign c2_producer.writes = c2.valid && writes_register(c2.kind);
  assign c2_producer.rd = c2.rd;
  assign c2_producer.result = c2.result;
  assign c3_producer.writes = c3.valid && writes_register(c3.kind);
  assign c3_producer.rd = c3.rd;
  assign c3_producer.result = c3.result;
  assign occupied = c1.valid || c2.valid || c3.valid;

  // architectural updates
  assign regfile_write = retire && writes_register(c3.kind) && (c3.rd != 5'd0);
  assign regfile_index = c3.rd;
  assign regfile_data = c3.result;

  assign store_retire.valid = retire && (c3.kind == KIND_STORE);
  assign store_retire.addr = c3.aux[ADDR_BITS-1:0];
  assign store_retire.data = c3.result;
  assign store_retire.strb = c3.tag;

  assign icache_invalidate = retire && (c3.kind == KIND_FENCE_I);

  // C1 to C3
  assign c1_next = kill ? '0 : commit_in;
  assign c1_parity_next = kill ? '0 : commit_parity;
  assign c2_next = kill ? '0 : c1;
  assign c3_next = kill ? '0 : c2;

  puffin_tmr_reg #(
    .WIDTH ($bits(commit_t) + COMMIT_GROUPS)
  ) u_c1 (
    .clk    (clk_commit),
    .rst_n  (rst_n),
    .enable (advance),
    .d      ({c1_parity_next, c1_next}),
    .q      ({c1_parity, c1})
  );

  // check of the carried parity in C1, registered like a group register's
  puffin_cpu_parity #(
    .WIDTH ($bits(stage_data_t))
  ) u_c1_data_parity (
    .data   (commit_view(c1.kind, c1.tag, c1.aux, c1.result)),
    .parity (c1_data_parity)
  );

  puffin_cpu_parity #(
    .WIDTH (5)
  ) u_c1_rd_parity (
    .data   (c1.rd),
    .parity (c1_rd_parity)
  );

  always_ff @(posedge clk_commit or negedge rst_n) begin
    if (!rst_n) begin
      error <= 1'b0;
    end else if (kill) begin
      error <= 1'b0;
    end else begin
      error <= c1.valid && (({c1_rd_parity, c1_data_parity} ^ c1_parity) != '0);
    end
  end

  puffin_tmr_reg #(
    .WIDTH ($bits(commit_t))
  ) u_c2 (
    .clk    (clk_commit),
    .rst_n  (rst_n),
    .enable (advance),
    .d      (c2_next),
    .q      (c2)
  );

  puffin_tmr_reg #(
    .WIDTH ($bits(commit_t))
  ) u_c3 (
    .clk    (clk_commit),
    .rst_n  (rst_n),
    .enable (advance),
    .d      (c3_next),
    .q      (c3)
  );

endmodule
