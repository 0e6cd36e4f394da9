module puffin_memsys
  import puffin_pkg::*;
(
  input  logic          clk_fetch,
  input  logic          clk_mem,
  input  logic          clk_bus,
  input  logic          clk_pins,
  input  logic          rst_n,
  input  logic          bus_rst_n,
  input  logic          pins_rst_n,
  input  logic          bus_stop,
  input  logic          test_mode,

  input  fetch_req_t    fetch_req,
  output fetch_rsp_t    fetch_rsp,
  input  logic          icache_invalidate,
  input  logic          fetch_hold_off,

  input  dmem_req_t     dmem_req,
  input  logic          dmem_hold,
  output dmem_rsp_t     dmem_rsp,
  input  store_retire_t store_retire,
  output logic          store_ready,
  output logic          store_empty,
  input  logic          pipe_kill,
  input  logic          recover,
  output logic          parity_error,

  output logic          fetch_busy,
  output logic          mem_busy,
  output logic          events_busy,
  input  logic          cpu_reset_req,
  output logic          bus_quiet,

  output err_events_t   events,
  output logic          bus_error_set,
  output logic [17:0]   bus_error_addr,
  input  inject_t       inject,

  output logic          bus_cs_n,
  output logic          bus_we_n,
  output logic          bus_oe_n,
  output logic [17:0]   bus_addr,
  output logic [31:0]   bus_data_out,
  output logic [31:0]   bus_data_oe,
  input  logic [31:0]   bus_data_in,
  output logic [6:0]    bus_ecc_out,
  output logic [6:0]    bus_ecc_oe,
  input  logic [6:0]    bus_ecc_in,

  input  logic          clk_bist,
  input  logic          bist_rst_n,
  input  bist_cmd_t     bist_cmd,
  output logic [7:0]    bist_fail
);

  localparam int STORE_DEPTH = 2;
  localparam int POINTER_BITS = $clog2(STORE_DEPTH) + 1;

  logic                    icache_error;
  logic                    icache_event;
  logic                    icache_busy;
  logic                    irefill_toggle;
  logic [15:0]             irefill_line;
  logic [3:0]              icache_bist_fail;

  logic                    dcache_error;
  logic                    dcache_event;
  logic                    dcache_busy;
  logic                    drefill_toggle;
  logic [15:0]             drefill_line;
  logic                    store_ok;
  logic [3:0]              dcache_bist_fail;

  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-2:0] issue;
  logic                    store_buffer_empty;
  logic                    store_buffer_full;
  logic [27:0]             issue_address;
  logic [38:0]             issue_data;

  logic                    iack;
  logic                    dack;
  logic                    ifill_toggle;
  logic                    dfill_toggle;
  logic [1:0]              fill_word;
  logic [31:0]             fill_data;
  logic [3:0]              fill_parity;
  logic                    fill_double;
  logic                    report_toggle;
  logic                    report_seen;
  logic                    report_corrected;
  logic                    report_uncorrectable;
  logic                    report_error_set;
  logic                    bus_active;
  logic                    bus_corrected;
  logic                    bus_uncorrectable;

  puffin_icache #(.ID_BASE(640)) u_icache (
    .clk           (clk_fetch),
    .rst_n         (rst_n),
    .fetch_req     (fetch_req),
    .fetch_rsp     (fetch_rsp),
    .invalidate    (icache_invalidate),
    .hold_off      (fetch_hold_off),
    .recover       (recover),
    .inject        (inject),
    .parity_error  (icache_error),
    .parity_event  (icache_event),
    .busy          (icache_busy),
    .refill_toggle (irefill_toggle),
    .refill_line   (irefill_line),
    .fill_toggle   (ifill_toggle),
    .fill_word     (fill_word),
    .fill_data     (fill_data),
    .fill_parity   (fill_parity),
    .fill_double   (fill_double),
    .bist_clk      (clk_bist),
    .bist_rst_n    (bist_rst_n),
    .bist_cmd      (bist_cmd),
    .bist_fail     (icache_bist_fail)
  );

  puffin_dcache #(.ID_BASE(656)) u_dcache (
    .clk            (clk_mem),
    .rst_n          (rst_n),
    .dmem_req       (dmem_req),
    .dmem_hold      (dmem_hold),
    .dmem_rsp       (dmem_rsp),
    .store_retire   (store_retire),
    .store_ok       (store_ok),
    .stores_drained (store_buffer_empty),
    .pipe_kill      (pipe_kill),
    .recover        (recover),
    .inject         (inject),
    .parity_error   (dcache_error),
    .parity_event   (dcache_event),
    .busy           (dcache_busy),
    .refill_toggle  (drefill_toggle),
    .refill_line    (drefill_line),
    .fill_toggle    (dfill_toggle),
    .fill_word      (fill_word),
    .fill_data      (fill_data),
    .fill_parity    (fill_parity),
    .fill_double    (fill_double),
    .bist_clk       (clk_bist),
    .bist_rst_n     (bist_rst_n),
    .bist_cmd       (bist_cmd),
    .bist_fail      (dcache_bist_fail)
  );

  puffin_store_buffer #(.DEPTH(STORE_DEPTH)) u_store_buffer (
    .clk           (clk_mem),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .store_retire  (store_retire),
    .head          (head),
    .issue         (issue),
    .tail          (tail),
    .empty         (store_buffer_empty),
    .full          (store_buffer_full),
    .issue_address (issue_address),
    .issue_data    (issue_data)
  );

  puffin_bus #(.POINTER_BITS(POINTER_BITS)) u_bus (
    .clk                  (clk_bus),
    .pin_clk              (clk_pins),
    .rst_n                (bus_rst_n),
    .pins_rst_n           (pins_rst_n),
    .stop                 (bus_stop),
    .cpu_reset_req        (cpu_reset_req),
    .irefill_toggle       (irefill_toggle),
    .irefill_line         (irefill_line),
    .drefill_toggle       (drefill_toggle),
    .drefill_line         (drefill_line),
    .iack                 (iack),
    .dack                 (dack),
    .tail                 (tail),
    .store_address        (issue_address),
    .store_data           (issue_data),
    .head                 (head),
    .issue                (issue),
    .ifill_toggle         (ifill_toggle),
    .dfill_toggle         (dfill_toggle),
    .fill_word            (fill_word),
    .fill_data            (fill_data),
    .fill_parity          (fill_parity),
    .fill_double          (fill_double),
    .report_toggle        (report_toggle),
    .report_seen          (report_seen),
    .report_corrected     (report_corrected),
    .report_uncorrectable (report_uncorrectable),
    .report_error_set     (report_error_set),
    .report_addr          (bus_error_addr),
    .active               (bus_active),
    .quiet                (bus_quiet),
    .bus_cs_n             (bus_cs_n),
    .bus_we_n             (bus_we_n),
    .bus_oe_n             (bus_oe_n),
    .bus_addr             (bus_addr),
    .bus_data_out         (bus_data_out),
    .bus_data_oe          (bus_data_oe),
    .bus_data_in          (bus_data_in),
    .bus_ecc_out          (bus_ecc_out),
    .bus_ecc_oe           (bus_ecc_oe),
    .bus_ecc_in           (bus_ecc_in)
  );

  puffin_mem_events u_events (
    .clk                  (clk_mem),
    .rst_n                (rst_n),
    .report_toggle        (report_toggle),
    .report_corrected     (report_corrected),
    .report_uncorrectable (report_uncorrectable),
    .report_error_set     (report_error_set),
    .report_seen          (report_seen),
    .bus_corrected        (bus_corrected),
    .bus_uncorrectable    (bus_uncorrectable),
    .bus_error_set        (bus_error_set)
  );

  assign store_ready = store_ok && !store_buffer_full;
  assign store_empty = store_buffer_empty;
  assign parity_error = icache_error || dcache_error;

  // clock gate enables, each from registers whose clock it keeps running
  assign fetch_busy = icache_busy;
  assign mem_busy = dcache_busy || !store_buffer_empty || bus_active || (irefill_toggle != iack) || (drefill_toggle != dack) || (report_toggle != report_seen);

  // the event pulses of a report clear only at the next memory clock edge
  assign events_busy = bus_corrected || bus_uncorrectable || bus_error_set;

  always_comb begin
    events = '0;
    events.icache_parity = icache_event;
    events.dcache_parity = dcache_event;
    events.bus_corrected = bus_corrected;
    events.bus_uncorrectable = bus_uncorrectable;
  end

  assign bist_fail = {dcache_bist_fail, icache_bist_fail};

endmodule
