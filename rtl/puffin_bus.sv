module puffin_bus
  import puffin_pkg::*;
#(
  parameter int POINTER_BITS = 2
) (
  input  logic                    clk,
  input  logic                    pin_clk,
  input  logic                    rst_n,
  input  logic                    pins_rst_n,
  input  logic                    stop,
  input  logic                    cpu_reset_req,

  input  logic                    irefill_toggle,
  input  logic [15:0]             irefill_line,
  input  logic                    drefill_toggle,
  input  logic [15:0]             drefill_line,
  output logic                    iack,
  output logic                    dack,

  input  logic [POINTER_BITS-1:0] tail,
  input  logic [27:0]             store_address,
  input  logic [38:0]             store_data,
  output logic [POINTER_BITS-1:0] head,
  output logic [POINTER_BITS-2:0] issue,

  output logic                    ifill_toggle,
  output logic                    dfill_toggle,
  output logic [1:0]              fill_word,
  output logic [31:0]             fill_data,
  output logic [3:0]              fill_parity,
  output logic                    fill_double,

  output logic                    report_toggle,
  input  logic                    report_seen,
  output logic                    report_corrected,
  output logic                    report_uncorrectable,
  output logic                    report_error_set,
  output logic [17:0]             report_addr,

  output logic                    active,
  output logic                    quiet,

  output logic                    bus_cs_n,
  output logic                    bus_we_n,
  output logic                    bus_oe_n,
  output logic [17:0]             bus_addr,
  output logic [31:0]             bus_data_out,
  output logic [31:0]             bus_data_oe,
  input  logic [31:0]             bus_data_in,
  output logic [6:0]              bus_ecc_out,
  output logic [6:0]              bus_ecc_oe,
  input  logic [6:0]              bus_ecc_in
);

  localparam logic [1:0] TO_ICACHE = 2'd0;
  localparam logic [1:0] TO_DCACHE = 2'd1;
  localparam logic [1:0] TO_MERGE  = 2'd2;

  // the sequencer holds the progress of retired stores, so all of it is triplicated
  typedef struct packed {
    logic [POINTER_BITS-1:0] head;
    logic       write_busy;
    logic       refill_active;
    logic       refill_dcache;
    logic [1:0] refill_count;
    logic       rmw_busy;
    logic       issued_read;
    logic [1:0] issued_dest;
    logic [1:0] issued_word;
    logic       phase_read;
    logic [1:0] phase_dest;
    logic [1:0] phase_word;
    logic       cap_valid;
    logic [1:0] cap_dest;
    logic [1:0] cap_word;
    logic       iack;
    logic       dack;
    logic       ifill;
    logic       dfill;
    logic       report;
    logic       reset_seen;
  } control_t;

  control_t    control;
  control_t    control_d;

  logic [38:0] read_q;
  logic [31:0] read_corrected;
  logic        read_single;
  logic        read_double;
  logic [31:0] store_corrected;
  logic        store_double;
  logic [31:0] address_corrected;
  logic        address_double;
  logic        address_bad;
  logic [3:0]  strobe;
  logic [17:0] word_addr;
  logic [31:0] byte_mask;
  logic [31:0] merged;
  logic [6:0]  merged_check;
  logic        poison;

  logic [POINTER_BITS-1:0] issue_pointer;
  logic        available;
  logic        dcache_pending;
  logic        icache_pending;
  logic        start_ok;
  logic        start_dcache;
  logic        start_icache;
  logic        take_store;
  logic        full_word;
  logic        drop;
  logic        start_write;
  logic        start_rmw;
  logic        rmw_write;
  logic        issue_read;
  logic        issue_write;
  logic [17:0] next_addr;
  logic        addr_load;
  logic        report_fire;
  logic        error_set_d;

  logic [2:0]  strobes_q;

  puffin_tmr_reg #(.WIDTH($bits(control_t))) u_control (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .d      (control_d),
    .q      (control)
  );

  // read data, head store data, head store strobes and address
  puffin_secded_dec u_read_dec (
    .data         (read_q[31:0]),
    .check        (read_q[38:32]),
    .corrected    (read_corrected),
    .single_error (read_single),
    .double_error (read_double)
  );

  puffin_secded_dec u_store_dec (
    .data         (store_data[31:0]),
    .check        (store_data[38:32]),
    .corrected    (store_corrected),
    .single_error (),
    .double_error (store_double)
  );

  puffin_secded_dec u_address_dec (
    .data         ({10'h000, store_address[21:0]}),
    .check        ({store_address[27], 1'b0, store_address[26:22]}),
    .corrected    (address_corrected),
    .single_error (),
    .double_error (address_double)
  );

  // a correction into the ten zero bits above the field can only come from more than one error
  assign address_bad = address_double || (address_corrected[31:22] != '0);
  assign strobe = address_corrected[21:18];
  assign word_addr = address_corrected[17:0];

  // read data under the unwritten lanes, store data under the strobes
  assign byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  assign merged = (read_corrected & ~byte_mask) | (store_corrected & byte_mask);

  puffin_secded_enc u_merge_enc (
    .data  (merged),
    .check (merged_check)
  );

  // inverted check bits 0 and 1 keep an uncorrectable word uncorrectable
  assign poison = (rmw_write && read_double) || store_double;

  // choice of the next transfer
  assign issue_pointer = control.head + POINTER_BITS'(control.write_busy);
  assign issue = issue_pointer[POINTER_BITS-2:0];
  assign available = issue_pointer != tail;
  assign dcache_pending = drefill_toggle != control.dack;
  assign icache_pending = irefill_toggle != control.iack;
  assign start_ok = !control.refill_active && !control.rmw_busy && !cpu_reset_req;
  assign start_dcache = start_ok && dcache_pending;
  assign start_icache = start_ok && !dcache_pending && icache_pending;
  assign take_store = start_ok && !dcache_pending && !icache_pending && available;
  assign drop = take_store && address_bad;

  // the stored strobes decide before correction, because one upset turns no sub-word pattern into 1111 and
  // a full word taken for a read-modify-write is still merged under the corrected strobes
  assign full_word = &store_address[21:18];

  // no write in a cycle whose bus_oe_n is low
  assign start_write = take_store && !address_bad && full_word && !control.issued_read;
  assign start_rmw = take_store && !address_bad && !full_word;
  assign rmw_write = control.rmw_busy && control.cap_valid && (control.cap_dest == TO_MERGE);
  assign issue_read = control.refill_active || start_dcache || start_icache || start_rmw;
  assign issue_write = start_write || rmw_write;

  // the address follows the head store unless a refill reads, so the store decode steers no choice here
  always_comb begin
    if (control.refill_active) begin
      next_addr = {addr_q[17:2], control.refill_count};
    end else if (dcache_pending && !control.rmw_busy) begin
      next_addr = {drefill_line, 2'b00};
    end else if (icache_pending && !control.rmw_busy) begin
      next_addr = {irefill_line, 2'b00};
    end else begin
      next_addr = word_addr;
    end
  end

  always_comb begin
    control_d = control;
    control_d.head = control.head + POINTER_BITS'(control.write_busy) + POINTER_BITS'(drop);
    control_d.write_busy = issue_write;
    control_d.refill_active = control.refill_active ? (control.refill_count != 2'd3) : (start_dcache || start_icache);
    control_d.refill_count = control.refill_active ? control.refill_count + 2'd1 : 2'd1;
    if (start_dcache || start_icache) begin
      control_d.refill_dcache = start_dcache;
    end
    control_d.rmw_busy = start_rmw || (control.rmw_busy && !rmw_write);

    control_d.issued_read = issue_read;
    if (control.refill_active) begin
      control_d.issued_dest = control.refill_dcache ? TO_DCACHE : TO_ICACHE;
      control_d.issued_word = control.refill_count;
    end else begin
      control_d.issued_dest = start_dcache ? TO_DCACHE : (start_icache ? TO_ICACHE : TO_MERGE);
      control_d.issued_word = 2'd0;
    end
    control_d.phase_read = control.issued_read;
    control_d.phase_dest = control.issued_dest;
    control_d.phase_word = control.issued_word;
    control_d.cap_valid = control.phase_read;
    control_d.cap_dest = control.phase_dest;
    control_d.cap_word = control.phase_word;

    if (start_icache) begin
      control_d.iack = irefill_toggle;
    end
    if (start_dcache) begin
      control_d.dack = drefill_toggle;
    end
    control_d.ifill = control.ifill ^ (control.phase_read && (control.phase_dest == TO_ICACHE));
    control_d.dfill = control.dfill ^ (control.phase_read && (control.phase_dest == TO_DCACHE));
    control_d.report = control.report ^ report_fire;
    control_d.reset_seen = cpu_reset_req;
  end

  // read data is a codeword, so its register needs no further protection
  always_ff @(posedge clk) begin
    if (control.phase_read) begin
      read_q <= {bus_ecc_in, bus_data_in};
    end
  end

  // error reports, one per bus cycle, taken once by the core clock side
  assign report_fire = control.cap_valid || (issue_write && store_double) || drop;
  assign error_set_d = (control.cap_valid && (control.cap_dest == TO_MERGE) && read_double) || (issue_write && store_double) || drop;

  // The reports wait between the bus edge that loads them and the core edge that takes them, and
  // an upset in between would report an error that did not happen or lose one, so they are
  // triplicated like the sequencer.
  puffin_tmr_reg #(.WIDTH(3)) u_report (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (report_fire),
    .d      ({control.cap_valid && read_single, control.cap_valid && read_double, error_set_d}),
    .q      ({report_corrected, report_uncorrectable, report_error_set})
  );

  puffin_tmr_reg #(.WIDTH(18)) u_report_addr (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (report_fire && error_set_d),
    .d      (drop ? store_address[17:0] : word_addr),
    .q      (report_addr)
  );

  // next pin values, voted
  // address and data registers follow the next possible transfer while the bus is idle, which keeps the
  // store decode out of their enables, and they load only values that exist, so no pin is unknown after reset
  logic [17:0] addr_q;
  logic [31:0] data_q;
  logic [6:0]  ecc_q;
  logic [31:0] data_oe_q;
  logic [6:0]  ecc_oe_q;

  assign addr_load = control.refill_active || (!control.rmw_busy && (dcache_pending || icache_pending)) || available;

  puffin_tmr_reg #(.WIDTH(3), .RESET_VALUE(3'b111)) u_strobes (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .d      ({!(issue_read || issue_write), !issue_write, !control.issued_read}),
    .q      (strobes_q)
  );

  puffin_tmr_reg #(.WIDTH(18)) u_addr (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (addr_load),
    .d      (next_addr),
    .q      (addr_q)
  );

  puffin_tmr_reg #(.WIDTH(32)) u_data (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (available),
    .d      (merged),
    .q      (data_q)
  );

  puffin_tmr_reg #(.WIDTH(7)) u_ecc (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (available),
    .d      (merged_check ^ {5'b00000, poison, poison}),
    .q      (ecc_q)
  );

  puffin_tmr_reg #(.WIDTH(32)) u_data_oe (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .d      ({32{issue_write}}),
    .q      (data_oe_q)
  );

  puffin_tmr_reg #(.WIDTH(7)) u_ecc_oe (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .d      ({7{issue_write}}),
    .q      (ecc_oe_q)
  );

  // pin registers, voted right at the outputs
  // They load one core cycle after each bus clock edge, so every pin changes a core period after
  // the forwarded clock edge at which the SRAM samples it, whatever the pads' delays.
  // When rst_n falls, stop rises on a core edge, from the timed reset chain, and holds until the
  // chain clears this unit, the pin registers and the divider. While it is high every pin register
  // loads its reset value, so the pins go idle whole at one pin edge, and the clears that follow
  // find every pin at its reset value. The bus unit's registers and the core side that feeds them
  // are cleared only after that edge, so every transfer that reaches the pins is whole.
  logic [2:0]  strobe_pins_d;
  logic [95:0] pins_d;

  assign strobe_pins_d = strobes_q | {3{stop}};
  assign pins_d = {addr_q, data_q, ecc_q, data_oe_q, ecc_oe_q} & {96{!stop}};

  puffin_tmr_reg #(.WIDTH(3), .RESET_VALUE(3'b111)) u_strobe_pins (
    .clk    (pin_clk),
    .rst_n  (pins_rst_n),
    .enable (1'b1),
    .d      (strobe_pins_d),
    .q      ({bus_cs_n, bus_we_n, bus_oe_n})
  );

  puffin_tmr_reg #(.WIDTH(96)) u_pins (
    .clk    (pin_clk),
    .rst_n  (pins_rst_n),
    .enable (1'b1),
    .d      (pins_d),
    .q      ({bus_addr, bus_data_out, bus_ecc_out, bus_data_oe, bus_ecc_oe})
  );

  // toward the caches
  assign head = control.head;
  assign iack = control.iack;
  assign dack = control.dack;
  assign ifill_toggle = control.ifill;
  assign dfill_toggle = control.dfill;
  assign fill_word = control.cap_word;
  assign fill_data = read_corrected;
  assign fill_double = read_double;
  assign report_toggle = control.report;

  for (genvar index = 0; index < 4; index++) begin : g_fill_parity
    assign fill_parity[index] = ^read_corrected[8 * index +: 8];
  end

  assign active = control.refill_active || control.rmw_busy || control.write_busy || control.issued_read || control.phase_read || control.cap_valid;
  assign quiet = control.reset_seen && !active && (control.report == report_seen);

endmodule
