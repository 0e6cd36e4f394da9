`timescale 1ns/1ps

module puffin_power_tb;

  puffin_tb bench ();

  // activity of the chip's own nets in a window of the run, which then ends before the bench's verdict
  initial begin
    string file;
    realtime start_ns;
    realtime stop_ns;
    if ($value$plusargs("vcd=%s", file) && $value$plusargs("start_ns=%f", start_ns) && $value$plusargs("stop_ns=%f", stop_ns)) begin
      #(start_ns);
      $dumpfile(file);
      $dumpvars(1, bench.dut);
      #(stop_ns - start_ns);
      $dumpflush;
      $display("activity window closed at %0.0f ns", $realtime);
      $finish;
    end
  end

endmodule
