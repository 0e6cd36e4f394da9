`timescale 1ns/1ps

module puffin_clear_delay #(
  parameter real DELAY_NS = 0.0
) (
  input  logic rst_n,
  output logic delayed_rst_n
);

  // The fall reaches the clear DELAY_NS late, as a transport delay. The release passes at once,
  // because it is a timed path, and a fall still in flight when rst_n rises is dropped.
  logic late_rst_n;

  always @(rst_n) late_rst_n <= #(DELAY_NS) rst_n;

  assign delayed_rst_n = (rst_n === 1'b0) ? late_rst_n : rst_n;

endmodule
