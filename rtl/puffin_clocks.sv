module puffin_clocks (
  input  logic clk,
  input  logic rst_n,
  input  logic cpu_rst_n,
  input  logic test_mode,
  input  logic spi_sck,
  input  logic sleep_req,
  input  logic wake,
  input  logic cpu_reset_req,
  input  logic fetch_busy,
  input  logic mem_busy,
  input  logic events_busy,
  input  logic regs_request,
  input  logic bist_request,
  output logic clk_fetch,
  output logic clk_exec,
  output logic clk_mem,
  output logic clk_commit,
  output logic clk_bus,
  output logic clk_pins,
  output logic clk_regs,
  output logic clk_bist,
  output logic clk_spi,
  output logic pin_cycle,
  output logic sleeping
);

  // bus clock divider
  // The divider and the pin phase set the bus timing, and none of them can be flushed, so each is
  // triplicated.
  logic [1:0] divider;
  logic       phase;
  logic       bus_enable;
  logic       pins_enable;

  puffin_tmr_reg #(.WIDTH(3)) u_divider (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .d      ({(divider == 2'd2) ? 2'd0 : divider + 2'd1, divider == 2'd1}),
    .q      ({divider, phase})
  );

  // The pin registers of the bus unit take their value one core cycle after each bus clock edge,
  // so the external SRAM sees a whole core period of hold behind every forwarded clock edge.
  // The edge that ends a cycle with the divider at 0 is such a pin edge.
  puffin_tmr_reg #(.WIDTH(1)) u_pins_phase (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .d      (bus_enable),
    .q      (pins_enable)
  );

  assign pin_cycle = divider == 2'd0;

  // sleep state
  // wake can come straight from the irq pin while every CPU clock is stopped, so it is
  // synchronized here
  logic wake_sync;
  logic sleeping_q;

  puffin_sync u_sync_wake (
    .clk   (clk),
    .rst_n (cpu_rst_n),
    .d     (wake),
    .q     (wake_sync)
  );

  // a CPU reset request wakes the core, so the bus unit can reach a quiet point
  // one upset must neither stop nor wake the core, so the state is triplicated
  logic sleeping_d;

  always_comb begin
    if (wake_sync || cpu_reset_req) begin
      sleeping_d = 1'b0;
    end else if (sleep_req) begin
      sleeping_d = 1'b1;
    end else begin
      sleeping_d = sleeping_q;
    end
  end

  puffin_tmr_reg #(.WIDTH(1)) u_sleeping (
    .clk    (clk),
    .rst_n  (cpu_rst_n),
    .enable (1'b1),
    .d      (sleeping_d),
    .q      (sleeping_q)
  );

  assign sleeping = sleeping_q;

  // gate enables
  logic fetch_enable;
  logic exec_enable;
  logic mem_enable;
  logic commit_enable;
  logic regs_enable;
  logic bist_enable;

  assign fetch_enable = !sleeping_q || fetch_busy;
  assign exec_enable = !sleeping_q;
  assign mem_enable = !sleeping_q || mem_busy || events_busy;
  assign commit_enable = !sleeping_q;
  assign bus_enable = phase && (!sleeping_q || mem_busy);
  assign regs_enable = !sleeping_q || regs_request;
  assign bist_enable = bist_request;

  // clock gates
  puffin_clock_gate u_gate_fetch (
    .clk         (clk),
    .enable      (fetch_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_fetch)
  );

  puffin_clock_gate u_gate_exec (
    .clk         (clk),
    .enable      (exec_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_exec)
  );

  puffin_clock_gate u_gate_mem (
    .clk         (clk),
    .enable      (mem_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_mem)
  );

  puffin_clock_gate u_gate_commit (
    .clk         (clk),
    .enable      (commit_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_commit)
  );

  puffin_clock_gate u_gate_bus (
    .clk         (clk),
    .enable      (bus_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_bus)
  );

  puffin_clock_gate u_gate_pins (
    .clk         (clk),
    .enable      (pins_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_pins)
  );

  puffin_clock_gate u_gate_regs (
    .clk         (clk),
    .enable      (regs_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_regs)
  );

  puffin_clock_gate u_gate_bist (
    .clk         (clk),
    .enable      (bist_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_bist)
  );

  // SPI clock, replaced by clk in test mode
  puffin_clock_mux u_spi_clock_mux (
    .clk0   (spi_sck),
    .clk1   (clk),
    .select (test_mode),
    .clk    (clk_spi)
  );

endmodule
