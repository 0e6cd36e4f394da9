`timescale 1ns/1ps

module puffin_power_tb;

  localparam logic [6:0] REG_FETCH_CONTROL = 7'h15;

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

  // fetch hold off, written after the chip reset and before the program marks its window
  // The bench's own SPI host serializes its frames, so this write waits for any of the bench's.
  initial begin
    logic [31:0] data;
    if ($test$plusargs("fetch_hold_off")) begin
      wait (bench.rst_n === 1'b0);
      wait (bench.rst_n === 1'b1);
      bench.spi.write(REG_FETCH_CONTROL, 32'h1);
      bench.spi.read(REG_FETCH_CONTROL, data);
      $display("FETCH_CONTROL reads %08h after the write of 1 at %0.0f ns", data, $realtime);
      if (bench.workload_start != 0) begin
        $display("BENCH FAIL fetch_hold_off: FETCH_CONTROL written after the window opened at %0.0f ns",
                 bench.workload_start);
        $fatal(1);
      end
    end
  end

endmodule
