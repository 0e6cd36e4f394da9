`timescale 1ns/1ps

// The array energy of checks/power_breakdown.py counts a cycle with A_REN high as a read and one
// with A_WEN high as a write, at the Liberty's energies of those states with A_MEN high. That holds
// only while the two strobes exclude each other and neither comes without A_MEN.
module puffin_array_premise #(
  parameter int DEPTH = 512,
  parameter int WIDTH = 64
) ();

  logic clock;
  logic enable;
  logic write;
  logic read;

  // pins of the macro that the wrapper chose for its size
  if (DEPTH == 512 && WIDTH == 64) begin : g_pins
    assign clock = g_512x64.u_macro.A_CLK;
    assign enable = g_512x64.u_macro.A_MEN;
    assign write = g_512x64.u_macro.A_WEN;
    assign read = g_512x64.u_macro.A_REN;
  end else if (DEPTH == 512 && WIDTH == 16) begin : g_pins
    assign clock = g_512x16.u_macro.A_CLK;
    assign enable = g_512x16.u_macro.A_MEN;
    assign write = g_512x16.u_macro.A_WEN;
    assign read = g_512x16.u_macro.A_REN;
  end else if (DEPTH == 256 && WIDTH == 32) begin : g_pins
    assign clock = g_256x32.u_macro.A_CLK;
    assign enable = g_256x32.u_macro.A_MEN;
    assign write = g_256x32.u_macro.A_WEN;
    assign read = g_256x32.u_macro.A_REN;
  end else begin : g_pins
    assign clock = g_64x64.u_macro.A_CLK;
    assign enable = g_64x64.u_macro.A_MEN;
    assign write = g_64x64.u_macro.A_WEN;
    assign read = g_64x64.u_macro.A_REN;
  end

  strobes_apart : assert property (@(posedge clock) !(read && write))
    else $error("ARRAY PREMISE FAIL %m: A_REN and A_WEN high together at %0.1f ns", $realtime);

  strobes_enabled : assert property (@(posedge clock) (read || write) |-> enable)
    else $error("ARRAY PREMISE FAIL %m: A_REN %b and A_WEN %b with A_MEN low at %0.1f ns", $sampled(read),
                $sampled(write), $realtime);

endmodule

bind puffin_sram puffin_array_premise #(.DEPTH(DEPTH), .WIDTH(WIDTH)) u_premise ();
