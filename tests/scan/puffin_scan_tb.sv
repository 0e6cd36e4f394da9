`timescale 1ns/1ps

module puffin_scan_tb;

  localparam int CHAINS = 4;
  localparam realtime PERIOD_NS = 40.0;

  // the tester drives the scan inputs a quarter period after the rising edge and strobes the
  // scan outputs a quarter period before the next one, as the shift constraints budget them
  localparam realtime DRIVE_NS = PERIOD_NS / 4.0;
  localparam realtime STROBE_NS = PERIOD_NS * 3.0 / 4.0;

  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire err;
  wire spi_miso;
  wire bus_clk;
  wire bus_cs_n;
  wire bus_we_n;
  wire bus_oe_n;
  wire [17:0] bus_addr;
  wire [31:0] bus_data;
  wire [6:0] bus_ecc;

  assign bus_data[CHAINS-1:0] = scan_in;

  puffin_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .irq(1'b0),
    .err(err),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .spi_sck(1'b0),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
    .spi_miso(spi_miso),
    .bus_clk(bus_clk),
    .bus_cs_n(bus_cs_n),
    .bus_we_n(bus_we_n),
    .bus_oe_n(bus_oe_n),
    .bus_addr(bus_addr),
    .bus_data(bus_data),
    .bus_ecc(bus_ecc)
  );

  always #(PERIOD_NS / 2.0) clk = !clk;

  int length [CHAINS];
  int cycles;
  int seed;
  logic pattern [CHAINS][];
  logic observed [CHAINS][];

  // the delay at which the observed stream best follows the pattern, over whole-chain windows
  function automatic int best_delay(input int chain, output int hits);
    int best;
    int count;
    best = -1;
    hits = -1;
    for (int delay = 1; delay < cycles - length[chain] / 2; delay++) begin
      count = 0;
      for (int cycle = delay; cycle < cycles && cycle < delay + length[chain]; cycle++)
        if (observed[chain][cycle] === pattern[chain][cycle - delay]) count++;
      if (count > hits) begin
        hits = count;
        best = delay;
      end
    end
    return best;
  endfunction

  initial begin
    int intact;
    int delay;
    int hits;
    int failures;
    string lengths;
    string first_failure;

    clk = 0;
    rst_n = 0;
    test_mode = 1;
    scan_en = 1;
    scan_in = '0;
    failures = 0;
    cycles = 0;
    lengths = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("FAIL scan_shift: no length given for chain %0d", chain);
        $fatal(1);
      end
      if (2 * length[chain] > cycles) cycles = 2 * length[chain];
      lengths = {lengths, chain ? ", " : "", $sformatf("%0d", length[chain])};
    end

    // random bits, enough to flush the longest chain and refill it once
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      observed[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) pattern[chain][cycle] = 1'($urandom_range(1, 0));
    end

    // in test mode every flop takes its reset from the pin alone
    repeat (2) @(posedge clk);
    rst_n = 1;
    repeat (2) @(posedge clk);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(DRIVE_NS);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];
      #(STROBE_NS - DRIVE_NS);
      for (int chain = 0; chain < CHAINS; chain++) observed[chain][cycle] = bus_addr[chain];
      @(posedge clk);
    end

    // a bit driven in cycle c is taken at the edge that ends it and reaches the scan output in
    // cycle c + length, so every bit of the second half must be the pattern of one chain earlier
    for (int chain = 0; chain < CHAINS; chain++) begin
      intact = 0;
      for (int cycle = length[chain]; cycle < 2 * length[chain]; cycle++)
        if (observed[chain][cycle] === pattern[chain][cycle - length[chain]]) intact++;
      if (intact == length[chain]) begin
        $display("chain %0d: %0d bits intact after %0d shift cycles", chain, intact, length[chain]);
      end else begin
        failures++;
        delay = best_delay(chain, hits);
        $display("chain %0d: %0d of %0d bits intact after %0d shift cycles; the stream fits best at a delay of %0d (%0d of %0d bits)",
                 chain, intact, length[chain], length[chain], delay, hits, length[chain]);
        if (failures == 1)
          first_failure = $sformatf("chain %0d has %0d of %0d bits intact, best fit at %0d cycles", chain, intact,
                                    length[chain], delay);
      end
    end

    if (failures == 0) begin
      $display("PASS scan_shift: %0d chains of %s flops shift intact", CHAINS, lengths);
    end else begin
      $display("FAIL scan_shift: %0d of %0d chains do not shift intact, %s (lengths %s)", failures, CHAINS, first_failure,
               lengths);
      $fatal(1);
    end
    $finish;
  end

endmodule
