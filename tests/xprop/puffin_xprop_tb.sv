`timescale 1ns/1ps

module puffin_xprop_tb;

  localparam realtime PERIOD_NS = 8.547;
  localparam int RESET_CYCLES = 12;
  localparam int SETTLE_CYCLES = 6;
  localparam int RUN_CYCLES = 3000;

  // a store loop: word store, byte store (a read-modify-write on the bus), load, next word
  localparam logic [31:0] PROGRAM [6] = '{
    32'h10000093,  // addi x1, x0, 0x100
    32'h0010a023,  // sw   x1, 0(x1)
    32'h001080a3,  // sb   x1, 1(x1)
    32'h0000a103,  // lw   x2, 0(x1)
    32'h00408093,  // addi x1, x1, 4
    32'hff1ff06f   // jal  x0, -16
  };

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

  // output enables at the pads' core pins, which carry the same names in the RTL and the netlist
  wire [31:0] data_enable = {
    dut.u_pad_bus_data_31.c2p_en, dut.u_pad_bus_data_30.c2p_en, dut.u_pad_bus_data_29.c2p_en, dut.u_pad_bus_data_28.c2p_en,
    dut.u_pad_bus_data_27.c2p_en, dut.u_pad_bus_data_26.c2p_en, dut.u_pad_bus_data_25.c2p_en, dut.u_pad_bus_data_24.c2p_en,
    dut.u_pad_bus_data_23.c2p_en, dut.u_pad_bus_data_22.c2p_en, dut.u_pad_bus_data_21.c2p_en, dut.u_pad_bus_data_20.c2p_en,
    dut.u_pad_bus_data_19.c2p_en, dut.u_pad_bus_data_18.c2p_en, dut.u_pad_bus_data_17.c2p_en, dut.u_pad_bus_data_16.c2p_en,
    dut.u_pad_bus_data_15.c2p_en, dut.u_pad_bus_data_14.c2p_en, dut.u_pad_bus_data_13.c2p_en, dut.u_pad_bus_data_12.c2p_en,
    dut.u_pad_bus_data_11.c2p_en, dut.u_pad_bus_data_10.c2p_en, dut.u_pad_bus_data_9.c2p_en, dut.u_pad_bus_data_8.c2p_en,
    dut.u_pad_bus_data_7.c2p_en, dut.u_pad_bus_data_6.c2p_en, dut.u_pad_bus_data_5.c2p_en, dut.u_pad_bus_data_4.c2p_en,
    dut.u_pad_bus_data_3.c2p_en, dut.u_pad_bus_data_2.c2p_en, dut.u_pad_bus_data_1.c2p_en, dut.u_pad_bus_data_0.c2p_en
  };
  wire [6:0] check_enable = {
    dut.u_pad_bus_ecc_6.c2p_en, dut.u_pad_bus_ecc_5.c2p_en, dut.u_pad_bus_ecc_4.c2p_en, dut.u_pad_bus_ecc_3.c2p_en,
    dut.u_pad_bus_ecc_2.c2p_en, dut.u_pad_bus_ecc_1.c2p_en, dut.u_pad_bus_ecc_0.c2p_en
  };

  // bus transfers as the memory takes them, at each rising edge of bus_clk
  wire #(1.0) cs_n_before = bus_cs_n;
  wire #(1.0) we_n_before = bus_we_n;
  wire [38:0] #(1.0) word_before = {bus_ecc, bus_data};

  int unsigned bus_reads;
  int unsigned bus_writes;
  int unsigned undriven_reads;
  realtime first_undriven;
  bit read_taken;

  function automatic bit floating(input logic [38:0] word);
    for (int i = 0; i < 39; i++) if (word[i] === 1'bz) return 1;
    return 0;
  endfunction

  // A read taken at one edge must have its data on the pins at the next, where the chip takes it.
  // A floating pin there is a fault of the bench, and it reaches the chip as unknown read data.
  always @(posedge bus_clk) begin
    if (read_taken && floating(word_before)) begin
      if (undriven_reads == 0) first_undriven = $realtime;
      undriven_reads++;
    end
    read_taken = (cs_n_before === 1'b0) && (we_n_before === 1'b1);
    if (read_taken) bus_reads++;
    if ((cs_n_before === 1'b0) && (we_n_before === 1'b0)) bus_writes++;
  end

  // unknown control outputs, each reported the first time
  bit checking;
  int unsigned judged_cycles;
  int unsigned unknown_samples;
  string first_unknown;
  bit reported [string];

  function automatic void judge(input string name, input logic value);
    if (!checking || !$isunknown(value)) return;
    unknown_samples++;
    if (!reported.exists(name)) begin
      reported[name] = 1;
      $display("%s is %b at %0.1f ns", name, value, $realtime);
      if (first_unknown == "") first_unknown = $sformatf("%s at %0.1f ns", name, $realtime);
    end
  endfunction

  always @(negedge clk) begin
    if (checking) judged_cycles++;
    judge("bus_cs_n", bus_cs_n);
    judge("bus_we_n", bus_we_n);
    judge("bus_oe_n", bus_oe_n);
    judge("bus_clk", bus_clk);
    judge("err", err);
    for (int i = 0; i < 32; i++) judge($sformatf("bus_data[%0d] enable", i), data_enable[i]);
    for (int i = 0; i < 7; i++) judge($sformatf("bus_ecc[%0d] enable", i), check_enable[i]);
  end

  initial begin
    logic [31:0] id;
    logic [31:0] status;
    string check;
    string failures [$];

    clk = 0;
    rst_n = 1;
    checking = 0;
    judged_cycles = 0;
    unknown_samples = 0;
    first_unknown = "";
    bus_reads = 0;
    bus_writes = 0;
    undriven_reads = 0;
    first_undriven = 0;
    read_taken = 0;
    if (!$value$plusargs("check=%s", check)) check = "xprop";

    // the memory clears its words at time 0, so the program is loaded after that
    #(PERIOD_NS / 4.0);
    foreach (PROGRAM[word]) memory.load(word, PROGRAM[word]);

    // judged from a few cycles into the reset, through its release, traffic and SPI reads
    rst_n = 0;
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);
    #(PERIOD_NS / 4.0);
    rst_n = 1;

    repeat (RUN_CYCLES / 2) @(posedge clk);
    host.read(7'h00, id);
    host.read(7'h02, status);
    repeat (RUN_CYCLES / 2) @(posedge clk);

    if (host.unknown_bits != 0) begin
      unknown_samples += host.unknown_bits;
      $display("spi_miso unknown in %0d bits taken by the host, first at %0.1f ns", host.unknown_bits, host.first_unknown);
      if (first_unknown == "") first_unknown = $sformatf("spi_miso at %0.1f ns", host.first_unknown);
    end
    if (id !== 32'h50460001) $display("ID reads %h", id);

    // verdict
    if (undriven_reads != 0)
      failures.push_back($sformatf("bench memory left the read data floating in %0d of %0d reads, first at %0.1f ns",
                                   undriven_reads, bus_reads, first_undriven));
    if (bus_writes == 0)
      failures.push_back($sformatf("no store reached the bus (%0d reads, 0 writes)", bus_reads));
    if (unknown_samples != 0)
      failures.push_back($sformatf("%0d unknown samples on %0d outputs in %0d cycles, first %s", unknown_samples,
                                   reported.num() + (host.unknown_bits != 0), judged_cycles, first_unknown));

    if (failures.size() == 0) begin
      $display("PASS %s: every control output known in %0d cycles from reset on, through %0d bus reads, %0d writes and SPI reads",
               check, judged_cycles, bus_reads, bus_writes);
    end else begin
      string text;
      text = failures[0];
      for (int i = 1; i < failures.size(); i++) text = {text, "; ", failures[i]};
      $display("FAIL %s: %s", check, text);
      $fatal(1);
    end
    $finish;
  end

endmodule
