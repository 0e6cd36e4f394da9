module puffin_core
  import puffin_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        irq,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        err,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        bus_clk,
  output logic        bus_cs_n,
  output logic        bus_we_n,
  output logic        bus_oe_n,
  output logic [17:0] bus_addr,
  output logic [31:0] bus_data_out,
  output logic [31:0] bus_data_oe,
  input  logic [31:0] bus_data_in,
  output logic [6:0]  bus_ecc_out,
  output logic [6:0]  bus_ecc_oe,
  input  logic [6:0]  bus_ecc_in
);

  // clocks
  logic clk_fetch;
  logic clk_exec;
  logic clk_mem;
  logic clk_commit;
  logic clk_bus;
  logic clk_pins;
  logic clk_regs;
  logic clk_bist;
  logic clk_spi;
  logic pin_cycle;

  // resets
  logic root_rst_n;
  logic pins_rst_n;
  logic bus_stop;
  logic cpu_rst_n;
  logic bus_rst_n;
  logic spi_rst_n;
  logic spi_frame_rst_n;
  logic cpu_reset;
  logic cpu_reset_req;
  logic cpu_in_reset;

  // CPU and memory system
  fetch_req_t    fetch_req;
  fetch_rsp_t    fetch_rsp;
  logic          icache_invalidate;
  dmem_req_t     dmem_req;
  logic          dmem_hold;
  dmem_rsp_t     dmem_rsp;
  store_retire_t store_retire;
  logic          store_ready;
  logic          store_empty;
  logic          pipe_kill;
  logic          recover;
  logic          memsys_parity_error;
  logic          fetch_busy;
  logic          mem_busy;
  logic          mem_events_busy;
  logic          bus_quiet;
  logic          sleep_req;
  logic          sleep_allowed;
  logic          wake;
  logic          irq_sync;
  logic          sleeping;
  logic          error_flag_rise;
  logic          retired;
  err_events_t   cpu_events;
  err_events_t   memsys_events;
  err_events_t   events;
  logic          bus_error_set;
  logic [17:0]   bus_error_set_addr;
  logic          bus_error_pending;
  logic [17:0]   bus_error_addr;
  logic          bus_error_clear;
  inject_t       inject;

  // SPI port and BIST
  logic        spi_read_toggle;
  logic        spi_write_toggle;
  logic [7:0]  spi_command;
  logic [31:0] spi_write_data;
  logic [31:0] spi_read_data;
  logic        regs_request;
  logic        inject_busy;
  logic        fetch_hold_off;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic [8:0]  bist_result;
  bist_cmd_t   bist_cmd;
  logic [7:0]  memsys_bist_fail;
  logic        cpu_bist_fail;

  // functional bus pins
  logic        memsys_cs_n;
  logic        memsys_we_n;
  logic        memsys_oe_n;
  logic [17:0] memsys_addr;
  logic [31:0] memsys_data_oe;
  logic [6:0]  memsys_ecc_oe;

  puffin_clocks u_clocks (
    .clk           (clk),
    .rst_n         (pins_rst_n),
    .cpu_rst_n     (cpu_rst_n),
    .test_mode     (test_mode),
    .spi_sck       (spi_sck),
    .sleep_req     (sleep_allowed),
    .wake          (wake),
    .cpu_reset_req (cpu_reset_req),
    .fetch_busy    (fetch_busy),
    .mem_busy      (mem_busy),
    .events_busy   (mem_events_busy),
    .regs_request  (regs_request),
    .bist_request  (bist_start || bist_busy),
    .clk_fetch     (clk_fetch),
    .clk_exec      (clk_exec),
    .clk_mem       (clk_mem),
    .clk_commit    (clk_commit),
    .clk_bus       (clk_bus),
    .clk_pins      (clk_pins),
    .clk_regs      (clk_regs),
    .clk_bist      (clk_bist),
    .clk_spi       (clk_spi),
    .pin_cycle     (pin_cycle),
    .sleeping      (sleeping)
  );

  puffin_resets u_resets (
    .clk             (clk),
    .clk_bus         (clk_bus),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .spi_cs_n        (spi_cs_n),
    .cpu_reset       (cpu_reset),
    .bus_quiet       (bus_quiet),
    .bist_busy       (bist_busy),
    .bist_start      (bist_start),
    .pin_cycle       (pin_cycle),
    .root_rst_n      (root_rst_n),
    .pins_rst_n      (pins_rst_n),
    .cpu_rst_n       (cpu_rst_n),
    .bus_rst_n       (bus_rst_n),
    .spi_rst_n       (spi_rst_n),
    .spi_frame_rst_n (spi_frame_rst_n),
    .cpu_reset_req   (cpu_reset_req),
    .cpu_in_reset    (cpu_in_reset),
    .bus_stop        (bus_stop)
  );

  // external interrupt, synchronized on the free-running clock so it can wake a sleeping core
  puffin_sync u_sync_irq (
    .clk   (clk),
    .rst_n (root_rst_n),
    .d     (irq),
    .q     (irq_sync)
  );

  puffin_cpu u_cpu (
    .clk_fetch           (clk_fetch),
    .clk_exec            (clk_exec),
    .clk_mem             (clk_mem),
    .clk_commit          (clk_commit),
    .rst_n               (cpu_rst_n),
    .test_mode           (test_mode),
    .fetch_req           (fetch_req),
    .fetch_rsp           (fetch_rsp),
    .icache_invalidate   (icache_invalidate),
    .dmem_req            (dmem_req),
    .dmem_hold           (dmem_hold),
    .dmem_rsp            (dmem_rsp),
    .store_retire        (store_retire),
    .store_ready         (store_ready),
    .store_empty         (store_empty),
    .pipe_kill           (pipe_kill),
    .recover             (recover),
    .memsys_parity_error (memsys_parity_error),
    .irq                 (irq_sync),
    .bus_error_pending   (bus_error_pending),
    .bus_error_addr      (bus_error_addr),
    .bus_error_clear     (bus_error_clear),
    .sleep_req           (sleep_req),
    .wake                (wake),
    .error_flag_rise     (error_flag_rise),
    .retired             (retired),
    .events              (cpu_events),
    .inject              (inject),
    .clk_bist            (clk_bist),
    .bist_rst_n          (root_rst_n),
    .bist_cmd            (bist_cmd),
    .bist_fail           (cpu_bist_fail)
  );

  puffin_memsys u_memsys (
    .clk_fetch         (clk_fetch),
    .clk_mem           (clk_mem),
    .clk_bus           (clk_bus),
    .clk_pins          (clk_pins),
    .rst_n             (cpu_rst_n),
    .bus_rst_n         (bus_rst_n),
    .pins_rst_n        (pins_rst_n),
    .bus_stop          (bus_stop),
    .test_mode         (test_mode),
    .fetch_req         (fetch_req),
    .fetch_rsp         (fetch_rsp),
    .icache_invalidate (icache_invalidate),
    .fetch_hold_off    (fetch_hold_off),
    .dmem_req          (dmem_req),
    .dmem_hold         (dmem_hold),
    .dmem_rsp          (dmem_rsp),
    .store_retire      (store_retire),
    .store_ready       (store_ready),
    .store_empty       (store_empty),
    .pipe_kill         (pipe_kill),
    .recover           (recover),
    .parity_error      (memsys_parity_error),
    .fetch_busy        (fetch_busy),
    .mem_busy          (mem_busy),
    .events_busy       (mem_events_busy),
    .cpu_reset_req     (cpu_reset_req),
    .bus_quiet         (bus_quiet),
    .events            (memsys_events),
    .bus_error_set     (bus_error_set),
    .bus_error_addr    (bus_error_set_addr),
    .inject            (inject),
    .bus_cs_n          (memsys_cs_n),
    .bus_we_n          (memsys_we_n),
    .bus_oe_n          (memsys_oe_n),
    .bus_addr          (memsys_addr),
    .bus_data_out      (bus_data_out),
    .bus_data_oe       (memsys_data_oe),
    .bus_data_in       (bus_data_in),
    .bus_ecc_out       (bus_ecc_out),
    .bus_ecc_oe        (memsys_ecc_oe),
    .bus_ecc_in        (bus_ecc_in),
    .clk_bist          (clk_bist),
    .bist_rst_n        (root_rst_n),
    .bist_cmd          (bist_cmd),
    .bist_fail         (memsys_bist_fail)
  );

  assign events = cpu_events | memsys_events;

  // a group injection is seen through before the core falls asleep
  assign sleep_allowed = sleep_req && !inject_busy;

  puffin_spi u_spi (
    .clk          (clk_spi),
    .rst_n        (spi_rst_n),
    .frame_rst_n  (spi_frame_rst_n),
    .mosi         (spi_mosi),
    .miso         (spi_miso),
    .read_data    (spi_read_data),
    .read_toggle  (spi_read_toggle),
    .write_toggle (spi_write_toggle),
    .command      (spi_command),
    .write_data   (spi_write_data)
  );

  puffin_regs u_regs (
    .clk                (clk),
    .clk_regs           (clk_regs),
    .rst_n              (root_rst_n),
    .test_mode          (test_mode),
    .spi_read_toggle    (spi_read_toggle),
    .spi_write_toggle   (spi_write_toggle),
    .spi_command        (spi_command),
    .spi_write_data     (spi_write_data),
    .spi_read_data      (spi_read_data),
    .error_flag_rise    (error_flag_rise),
    .retired            (retired),
    .pipe_kill          (pipe_kill),
    .events             (events),
    .bus_error_clear    (bus_error_clear),
    .bus_error_pending  (bus_error_pending),
    .bus_error_addr     (bus_error_addr),
    .inject             (inject),
    .bus_error_set      (bus_error_set),
    .bus_error_set_addr (bus_error_set_addr),
    .cpu_in_reset       (cpu_in_reset),
    .sleeping           (sleeping),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_result        (bist_result),
    .cpu_reset          (cpu_reset),
    .bist_start         (bist_start),
    .err                (err),
    .clock_request      (regs_request),
    .inject_busy        (inject_busy),
    .fetch_hold_off     (fetch_hold_off)
  );

  puffin_bist u_bist (
    .clk         (clk_bist),
    .rst_n       (root_rst_n),
    .start       (bist_start),
    .memsys_fail (memsys_bist_fail),
    .cpu_fail    (cpu_bist_fail),
    .cmd         (bist_cmd),
    .busy        (bist_busy),
    .done        (bist_done),
    .result      (bist_result)
  );

  // bus pins
  // in test mode the strobes are held inactive and no data or check pin is driven, so the
  // memory on the board stays deselected while the chains shift
  assign bus_clk = clk_bus;
  assign bus_cs_n = memsys_cs_n || test_mode;
  assign bus_we_n = memsys_we_n || test_mode;
  assign bus_oe_n = memsys_oe_n || test_mode;
  assign bus_data_oe = test_mode ? 32'd0 : memsys_data_oe;
  assign bus_ecc_oe = test_mode ? 7'd0 : memsys_ecc_oe;
  assign bus_addr[17:4] = memsys_addr[17:4];

  // scan outputs on bus_addr[3:0]
  // the scan flow connects the last flop of chain i to u_scan_mux_i/A1
  logic [3:0] scan_out;

  assign scan_out = 4'b0000;

  (* keep *) sg13g2_mux2_1 u_scan_mux_0 (
    .A0 (memsys_addr[0]),
    .A1 (scan_out[0]),
    .S  (test_mode),
    .X  (bus_addr[0])
  );

  (* keep *) sg13g2_mux2_1 u_scan_mux_1 (
    .A0 (memsys_addr[1]),
    .A1 (scan_out[1]),
    .S  (test_mode),
    .X  (bus_addr[1])
  );

  (* keep *) sg13g2_mux2_1 u_scan_mux_2 (
    .A0 (memsys_addr[2]),
    .A1 (scan_out[2]),
    .S  (test_mode),
    .X  (bus_addr[2])
  );

  (* keep *) sg13g2_mux2_1 u_scan_mux_3 (
    .A0 (memsys_addr[3]),
    .A1 (scan_out[3]),
    .S  (test_mode),
    .X  (bus_addr[3])
  );

endmodule
