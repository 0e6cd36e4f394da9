module puffin_resets (
  input  logic clk,
  input  logic clk_bus,
  input  logic rst_n,
  input  logic test_mode,
  input  logic spi_cs_n,
  input  logic cpu_reset,
  input  logic bus_quiet,
  input  logic bist_busy,
  input  logic bist_start,
  input  logic pin_cycle,
  output logic root_rst_n,
  output logic pins_rst_n,
  output logic cpu_rst_n,
  output logic bus_rst_n,
  output logic spi_rst_n,
  output logic spi_frame_rst_n,
  output logic cpu_reset_req,
  output logic cpu_in_reset,
  output logic bus_stop
);

  // chip reset into the core clock domain
  // rst_n clears only this synchronizer at once. Every other register of the core, bus and CPU
  // domains follows its output through the timed chain below, so the fall reaches them only on
  // core clock edges.
  // Each reset synchronizer is three chains with a vote, since one upset of a single chain to 0
  // would reset the chip or the CPU (specification, section Control and status registers).
  logic root_sync;

  puffin_reset_sync u_sync_root (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (root_sync)
  );

  // timed reset chain
  // Bit 0 takes root_sync, which falls at any time, and bit 1 is the first stage that logic reads.
  // From the edge after bit 1 falls, bus_stop makes every bus pin register load its idle value,
  // so the pins go idle at the first pin edge from the third core edge after the fall reaches the
  // synchronizer, at the fifth edge at the latest. Bit 4 falls at the fifth edge and clears every
  // register of the core, bus and CPU domains, the clock divider and the pin registers: by then the
  // pins hold their idle values, which are the reset values, so no pin changes off a pin edge. The
  // stop covers bits 1 to 4, so it lasts until the clear, even for a fall of a single cycle, and
  // ends with the clear's release. Release comes five core edges after root_sync rises.
  logic [4:0] root_late;
  logic       chain_rst_n;

  puffin_tmr_reg #(.WIDTH(5), .RESET_VALUE(5'b00000)) u_root_late (
    .clk    (clk),
    .rst_n  (1'b1),
    .enable (1'b1),
    .d      ({root_late[3:0], root_sync}),
    .q      (root_late)
  );

  assign bus_stop = !(&root_late[4:1]);
  assign chain_rst_n = root_late[4];

  puffin_reset_mux u_mux_root_rst_n (
    .functional_rst_n (chain_rst_n),
    .test_rst_n       (rst_n),
    .test_mode        (test_mode),
    .rst_n            (root_rst_n)
  );

  // bus clock divider and bus pins, cleared with the rest, after the pins have gone idle
  puffin_reset_mux u_mux_pins_rst_n (
    .functional_rst_n (chain_rst_n),
    .test_rst_n       (rst_n),
    .test_mode        (test_mode),
    .rst_n            (pins_rst_n)
  );

  // CPU reset hold
  // the hold is taken only once the bus unit reports a quiet cycle boundary, and is kept while
  // BIST runs so that the CPU never restarts on arrays that BIST is still writing
  // It is taken at a pin edge, so the bus unit's clear reaches the pin registers' inputs three
  // core periods before they next load. A BIST start in the same write keeps it too, since
  // BIST_BUSY rises one edge after the start.
  // an upset of the hold would reset the CPU at once, so it is triplicated
  logic hold_q;
  logic hold_enable;

  assign hold_enable = (cpu_reset && bus_quiet && pin_cycle) || (!cpu_reset && !bist_busy && !bist_start);

  puffin_tmr_reg #(.WIDTH(1)) u_hold (
    .clk    (clk),
    .rst_n  (root_rst_n),
    .enable (hold_enable),
    .d      (cpu_reset),
    .q      (hold_q)
  );

  assign cpu_reset_req = cpu_reset;
  assign cpu_in_reset = hold_q;

  // CPU and bus unit resets
  // the bus side is released first and the core side follows it, so the bus unit is out of reset
  // before the core can ask for a transfer
  logic hold_rst_n;
  logic bus_sync;
  logic cpu_sync;

  logic hold_functional_rst_n;

  assign hold_functional_rst_n = chain_rst_n && !hold_q;

  puffin_reset_mux u_mux_hold_rst_n (
    .functional_rst_n (hold_functional_rst_n),
    .test_rst_n       (rst_n),
    .test_mode        (test_mode),
    .rst_n            (hold_rst_n)
  );

  puffin_reset_sync u_sync_bus (
    .clk   (clk_bus),
    .rst_n (hold_rst_n),
    .d     (1'b1),
    .q     (bus_sync)
  );

  puffin_reset_sync u_sync_cpu (
    .clk   (clk),
    .rst_n (hold_rst_n),
    .d     (bus_sync),
    .q     (cpu_sync)
  );

  puffin_reset_mux u_mux_bus_rst_n (
    .functional_rst_n (bus_sync),
    .test_rst_n       (rst_n),
    .test_mode        (test_mode),
    .rst_n            (bus_rst_n)
  );

  puffin_reset_mux u_mux_cpu_rst_n (
    .functional_rst_n (cpu_sync),
    .test_rst_n       (rst_n),
    .test_mode        (test_mode),
    .rst_n            (cpu_rst_n)
  );

  // SPI resets
  // SCK runs only inside a frame, so the frame logic takes spi_cs_n as an asynchronous reset and
  // its release is timed against the first SCK edge
  assign spi_rst_n = rst_n;
  logic frame_functional_rst_n;

  assign frame_functional_rst_n = rst_n && !spi_cs_n;

  puffin_reset_mux u_mux_spi_frame_rst_n (
    .functional_rst_n (frame_functional_rst_n),
    .test_rst_n       (rst_n),
    .test_mode        (test_mode),
    .rst_n            (spi_frame_rst_n)
  );

endmodule
