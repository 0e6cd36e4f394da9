module puffin_muldiv
  import puffin_pkg::*;
#(
  parameter int ID_BASE = 600
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  inject_t     inject,
  input  logic        start,
  input  logic [2:0]  op,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic        busy,
  output logic        done,
  output logic [31:0] result,
  output logic        parity_error
);

endmodule
