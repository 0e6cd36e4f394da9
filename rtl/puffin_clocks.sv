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
  input  logic regs_request,
  input  logic bist_request,
  output logic clk_fetch,
  output logic clk_exec,
  output logic clk_mem,
  output logic clk_commit,
  output logic clk_bus,
  output logic clk_regs,
  output logic clk_bist,
  output logic clk_spi,
  output logic sleeping
);

  // bus clock divider
  logic [1:0] divider_q;
  logic       phase_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider_q <= 2'd0;
      phase_q <= 1'b0;
    end else begin
      divider_q <= (divider_q == 2'd2) ? 2'd0 : divider_q + 2'd1;
      phase_q <= (divider_q == 2'd1);
    end
  end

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
  always_ff @(posedge clk or negedge cpu_rst_n) begin
    if (!cpu_rst_n) begin
      sleeping_q <= 1'b0;
    end else if (wake_sync || cpu_reset_req) begin
      sleeping_q <= 1'b0;
    end else if (sleep_req) begin
      sleeping_q <= 1'b1;
    end
  end

  assign sleeping = sleeping_q;

  // gate enables
  logic fetch_enable;
  logic exec_enable;
  logic mem_enable;
  logic commit_enable;
  logic bus_enable;
  logic regs_enable;
  logic bist_enable;

  assign fetch_enable = !sleeping_q || fetch_busy;
  assign exec_enable = !sleeping_q;
  assign mem_enable = !sleeping_q || mem_busy;
  assign commit_enable = !sleeping_q;
  assign bus_enable = phase_q && (!sleeping_q || mem_busy);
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
