module puffin_store_buffer
  import puffin_pkg::*;
#(
  parameter int DEPTH = 2,
  localparam int INDEX_BITS = $clog2(DEPTH),
  localparam int POINTER_BITS = INDEX_BITS + 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  input  store_retire_t           store_retire,
  input  logic [POINTER_BITS-1:0] head,
  input  logic [INDEX_BITS-1:0]   issue,
  output logic [POINTER_BITS-1:0] tail,
  output logic                    empty,
  output logic                    full,
  output logic [27:0]             issue_address,
  output logic [38:0]             issue_data
);

  logic [6:0]  data_check;
  // verilator lint_off UNUSEDSIGNAL
  logic [6:0]  address_check;
  // verilator lint_on UNUSEDSIGNAL
  logic [21:0] address_field;
  logic [27:0] address_q [DEPTH];
  logic [38:0] data_q [DEPTH];

  // every entry is a pair of codewords, the data and the strobes with the word address
  // check bit 5 covers only data bits 26 to 31, which are zero in the address codeword, so it is not stored
  assign address_field = {store_retire.strb, store_retire.addr[19:2]};

  puffin_secded_enc u_data_enc (
    .data  (store_retire.data),
    .check (data_check)
  );

  puffin_secded_enc u_address_enc (
    .data  ({10'h000, address_field}),
    .check (address_check)
  );

  // Each entry is clocked only when a store is written into it. Its registers are declared in the
  // entry, since an array written from several clock domains reads as a memory in synthesis.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [27:0] address_word;
    logic [38:0] data_word;

    puffin_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_retire.valid && (tail[INDEX_BITS-1:0] == INDEX_BITS'(entry))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      address_word <= {address_check[6], address_check[4:0], address_field};
      data_word <= {data_check, store_retire.data};
    end

    assign address_q[entry] = address_word;
    assign data_q[entry] = data_word;
  end

  // the tail counts retired stores, so it is triplicated like the rest of the retired state
  puffin_tmr_reg #(.WIDTH(POINTER_BITS)) u_tail (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (store_retire.valid),
    .d      (tail + POINTER_BITS'(1)),
    .q      (tail)
  );

  assign empty = tail == head;
  assign full = (tail ^ head) == {1'b1, {INDEX_BITS{1'b0}}};
  assign issue_address = address_q[issue];
  assign issue_data = data_q[issue];

endmodule
