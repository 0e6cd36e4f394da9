`timescale 1ns/1ps

module puffin_bist_tb;

  localparam realtime PERIOD_NS = 8.547;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_BIST_RESULT = 7'h04;
  localparam int CPU_IN_RESET = 2;
  localparam int BIST_BUSY = 4;
  localparam int BIST_DONE = 5;
  localparam int BIST_FAIL = 6;

  // March C- over 512 words, and the last compares
  localparam int TEST_CYCLES = 10 * 512 + 4;
  localparam int POLLS = 60;

  logic clk;
  logic rst_n;
  wire spi_sck;
  wire spi_cs_n;
  wire spi_mosi;
  wire err;
  wire spi_miso;
  wire bus_clk;
  wire bus_cs_n;
  wire bus_we_n;
  wire bus_oe_n;
  wire [17:0] bus_addr;
  wire [31:0] bus_data;
  wire [6:0] bus_ecc;

  puffin_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .irq(1'b0),
    .err(err),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .bus_clk(bus_clk),
    .bus_cs_n(bus_cs_n),
    .bus_we_n(bus_we_n),
    .bus_oe_n(bus_oe_n),
    .bus_addr(bus_addr),
    .bus_data(bus_data),
    .bus_ecc(bus_ecc)
  );

  puffin_check_memory memory (
    .bus_clk(bus_clk),
    .bus_cs_n(bus_cs_n),
    .bus_we_n(bus_we_n),
    .bus_addr(bus_addr),
    .bus_data(bus_data),
    .bus_ecc(bus_ecc)
  );

  puffin_check_spi host (
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso)
  );

  always #(PERIOD_NS / 2.0) clk = !clk;

  string check;

  task automatic fail(input string text);
    $display("FAIL %s: %s", check, text);
    $fatal(1);
  endtask

  // activity of the chip's own nets in a window of the run, which then ends
  initial begin
    string file;
    realtime start_ns;
    realtime stop_ns;
    if ($value$plusargs("vcd=%s", file) && $value$plusargs("start_ns=%f", start_ns) && $value$plusargs("stop_ns=%f", stop_ns)) begin
      #(start_ns);
      $dumpfile(file);
      $dumpvars(1, dut);
      #(stop_ns - start_ns);
      $dumpflush;
      $display("activity window closed at %0.0f ns", $realtime);
      $finish;
    end
  end

  initial begin
    logic [31:0] expected;
    logic [31:0] status;
    logic [31:0] result;
    realtime started;
    realtime finished;
    bit busy_seen;

    clk = 0;
    rst_n = 0;
    if (!$value$plusargs("check=%s", check)) check = "bist_netlist";
    if (!$value$plusargs("expect_result=%h", expected)) expected = 32'h0;

    // the CPU runs from an empty memory until the host holds it in reset
    repeat (10) @(posedge clk);
    #(PERIOD_NS / 4.0);
    rst_n = 1;
    repeat (20) @(posedge clk);

    host.write(REG_CONTROL, 32'h1);
    status = '0;
    for (int poll = 0; poll < 10 && status[CPU_IN_RESET] !== 1'b1; poll++) host.read(REG_STATUS, status);
    if (status[CPU_IN_RESET] !== 1'b1) fail($sformatf("the CPU reset never took effect (STATUS %h)", status));

    host.write(REG_CONTROL, 32'h3);
    started = $realtime;
    busy_seen = 0;
    for (int poll = 0; poll < POLLS; poll++) begin
      host.read(REG_STATUS, status);
      if (status[BIST_BUSY] === 1'b1) busy_seen = 1;
      if (status[BIST_DONE] !== 1'b0) break;
    end
    finished = $realtime;
    $display("FIGURE bist_start_ns %0d", longint'(started));
    $display("FIGURE bist_end_ns %0d", longint'(started + TEST_CYCLES * PERIOD_NS));
    if (status[BIST_DONE] !== 1'b1) fail($sformatf("BIST_DONE not set after %0d polls (STATUS %h)", POLLS, status));
    if (!busy_seen) fail("BIST_BUSY never read 1 while BIST ran");
    if ((finished - started) / PERIOD_NS < TEST_CYCLES)
      fail($sformatf("BIST_DONE after %0.0f cycles, shorter than the test of %0d", (finished - started) / PERIOD_NS, TEST_CYCLES));

    host.read(REG_BIST_RESULT, result);
    if (host.unknown_bits != 0) fail($sformatf("spi_miso unknown in %0d bits, first at %0.1f ns", host.unknown_bits, host.first_unknown));
    if (status[BIST_FAIL] !== (result != 0)) fail($sformatf("STATUS.BIST_FAIL is %b with BIST_RESULT %h", status[BIST_FAIL], result));
    if (result !== expected) fail($sformatf("BIST_RESULT %h, expected %h", result, expected));
    $display("PASS %s: BIST_RESULT %h as expected, done within %0.0f cycles of the start", check, result,
             (finished - started) / PERIOD_NS);
    $finish;
  end

endmodule
