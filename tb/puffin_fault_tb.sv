`timescale 1ns/1ps

// delays of the clears in a delayed copy of the RTL, in ns
`ifndef PUFFIN_STROBES_CLEAR_NS
`define PUFFIN_STROBES_CLEAR_NS 0.0
`endif
`ifndef PUFFIN_SOURCES_CLEAR_NS
`define PUFFIN_SOURCES_CLEAR_NS 0.0
`endif
`ifndef PUFFIN_CONTROL_CLEAR_NS
`define PUFFIN_CONTROL_CLEAR_NS 0.0
`endif
`ifndef PUFFIN_PINS_CLEAR_NS
`define PUFFIN_PINS_CLEAR_NS 0.0
`endif

module puffin_fault_tb;

  import puffin_ref_pkg::*;

  // SPI registers
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_BUS_ERROR_ADDR = 7'h03;
  localparam logic [6:0] REG_BIST_RESULT = 7'h04;
  localparam logic [6:0] REG_RECOVERY = 7'h08;
  localparam logic [6:0] REG_REGFILE_PARITY = 7'h09;
  localparam logic [6:0] REG_CHECKPOINT_CORRECTED = 7'h0A;
  localparam logic [6:0] REG_ICACHE_PARITY = 7'h0B;
  localparam logic [6:0] REG_DCACHE_PARITY = 7'h0C;
  localparam logic [6:0] REG_BUS_CORRECTED = 7'h0D;
  localparam logic [6:0] REG_BUS_UNCORRECTABLE = 7'h0E;
  localparam logic [6:0] REG_INJECT_GROUP = 7'h10;
  localparam logic [6:0] REG_INJECT_FILL = 7'h11;
  localparam logic [6:0] REG_INJECT_REG = 7'h12;
  localparam logic [6:0] REG_INJECT_CHECKPOINT = 7'h13;

  localparam int STATUS_ERR = 0;
  localparam int STATUS_BUS_ERROR = 1;
  localparam int STATUS_CPU_IN_RESET = 2;
  localparam int STATUS_SLEEPING = 3;
  localparam int STATUS_BIST_BUSY = 4;
  localparam int STATUS_BIST_DONE = 5;
  localparam int STATUS_BIST_FAIL = 6;

  // bench actions, as numbered in tests/fault/fault.inc
  localparam int ACT_NONE = 0;
  localparam int ACT_CHECK_BUS_ERROR = 10;
  localparam int ACT_CHECK_COUNTERS = 22;
  localparam int ACT_BIST_RELEASE = 40;
  localparam int ACT_STORE_LOOP = 41;
  localparam int ACT_SLEEP_COUNT = 42;
  localparam int ACT_SLEEP_CLEAR = 43;
  localparam int ACT_SLEEP_INJECT = 44;
  localparam int ACT_CHECK_INJECT = 45;
  localparam int ACT_LOOP_RUN = 46;
  localparam int ACT_LOOP_ENDED = 47;
  localparam int ACT_INJECT_REG_NOW = 48;

  localparam int unsigned STEP_LIMIT = 2000000;
  localparam int unsigned IMAGE_WORDS = 16384;
  localparam logic [17:0] RESULT_WORD = 18'h01C00;

  // BIST_BUSY stays set this many core cycles from the start
  localparam int BIST_CYCLES = 5124;

  // reset_stores.s: CPU resets and chip resets made during its store loop, and the offsets of
  // each rst_n fall from the core edge that put a word store on the pins, in core periods. The
  // SRAM samples that store at the bus_clk edge two core periods after it, so the first six
  // falls come ahead of that edge and the last three after it.
  localparam int CPU_RESET_TRIALS = 6;
  localparam int PIN_RESET_TRIALS = 9;
  localparam real PIN_RESET_OFFSET [PIN_RESET_TRIALS] = '{0.012, 0.47, 1.012, 1.47, 1.883, 1.988, 2.012, 2.47, 2.883};
  localparam int PIN_RESET_CYCLES = 12;
  localparam int BUS_DIVIDE = 3;

  // bounds of a chip reset, in core edges or cycles after the fall of rst_n: a transfer can still
  // start at a pin edge up to the second edge, bus_clk can rise up to the fifth, and the bus is
  // idle at a pin edge within six cycles. At power-up the pins are unknown for five cycles.
  localparam int START_EDGES = 2;
  localparam int LAST_BUS_EDGE = 5;
  localparam int IDLE_CYCLES = 6;
  localparam int POWER_UP_CYCLES = 5;
  localparam realtime EDGE_TOLERANCE = 0.01;

  // pin_reset_delays: the same store loop on a copy of the RTL whose clears carry the layout's
  // delays, with rst_n falling this many ns ahead of a pin edge at which a word write starts
  // (+fall_ns picks one)
  localparam int DELAY_TRIALS = 6;
  localparam real DELAY_FALL_NS [DELAY_TRIALS] = '{1.0, 2.0, 3.0, 4.5, 6.0, 8.0};
  localparam real PINS_CLEAR_NS = `PUFFIN_PINS_CLEAR_NS;

  // sleep_counters.s and sleep_bus_error.s: words with wrong bits, and the sleep before irq
  localparam logic [17:0] SLEEP_LINES_WORD = 18'h01400;
  localparam int SLEEP_LINES = 4;
  localparam logic [17:0] FETCH_WORD = 18'h00607;
  localparam logic [17:0] BAD_STORE_WORD = 18'h01400;
  localparam logic [17:0] BAD_HALF_WORD = 18'h01404;
  localparam int SLEEP_CYCLES = 1500;

  // sleep_inject.s: its sleeps for pipeline registers, s7 for INJECT_REG, and s8 with codeword
  // bit 5 for INJECT_CHECKPOINT
  localparam int SLEEP_GROUPS = 6;
  localparam logic [4:0] SLEEP_REG = 5'd23;
  localparam logic [4:0] CHECKPOINT_REG = 5'd24;
  localparam logic [5:0] CHECKPOINT_BIT = 6'd5;
  localparam int KIND_GROUP = 0;
  localparam int KIND_REG = 1;
  localparam int KIND_FILL = 2;
  localparam int KIND_CHECKPOINT = 3;

  // flush_inject.s: the bus transfers that the flushes follow, and the offsets of the 48th SCK
  // edge of an INJECT_GROUP write from them, in core cycles. The trap follows the last word of the
  // load miss, and the MRET and the FENCE.I follow the handler's last word. Each window spans four
  // cycles either side of the two offsets whose pulse meets the flush on release 2.1 (9 and 10,
  // 18 and 19, 47 and 48). The windows hold only while the loop keeps the distances at the pins
  // that they were placed on, from the load miss to the handler and from the handler to the store
  // just ahead of the FENCE.I, so a run whose distances have moved fails.
  localparam int WINDOWS = 3;
  localparam int ANCHOR_MISS = 0;
  localparam int ANCHOR_HANDLER = 1;
  localparam int WINDOW_ANCHOR [WINDOWS] = '{ANCHOR_MISS, ANCHOR_HANDLER, ANCHOR_HANDLER};
  localparam string WINDOW_FLUSH [WINDOWS] = '{"trap entry", "MRET", "FENCE.I"};
  localparam string WINDOW_NAME [WINDOWS] = '{"trap", "mret", "fence"};
  localparam int OFFSET_FIRST [WINDOWS] = '{5, 14, 43};
  localparam int OFFSET_LAST [WINDOWS] = '{14, 23, 52};
  localparam logic [17:0] MISS_WORD [3] = '{18'h02803, 18'h02C03, 18'h03003};
  localparam logic [17:0] HANDLER_WORD = 18'h00103;
  localparam logic [17:0] FENCE_STORE_WORD = 18'h01C01;
  localparam int MISS_TO_HANDLER = 46;
  localparam int HANDLER_TO_STORE = 52;
  localparam int DISTANCE_MARGIN = 2;
  localparam int TIMED_PASS = 3;

  // throughput.s: instructions in each measured body
  localparam int BODIES = 8;
  localparam int BODY_INSTRUCTIONS [BODIES] = '{60, 13, 60, 60, 60, 60, 60, 60};
  localparam string BODY_NAME [BODIES] = '{"(L L L L S) x 12", "A S L A A S A L L L L L S", "(L L L S) x 15",
                                          "(L L L L L S) x 10", "(L A L S) x 15", "random body 1", "random body 2",
                                          "random body 3"};

  // pins
  logic clk;
  logic rst_n;
  logic irq;
  logic test_mode;
  logic scan_en;
  wire err;
  wire spi_sck;
  wire spi_cs_n;
  wire spi_mosi;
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
    .irq(irq),
    .err(err),
    .test_mode(test_mode),
    .scan_en(scan_en),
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

  logic transfer_write;
  logic [17:0] transfer_word;
  logic [31:0] transfer_data;
  logic [6:0] transfer_check;
  realtime transfer_time;

  // The SRAM has no reset pin. Its model's reset only restarts the protocol checks, so in a chip
  // reset the bench holds it off until the bus must be idle, and the model still takes a write at
  // an edge after the fall. pin_reset_delays holds it off while rst_n is low.
  bit sram_held;
  wire sram_rst_n = rst_n || sram_held;

  puffin_tb_sram sram (
    .rst_n(sram_rst_n),
    .bus_clk(bus_clk),
    .bus_cs_n(bus_cs_n),
    .bus_we_n(bus_we_n),
    .bus_oe_n(bus_oe_n),
    .bus_addr(bus_addr),
    .bus_data(bus_data),
    .bus_ecc(bus_ecc),
    .transfer_write(transfer_write),
    .transfer_word(transfer_word),
    .transfer_data(transfer_data),
    .transfer_check(transfer_check),
    .transfer_time(transfer_time)
  );

  puffin_tb_spi spi (
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso)
  );

  // the data and check pins as the chip drives them, without the SRAM's read data
  wire [38:0] chip_data = (sram.drive && bus_oe_n === 1'b0) ? 39'bz : {bus_ecc, bus_data};

  puffin_ref_cpu reference;
  ref_store_t expected;

  string test;
  string program_name;
  bit failed;
  real period_ns;
  bit four_state;
  longint unsigned cycles;

  // program and its comparison
  logic [31:0] image [IMAGE_WORDS];
  bit comparing;
  bit store_pending;
  int unsigned writes_checked;
  bit program_done;
  logic [23:0] done_code;
  logic [7:0] message_command [$];
  logic [23:0] message_argument [$];
  int unsigned messages_posted;
  int unsigned messages_taken;
  bit have_previous;
  bit previous_write;
  logic [17:0] previous_word;
  bit expect_idle;
  string idle_reason;
  bit restart_watch;
  bit restart_seen;
  longint unsigned restart_cycle;
  int unsigned starts_seen;

  // expected SPI-visible state
  int unsigned bus_reads_single;
  int unsigned bus_reads_double;
  int unsigned expected_recoveries;
  int unsigned expected_regfile;
  int unsigned expected_checkpoint;
  int unsigned expected_dcache;
  bit expected_bus_error;
  logic [17:0] expected_error_word;

  // pin phase: the core edge times, set where clk rises, the latest bus_clk rise and the latest
  // pin edge
  bit phase_watch;
  realtime core_edge;
  realtime previous_core_edge;
  realtime bus_rise;
  realtime pin_edge;
  realtime reset_fall;
  int unsigned phase_changes;

  // chip resets in the store loop: the store on the pins when rst_n fell, the word it addresses
  // as it was then, and what the pins did while rst_n was low
  bit pin_reset_window;
  logic [17:0] reset_store_word;
  logic [38:0] reset_store_value;
  logic [38:0] reset_old_value;
  int unsigned reset_store_writes;
  logic [59:0] reset_pins;
  realtime reset_write_time;
  realtime reset_idle_time;
  int unsigned reset_samples;
  int unsigned cpu_resets_done;
  int unsigned pin_resets_done;

  // the core edge before the fall and the core period, from which the bounds are counted, the
  // pin edge at which the bus was first idle, and the bus_clk rises after it
  realtime reset_edge;
  realtime reset_period;
  realtime reset_idle_edge;
  int unsigned reset_bus_rises;
  int unsigned reset_transfers;

  // pin_reset_delays: pin edges checked for one whole bus cycle, and the falls to make
  bit cycle_watch;
  int unsigned cycles_checked;
  int unsigned delay_trials;
  real single_fall_ns;

  // sleeps and injections
  int unsigned sleeps_served;
  int unsigned sleep_group_index;
  int unsigned checks_done;
  logic [15:0] before_recovery;
  logic [15:0] before_regfile;
  logic [15:0] before_checkpoint;
  logic [15:0] before_dcache;
  int unsigned injections_done;
  string inject;
  bit injected;

  // CONTROL value that starts BIST; 3 releases the CPU by a second write while BIST runs
  // The cycle of that write is kept here rather than in the task, because Verilator cannot wait
  // on a variable of a task from a process that the task forked.
  logic [31:0] bist_write;
  longint unsigned bist_written;

  // flush sweep
  logic [9:0] group;
  string flush;
  int flush_window;
  int anchor_kind;
  bit anchor_armed;
  bit anchor_seen;
  bit loop_timed;
  int unsigned passes_seen;
  realtime miss_time;
  realtime handler_time;
  int miss_to_handler;
  int handler_to_store;
  realtime anchor_time;
  bit loop_work_done;

  // throughput results
  logic [31:0] results [4 * BODIES];
  bit result_written [4 * BODIES];

  initial begin
    failed = 0;
    clk = 0;
    // reset starts released and falls at 1 ns, so that the falling edge resets every register
    // from any start state; the SPI host holds spi_cs_n low until then for the frame logic
    // The power-up run holds rst_n low from time 0 instead, or from 1 ps with a random start.
    rst_n = ($test$plusargs("test=power_up") && !$test$plusargs("start=")) ? 1'b0 : 1'b1;
    sram_held = 0;
    irq = 0;
    test_mode = 0;
    scan_en = 0;
    cycles = 0;
    comparing = 0;
    store_pending = 0;
    writes_checked = 0;
    program_done = 0;
    done_code = '0;
    messages_posted = 0;
    messages_taken = 0;
    have_previous = 0;
    previous_write = 0;
    previous_word = '0;
    expect_idle = 0;
    idle_reason = "";
    restart_watch = 0;
    restart_seen = 0;
    restart_cycle = 0;
    starts_seen = 0;
    bus_reads_single = 0;
    bus_reads_double = 0;
    expected_recoveries = 0;
    expected_regfile = 0;
    expected_checkpoint = 0;
    expected_dcache = 0;
    expected_bus_error = 0;
    expected_error_word = '0;
    phase_watch = 0;
    core_edge = 0;
    previous_core_edge = 0;
    bus_rise = -1000.0;
    pin_edge = -1000.0;
    reset_fall = -1000.0;
    phase_changes = 0;
    pin_reset_window = 0;
    reset_store_word = '0;
    reset_store_value = '0;
    reset_old_value = '0;
    reset_store_writes = 0;
    reset_pins = '0;
    reset_write_time = 0;
    reset_idle_time = 0;
    reset_samples = 0;
    cpu_resets_done = 0;
    pin_resets_done = 0;
    reset_edge = 0;
    reset_period = 0;
    reset_idle_edge = -1.0;
    reset_bus_rises = 0;
    reset_transfers = 0;
    cycle_watch = 0;
    cycles_checked = 0;
    delay_trials = DELAY_TRIALS;
    single_fall_ns = 0.0;
    sleeps_served = 0;
    sleep_group_index = 0;
    checks_done = 0;
    injections_done = 0;
    injected = 0;
    anchor_kind = 0;
    anchor_armed = 0;
    anchor_seen = 0;
    anchor_time = 0;
    loop_timed = 0;
    passes_seen = 0;
    miss_time = 0;
    handler_time = 0;
    miss_to_handler = 0;
    handler_to_store = 0;
    loop_work_done = 0;
    for (int i = 0; i < 4 * BODIES; i++) begin
      results[i] = '0;
      result_written[i] = 0;
    end
  end

  always @(posedge clk) cycles++;

  function automatic void fail(input string text);
    failed = 1;
    $display("BENCH FAIL %s: %s (at %0.1f ns, cycle %0d, %0d writes checked, reference pc %08h)",
             test, text, $realtime, cycles, writes_checked, reference == null ? 32'h0 : reference.pc);
    $error("%s", text);
    $finish;
  endfunction

  task automatic wait_cycles(input int unsigned count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ns(input real ns);
    #(ns);
  endtask

  // bus traffic against the reference model

  always @(sram.transfer_done) on_transfer();

  function automatic void on_transfer();
    logic [31:0] fixed;
    int status;
    if (pin_reset_window) begin
      check_reset_write();
      return;
    end
    if (expect_idle)
      fail($sformatf("bus %s of word %05h while %s", transfer_write ? "write" : "read", transfer_word, idle_reason));
    if (restart_watch && !restart_seen) begin
      restart_seen = 1;
      restart_watch = 0;
      restart_cycle = cycles;
      starts_seen++;
      if (transfer_write || transfer_word != 0)
        fail($sformatf("first transfer after a reset is a %s of word %05h, not the fetch from 0",
                       transfer_write ? "write" : "read", transfer_word));
    end
    if (!transfer_write) begin
      status = secded_decode(transfer_data, transfer_check, fixed);
      if (status == 1) bus_reads_single++;
      if (status == 2) bus_reads_double++;
    end else begin
      check_write();
    end
    time_flush_loop();
    if (anchor_armed && !anchor_seen && anchor_match()) begin
      anchor_seen = 1;
      anchor_time = transfer_time;
    end
    have_previous = 1;
    previous_write = transfer_write;
    previous_word = transfer_word;
  endfunction

  function automatic bit anchor_match();
    if (anchor_kind == ANCHOR_MISS) return !transfer_write && transfer_word inside {MISS_WORD[0], MISS_WORD[1], MISS_WORD[2]};
    return !transfer_write && transfer_word == HANDLER_WORD;
  endfunction

  // distances of the flush loop at the pins, taken on one pass before any injection
  function automatic void time_flush_loop();
    if (program_name != "flush_inject" || loop_timed) return;
    if (!transfer_write && transfer_word inside {MISS_WORD[0], MISS_WORD[1], MISS_WORD[2]}) miss_time = transfer_time;
    if (!transfer_write && transfer_word == HANDLER_WORD) handler_time = transfer_time;
    if (transfer_write && transfer_word == FENCE_STORE_WORD) begin
      passes_seen++;
      if (passes_seen == TIMED_PASS) begin
        miss_to_handler = int'((handler_time - miss_time) / period_ns + 0.5);
        handler_to_store = int'((transfer_time - handler_time) / period_ns + 0.5);
        loop_timed = 1;
      end
    end
  endfunction

  function automatic void check_write();
    logic [6:0] check;
    ref_event_e outcome;

    check = secded_check(transfer_data);
    if (comparing) begin
      if (!store_pending) begin
        outcome = reference.run(STEP_LIMIT, expected);
        if (outcome == REF_ERROR) fail(reference.error_text);
        if (outcome != REF_STORE)
          fail($sformatf("write of %08h to word %05h after the program has ended", transfer_data, transfer_word));
        store_pending = 1;
      end
      if (transfer_word != expected.word)
        fail($sformatf("write to word %05h, the program's next store (pc %08h) is to word %05h",
                       transfer_word, expected.pc, expected.word));
      if (expected.known && transfer_data != expected.data)
        fail($sformatf("write of %08h to word %05h, expected %08h (store at pc %08h)",
                       transfer_data, transfer_word, expected.data, expected.pc));
      if (expected.bus_error) begin
        check = check ^ 7'b0000011;
        expected_bus_error = 1;
        expected_error_word = transfer_word;
      end
      if (expected.rmw && !(have_previous && !previous_write && previous_word == transfer_word))
        fail($sformatf("sub-word store to word %05h is not a read and write with nothing between", transfer_word));
      reference.commit_store(transfer_data, transfer_check);
      store_pending = 0;
    end
    if (transfer_check != check)
      fail($sformatf("write to word %05h has check bits %02h, expected %02h", transfer_word, transfer_check, check));
    writes_checked++;

    if (transfer_word >= RESULT_WORD && transfer_word < RESULT_WORD + 4 * BODIES) begin
      results[transfer_word - RESULT_WORD] = transfer_data;
      result_written[transfer_word - RESULT_WORD] = 1;
    end
    if (transfer_word == MAILBOX_WORD) take_message(transfer_data);
  endfunction

  function automatic void take_message(input logic [31:0] data);
    case (data[31:24])
      CMD_ACK: irq = 0;
      CMD_DONE: begin
        program_done = 1;
        done_code = data[23:0];
      end
      CMD_REQUEST, CMD_NOTE: begin
        message_command.push_back(data[31:24]);
        message_argument.push_back(data[23:0]);
        messages_posted++;
      end
      default: fail($sformatf("unknown mailbox word %08h", data));
    endcase
  endfunction

  // idle bus while the CPU is held in reset or the core sleeps
  always @(posedge bus_clk) begin
    if (expect_idle && four_state && rst_n) begin
      if (bus_cs_n !== 1'b1 || bus_we_n !== 1'b1 || bus_oe_n !== 1'b1)
        fail($sformatf("strobes not high while %s", idle_reason));
      if (chip_data !== 39'bz)
        fail($sformatf("data pins driven while %s", idle_reason));
    end
  end

  // Pin phase. Every bus pin changes, in value or drive, at the first core edge after a bus_clk
  // rise, the pin edge, and in a chip reset too, where a transfer can start only up to the second
  // core edge after the fall. The clock loop sets core_edge and pin_edge in the same step as the
  // edge, so they are current for every change the edge makes.
  always @(posedge bus_clk) bus_rise = $realtime;

  function automatic bit at_phase();
    return $realtime == core_edge && bus_rise == previous_core_edge;
  endfunction

  // A change as late after a core edge as the modeled pin reset is named as such, and still fails.
  function automatic string phase_text();
    string cause;
    cause = "";
    if ($realtime == reset_fall) cause = ", as rst_n fell";
    else if (PINS_CLEAR_NS > 0.0 && !rst_n && $realtime - core_edge > PINS_CLEAR_NS - 0.002 &&
             $realtime - core_edge < PINS_CLEAR_NS + 0.002)
      cause = $sformatf(", %0.3f ns after the core edge at %0.3f ns, as the late pin reset arrives", $realtime - core_edge,
                        core_edge);
    return $sformatf("%0.3f ns after the last bus_clk rise (%0.3f ns) instead of %0.3f ns%s", $realtime - bus_rise,
                     bus_rise, core_edge - previous_core_edge, cause);
  endfunction

  // a transfer starting later than START_EDGES core edges after the fall
  function automatic bit past_start();
    return !rst_n && $realtime > reset_edge + START_EDGES * reset_period + EDGE_TOLERANCE;
  endfunction

  always @(bus_cs_n or bus_we_n or bus_oe_n) begin
    if (phase_watch) begin
      phase_changes++;
      if (!at_phase())
        fail($sformatf("strobes changed to cs_n %b we_n %b oe_n %b %s", bus_cs_n, bus_we_n, bus_oe_n, phase_text()));
      if (past_start() && {bus_cs_n, bus_we_n, bus_oe_n} !== 3'b111)
        fail($sformatf("strobes changed to cs_n %b we_n %b oe_n %b %0.3f ns after rst_n fell, later than the core edge %0d after it",
                       bus_cs_n, bus_we_n, bus_oe_n, $realtime - reset_fall, START_EDGES));
    end
    if (expect_idle && rst_n && {bus_cs_n, bus_we_n, bus_oe_n} !== 3'b111)
      fail($sformatf("strobes changed to cs_n %b we_n %b oe_n %b while %s", bus_cs_n, bus_we_n, bus_oe_n, idle_reason));
  end

  always @(bus_addr or chip_data) begin
    if (phase_watch) begin
      phase_changes++;
      if (!at_phase())
        fail($sformatf("bus_addr %05h, data %08h and check bits %02h changed %s", bus_addr, chip_data[31:0],
                       chip_data[38:32], phase_text()));
    end
    if (expect_idle && rst_n && chip_data !== 39'bz)
      fail($sformatf("data pins driven (%010h) while %s", chip_data, idle_reason));
  end

  // In pin_reset_delays every pin edge carries one whole bus cycle: idle, a read, or a write of
  // the program's next store with every data and check pin driven. bus_oe_n belongs to the data
  // cycle of the transfer before, so it can be low in an idle cycle or a read.
  always @(posedge clk) begin
    if (cycle_watch) begin
      #0.001;
      if (pin_edge == core_edge) check_pin_cycle();
    end
  end

  function automatic void check_pin_cycle();
    logic [2:0] strobes;
    logic [6:0] check;
    ref_event_e outcome;
    string when;

    strobes = {bus_cs_n, bus_we_n, bus_oe_n};
    when = rst_n ? "" : $sformatf(" %0.3f ns after rst_n fell", $realtime - reset_fall);
    cycles_checked++;
    if ($isunknown(strobes) || strobes[2:1] == 2'b10 || strobes == 3'b000)
      fail($sformatf("strobes cs_n %b we_n %b oe_n %b at the pin edge%s are no bus cycle", bus_cs_n, bus_we_n, bus_oe_n,
                     when));

    // idle or read
    if (strobes[1]) begin
      if (!strobes[2] && $isunknown(bus_addr))
        fail($sformatf("read at the pin edge%s with bus_addr %05h", when, bus_addr));
      if (four_state && chip_data !== 39'bz)
        fail($sformatf("%s at the pin edge%s with the data pins driven (%010h)",
                       strobes[2] ? "idle strobes" : $sformatf("read of word %05h", bus_addr), when, chip_data));
      return;
    end

    // write
    if ($isunknown(bus_addr) || $isunknown(chip_data))
      fail($sformatf("write strobes at the pin edge%s with bus_addr %05h and data pins %010h, not a whole write", when,
                     bus_addr, chip_data));
    if (!store_pending) begin
      outcome = reference.run(STEP_LIMIT, expected);
      if (outcome == REF_ERROR) fail(reference.error_text);
      if (outcome != REF_STORE)
        fail($sformatf("write of %08h to word %05h at the pin edge%s after the program has ended", chip_data[31:0],
                       bus_addr, when));
      store_pending = 1;
    end
    if (bus_addr != expected.word || (expected.known && chip_data[31:0] != expected.data))
      fail($sformatf("write of %08h to word %05h at the pin edge%s, the program's next store (pc %08h) is of %08h to word %05h",
                     chip_data[31:0], bus_addr, when, expected.pc, expected.data, expected.word));
    check = secded_check(chip_data[31:0]) ^ (expected.bus_error ? 7'b0000011 : 7'b0000000);
    if (chip_data[38:32] != check)
      fail($sformatf("write to word %05h at the pin edge%s has check bits %02h, expected %02h", bus_addr, when,
                     chip_data[38:32], check));
  endfunction

  // program image

  task automatic load_program(input string name);
    string path;
    path = {"tests/fault/", name, ".hex"};
    for (int i = 0; i < IMAGE_WORDS; i++) image[i] = '0;
    $readmemh(path, image);
    if (image[0] == 0) fail($sformatf("no program in %s", path));
    sram.clear();
    for (int i = 0; i < IMAGE_WORDS; i++) begin
      if (image[i] != 0) begin
        sram.write_word(i, image[i]);
        reference.write_word(i, image[i]);
      end
    end
    case (test)
      "sleep_uncorrectable", "sleep_corrected": begin
        for (int i = 0; i < SLEEP_LINES; i++) flip_word(SLEEP_LINES_WORD + 4 * i + 3, test == "sleep_corrected" ? 39'h1 : 39'h3);
        flip_word(FETCH_WORD, 39'h1);
      end
      "sleep_bus_error": begin
        flip_word(BAD_STORE_WORD, 39'h6);
        flip_word(BAD_HALF_WORD, 39'h30);
      end
      default: ;
    endcase
  endtask

  function automatic void flip_word(input logic [17:0] word, input logic [38:0] mask);
    sram.flip(word, mask);
    reference.write_raw(word, sram.peek(word));
  endfunction

  function automatic void restart_reference();
    reference.reset();
    for (int unsigned i = 0; i < MEM_WORDS; i++) reference.write_raw(i, sram.peek(i));
    store_pending = 0;
    program_done = 0;
    irq = 0;
  endfunction

  // SPI access

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    spi.read(address, data);
    if ((data & ~spi_defined_bits(address)) != 0)
      fail($sformatf("SPI register %02h reads %08h, with reserved bits set", address, data));
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    spi.write(address, data);
  endtask

  task automatic spi_expect(input logic [6:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    spi_read(address, data);
    if (data !== value) fail($sformatf("%s: SPI register %02h reads %08h, expected %08h", what, address, data, value));
  endtask

  task automatic status_wait(input int bit_index, input logic value, input int unsigned polls, input string what);
    logic [31:0] data;
    for (int i = 0; i < polls; i++) begin
      spi_read(REG_STATUS, data);
      if (data[bit_index] === value) return;
    end
    fail($sformatf("STATUS bit %0d did not read %0d: %s", bit_index, value, what));
  endtask

  task automatic clear_err();
    spi_write(REG_STATUS, 32'h1);
    wait_cycles(8);
    if (err !== 1'b0) fail("err pin still high after writing 1 to STATUS.ERR");
  endtask

  task automatic wait_err(input int unsigned limit, output bit risen);
    risen = 0;
    for (int unsigned i = 0; i < limit; i++) begin
      if (err === 1'b1) begin
        risen = 1;
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic check_counters(input string when);
    logic [31:0] data;
    spi_expect(REG_RECOVERY, expected_recoveries, {"RECOVERY ", when});
    spi_expect(REG_REGFILE_PARITY, expected_regfile, {"REGFILE_PARITY ", when});
    spi_expect(REG_CHECKPOINT_CORRECTED, expected_checkpoint, {"CHECKPOINT_CORRECTED ", when});
    spi_expect(REG_ICACHE_PARITY, 32'h0, {"ICACHE_PARITY ", when});
    spi_expect(REG_DCACHE_PARITY, expected_dcache, {"DCACHE_PARITY ", when});
    check_bus_counters(when);
    spi_read(REG_STATUS, data);
    if (data[STATUS_ERR] !== err) fail($sformatf("STATUS.ERR %0d but err pin %0d", data[STATUS_ERR], err));
    if (data[STATUS_ERR]) fail($sformatf("STATUS.ERR set %s with every error cleared", when));
    if (data[STATUS_BUS_ERROR] !== expected_bus_error)
      fail($sformatf("STATUS.BUS_ERROR reads %0d %s, expected %0d", data[STATUS_BUS_ERROR], when, expected_bus_error));
  endtask

  task automatic check_bus_counters(input string when);
    logic [31:0] data;
    spi_read(REG_BUS_CORRECTED, data);
    if (data != counter_after(0, bus_reads_single))
      fail($sformatf("BUS_CORRECTED reads %0d %s, after %0d bus reads of a word with one wrong bit", data, when,
                     bus_reads_single));
    spi_read(REG_BUS_UNCORRECTABLE, data);
    if (data != counter_after(0, bus_reads_double))
      fail($sformatf("BUS_UNCORRECTABLE reads %0d %s, after %0d bus reads of a word with two wrong bits", data,
                     when, bus_reads_double));
  endtask

  // BIST started by the same CONTROL write that clears CPU_RESET: the CPU stays in reset and the
  // bus idle until BIST ends, and the CPU then starts from address 0 by itself
  task automatic bist_release();
    logic [31:0] data;
    bit busy_seen;
    int unsigned polls;

    spi_write(REG_CONTROL, 32'h1);
    status_wait(STATUS_CPU_IN_RESET, 1'b1, 4, "CPU reset before BIST");
    expect_idle = 1;
    idle_reason = "the CPU is held in reset for BIST";
    restart_reference();

    spi_write(REG_CONTROL, bist_write);
    bist_written = cycles;
    idle_reason = "BIST runs";
    fork
      begin
        wait (cycles >= bist_written + BIST_CYCLES);
        expect_idle = 0;
        restart_seen = 0;
        restart_watch = 1;
      end
    join_none

    busy_seen = 0;
    polls = 0;
    do begin
      spi_read(REG_STATUS, data);
      polls++;
      if (data[STATUS_BIST_BUSY]) begin
        if (!data[STATUS_CPU_IN_RESET])
          fail($sformatf("STATUS reads %02h while BIST runs: CPU_IN_RESET is clear", data[6:0]));
        if (!busy_seen && bist_write[0]) spi_write(REG_CONTROL, 32'h0);
        busy_seen = 1;
      end
      if (polls > 60) fail($sformatf("BIST_DONE never set after CONTROL was written %0d", bist_write));
    end while (!data[STATUS_BIST_DONE]);
    if (!busy_seen) fail($sformatf("BIST_BUSY never seen after CONTROL was written %0d", bist_write));
    if (data[STATUS_BIST_FAIL]) fail("BIST_FAIL set");
    spi_expect(REG_BIST_RESULT, 32'h0, "BIST_RESULT fail bits");
    spi_expect(REG_CONTROL, 32'h0, "CONTROL after BIST");

    for (int i = 0; i < 2000 && !restart_seen; i++) @(posedge clk);
    if (!restart_seen) fail("no fetch within 2000 cycles of the end of BIST");
    restart_watch = 0;
    $display("BIST started by writing %0d to CONTROL: %0d STATUS reads, first fetch %0d cycles after the write",
             bist_write, polls, restart_cycle - bist_written);
  endtask

  // CPU resets during the store loop. Each write lands at another delay, so that the hold is taken
  // at different core cycles of the bus cycle, after a refill read or after a store.
  task automatic cpu_reset_trial();
    logic [31:0] data;
    wait_cycles(40 + 23 * cpu_resets_done);
    wait_ns(period_ns * (0.2 + 0.13 * cpu_resets_done));
    spi_write(REG_CONTROL, 32'h1);
    status_wait(STATUS_CPU_IN_RESET, 1'b1, 4, "CPU reset in the store loop");
    expect_idle = 1;
    idle_reason = "CPU_IN_RESET reads 1";
    restart_reference();
    for (int i = 0; i < 3; i++) begin
      spi_read(REG_STATUS, data);
      if (!data[STATUS_CPU_IN_RESET]) fail("CPU_IN_RESET fell with CONTROL.CPU_RESET set");
    end
    spi_write(REG_CONTROL, 32'h0);
    expect_idle = 0;
    restart_seen = 0;
    restart_watch = 1;
    cpu_resets_done++;
    for (int i = 0; i < 1000 && !restart_seen; i++) @(posedge clk);
    if (!restart_seen) fail("no fetch within 1000 cycles of the CPU reset release");
    restart_watch = 0;
  endtask

  // A chip reset while a word store is on the pins. Every pin changes only at a pin edge, a fall
  // ahead of the SRAM's edge still lets the SRAM take the whole word there, a transfer that
  // starts up to the second core edge after the fall is whole too, and within six core cycles
  // the bus is idle and bus_clk stops.
  task automatic pin_reset_trial();
    realtime launch;
    real fraction;
    realtime offset;
    realtime sram_edge;
    bit ahead;
    string where;
    string taken;

    wait_cycles(60 + 17 * pin_resets_done);
    do begin
      @(posedge bus_clk);
      @(posedge clk);
      launch = $realtime;
      #0.001;
    end while (!(bus_cs_n === 1'b0 && bus_we_n === 1'b0));
    fraction = PIN_RESET_OFFSET[pin_resets_done];
    offset = fraction * period_ns;
    sram_edge = launch + (BUS_DIVIDE - 1) * (launch - previous_core_edge);
    ahead = launch + offset < sram_edge;
    where = $sformatf("rst_n fell %0.3f core periods after the core edge that put the write of word %05h on the pins",
                      fraction, bus_addr);
    #(offset - 0.001);

    reset_store_word = bus_addr;
    reset_store_value = {bus_ecc, bus_data};
    reset_old_value = sram.peek(bus_addr);
    reset_store_writes = 0;
    reset_transfers = 0;
    reset_idle_time = -1.0;
    pin_reset_window = 1;
    sram_held = 1;
    reset_fall = $realtime;
    reset_edge = core_edge;
    reset_period = core_edge - previous_core_edge;
    reset_pins = bus_pins();
    fork
      sample_reset_pins(reset_pins, where);
      watch_reset_bus(where);
    join_none
    rst_n = 0;

    fork
      // the store at the SRAM's edge
      if (ahead) begin
        #(sram_edge - $realtime + 1.0);
        if (reset_store_writes == 0)
          fail($sformatf("the SRAM took nothing at its bus_clk edge %0.3f ns after the fall, %s", sram_edge - reset_fall,
                         where));
        if (reset_write_time < sram_edge - 0.01 || reset_write_time > sram_edge + 0.01)
          fail($sformatf("the SRAM took the store %0.3f ns after the fall, not at its edge %0.3f ns after it, %s",
                         reset_write_time - reset_fall, sram_edge - reset_fall, where));
      end

      // the SRAM model restarts its checks once the bus must be idle
      begin
        #(IDLE_CYCLES * period_ns);
        sram_held = 0;
      end
    join_none

    wait_cycles(PIN_RESET_CYCLES);
    if (bus_clk !== 1'b0) fail($sformatf("bus_clk not low while rst_n is low, %s", where));
    if (four_state && chip_data !== 39'bz) fail($sformatf("data pins driven while rst_n is low, %s", where));
    if (reset_store_writes > (ahead ? 1 : 0))
      fail($sformatf("the SRAM took the store %0d times after %s", reset_store_writes, where));
    if (sram.peek(reset_store_word) !== reset_store_value)
      fail($sformatf("word %05h holds %010h, not the whole store %010h (it held %010h before), %s", reset_store_word,
                     sram.peek(reset_store_word), reset_store_value, reset_old_value, where));
    if (ahead)
      taken = $sformatf("the SRAM took the whole word at its edge %0.3f ns after the fall", reset_write_time - reset_fall);
    else
      taken = $sformatf("the SRAM had taken the whole word %0.3f ns before it", reset_fall - sram_edge);
    $display("chip reset %0d: %s, %s; %0d more transfers, bus idle at the pin edge %0.3f ns, %0d bus_clk rises after it, the last %0.3f ns after the fall, %0d samples",
             pin_resets_done + 1, where, taken, reset_transfers, reset_idle_edge - reset_fall, reset_bus_rises,
             bus_rise - reset_fall, reset_samples);

    bus_reads_single = 0;
    bus_reads_double = 0;
    expected_bus_error = 0;
    restart_reference();
    wait_ns(period_ns * 0.41);
    rst_n = 1;
    pin_reset_window = 0;
    restart_seen = 0;
    restart_watch = 1;
    pin_resets_done++;
    for (int i = 0; i < 1000 && !restart_seen; i++) @(posedge clk);
    if (!restart_seen) fail("no fetch within 1000 cycles of the rst_n release");
    restart_watch = 0;
  endtask

  // A chip reset that falls a given time ahead of a pin edge at which a word write starts. The
  // bus unit's strobes, loaded at a bus_clk rise, reach the pins at the next core edge, so the
  // write is known from them a core period ahead. The SRAM model's reset is held off for as long
  // as rst_n is low, because the chip's SRAM has none, and after the trial the SRAM must hold the
  // program's stores and nothing else.
  task automatic pin_delay_trial();
    real fall_ns;
    realtime write_edge;
    string where;

    fall_ns = single_fall_ns > 0.0 ? single_fall_ns : DELAY_FALL_NS[pin_resets_done];
    wait_cycles(60 + 17 * pin_resets_done);
    do begin
      @(posedge bus_clk);
      #0.001;
    end while (dut.u_core.u_memsys.u_bus.strobes_q[2:1] !== 2'b00);
    write_edge = core_edge + (core_edge - previous_core_edge);
    where = $sformatf("rst_n fell %0.1f ns ahead of the pin edge at which the write of word %05h starts", fall_ns,
                      dut.u_core.u_memsys.u_bus.addr_q);
    #(write_edge - fall_ns - $realtime);

    reset_store_word = bus_addr;
    reset_store_value = {bus_ecc, bus_data};
    reset_store_writes = 0;
    reset_transfers = 0;
    reset_idle_time = -1.0;
    pin_reset_window = 1;
    sram_held = 1;
    reset_fall = $realtime;
    reset_edge = core_edge;
    reset_period = core_edge - previous_core_edge;
    reset_pins = bus_pins();
    fork
      sample_reset_pins(reset_pins, where);
      watch_reset_bus(where);
    join_none
    rst_n = 0;

    wait_cycles(PIN_RESET_CYCLES);
    if (bus_clk !== 1'b0) fail($sformatf("bus_clk not low while rst_n is low, %s", where));
    if (!bus_idle())
      fail($sformatf("bus not idle %0d core cycles after the fall: strobes %b, data pins %010h, %s", PIN_RESET_CYCLES,
                     {bus_cs_n, bus_we_n, bus_oe_n}, chip_data, where));
    check_memory(where);
    $display("chip reset %0d: %s; %0d transfers after the fall, bus idle at the pin edge %0.3f ns, %0d bus_clk rises after it, the last %0.3f ns after the fall",
             pin_resets_done + 1, where, reset_transfers, reset_idle_edge - reset_fall, reset_bus_rises, bus_rise - reset_fall);

    bus_reads_single = 0;
    bus_reads_double = 0;
    expected_bus_error = 0;
    restart_reference();
    sram_held = 0;
    wait_ns(period_ns * 0.41);
    rst_n = 1;
    pin_reset_window = 0;
    restart_seen = 0;
    restart_watch = 1;
    pin_resets_done++;
    for (int i = 0; i < 1000 && !restart_seen; i++) @(posedge clk);
    if (!restart_seen) fail("no fetch within 1000 cycles of the rst_n release");
    restart_watch = 0;
  endtask

  // every SRAM word against the reference model, which has taken each store that the SRAM took
  function automatic void check_memory(input string where);
    for (int unsigned i = 0; i < MEM_WORDS; i++)
      if (sram.peek(i) !== 39'(reference.memory[i]))
        fail($sformatf("SRAM word %05h holds %010h, where the program's stores leave %010h, %s", i, sram.peek(i),
                       reference.memory[i], where));
  endfunction

  // The bus must be idle at a pin edge within IDLE_CYCLES of the fall, and bus_clk rises no later
  // than the fifth core edge after the fall while rst_n is low. bus_clk rises every third core
  // edge, so that leaves it at most one rise between the first idle pin edge and the fifth edge.
  task automatic watch_reset_bus(input string where);
    realtime last_rise;
    realtime idle_limit;

    last_rise = reset_edge + LAST_BUS_EDGE * reset_period;
    idle_limit = reset_fall + IDLE_CYCLES * reset_period;
    reset_idle_edge = -1.0;
    reset_bus_rises = 0;
    fork
      // first idle pin edge
      while (!rst_n && reset_idle_edge < 0) begin
        @(posedge clk);
        #0.001;
        if (pin_edge == core_edge && bus_idle()) reset_idle_edge = core_edge;
      end

      begin
        #(idle_limit - $realtime);
        if (!rst_n && reset_idle_edge < 0)
          fail($sformatf("bus not idle at a pin edge %0d core cycles after the fall: strobes cs_n %b we_n %b oe_n %b, data pins %010h, last pin edge %0.3f ns after the fall, %s",
                         IDLE_CYCLES, bus_cs_n, bus_we_n, bus_oe_n, chip_data, pin_edge - reset_fall, where));
      end

      // bus_clk rises
      while (!rst_n) begin
        @(posedge bus_clk or posedge rst_n);
        if (!rst_n) begin
          if (reset_idle_edge >= 0) reset_bus_rises++;
          if ($realtime > last_rise + EDGE_TOLERANCE)
            fail($sformatf("bus_clk rose %0.3f ns after the fall, later than the core edge %0d after it (%0.3f ns), %s",
                           $realtime - reset_fall, LAST_BUS_EDGE, last_rise - reset_fall, where));
        end
      end
    join
  endtask

  // the bus pins as the chip drives them
  function automatic logic [59:0] bus_pins();
    return {bus_cs_n, bus_we_n, bus_oe_n, bus_addr, chip_data};
  endfunction

  // a released data pin reads as z only in four states
  function automatic bit bus_idle();
    return {bus_cs_n, bus_we_n, bus_oe_n} === 3'b111 && (!four_state || chip_data === 39'bz);
  endfunction

  // Pins sampled while rst_n is low, just after the fall and then at a quarter and three
  // quarters of each core period. Two samples that differ need a pin edge between them, which
  // also finds a change that the phase watch would miss, such as one at the fall itself.
  task automatic sample_reset_pins(input logic [59:0] at_fall, input string where);
    logic [59:0] previous;
    realtime previous_time;
    realtime phase;

    previous = at_fall;
    previous_time = reset_fall;
    reset_samples = 0;
    #0.001;
    while (!rst_n) begin
      reset_samples++;
      if (bus_pins() !== previous && pin_edge <= previous_time)
        fail($sformatf("bus pins changed between %0.3f and %0.3f ns after the fall with no pin edge between, strobes %b to %b, bus_addr %05h to %05h, data and check bits %010h to %010h, %s",
                       previous_time - reset_fall, $realtime - reset_fall, previous[59:57], {bus_cs_n, bus_we_n, bus_oe_n},
                       previous[56:39], bus_addr, previous[38:0], chip_data, where));
      if (reset_idle_time < 0 && bus_idle()) reset_idle_time = $realtime;
      previous = bus_pins();
      previous_time = $realtime;
      phase = $realtime - core_edge;
      if (phase < 0.2 * period_ns) #(0.25 * period_ns - phase);
      else if (phase < 0.7 * period_ns) #(0.75 * period_ns - phase);
      else #(1.25 * period_ns - phase);
    end
  endtask

  // A transfer that the SRAM takes after the fall is the one that was on the pins then, or one
  // that started at a pin edge up to the second core edge after the fall. Every write among them
  // must be the program's next store.
  function automatic void check_reset_write();
    realtime start;
    start = transfer_time - (BUS_DIVIDE - 1) * reset_period;
    if (start < reset_fall) begin
      if (!transfer_write)
        fail($sformatf("bus read of word %05h on the pins as rst_n fell", transfer_word));
      if (transfer_word != reset_store_word || {transfer_check, transfer_data} !== reset_store_value)
        fail($sformatf("SRAM wrote %02h %08h to word %05h after rst_n fell, with the store of %010h to word %05h on the pins",
                       transfer_check, transfer_data, transfer_word, reset_store_value, reset_store_word));
      reset_store_writes++;
      reset_write_time = transfer_time;
    end else begin
      if (start > reset_edge + START_EDGES * reset_period + EDGE_TOLERANCE)
        fail($sformatf("the SRAM took a bus %s of word %05h that started at a pin edge %0.3f ns after rst_n fell, later than the core edge %0d after it",
                       transfer_write ? "write" : "read", transfer_word, start - reset_fall, START_EDGES));
      reset_transfers++;
    end
    if (transfer_write) check_write();
  endfunction

  task automatic store_loop();
    case (test)
      "cpu_reset_stores": if (cpu_resets_done < CPU_RESET_TRIALS) cpu_reset_trial();
      "pin_reset_stores": if (pin_resets_done < PIN_RESET_TRIALS) pin_reset_trial();
      "pin_reset_delays": if (pin_resets_done < delay_trials) pin_delay_trial();
      "power_up_reset": ;
      default: fail("the store loop runs only under cpu_reset_stores, pin_reset_stores, pin_reset_delays and power_up_reset");
    endcase
  endtask

  // sleeps of sleep_counters.s: the bus counters read during the sleep and again before irq
  task automatic sleep_count();
    logic [31:0] data;
    longint unsigned asleep;
    status_wait(STATUS_SLEEPING, 1'b1, 40, "the core never went to sleep after WFI");
    asleep = cycles;
    expect_idle = 1;
    idle_reason = "the core sleeps";
    check_bus_counters($sformatf("early in sleep %0d", sleeps_served + 1));
    wait (cycles >= asleep + SLEEP_CYCLES - 300);
    check_bus_counters($sformatf("late in sleep %0d", sleeps_served + 1));
    spi_read(REG_STATUS, data);
    if (!data[STATUS_SLEEPING]) fail("STATUS.SLEEPING fell with irq low");
    wake();
  endtask

  task automatic wake();
    wait_ns(0.9);
    expect_idle = 0;
    irq = 1;
    sleeps_served++;
  endtask

  // the sleep of sleep_bus_error.s, whose last transfer set STATUS.BUS_ERROR
  task automatic sleep_clear();
    logic [31:0] data;
    status_wait(STATUS_SLEEPING, 1'b1, 40, "the core never went to sleep after WFI");
    expect_idle = 1;
    idle_reason = "the core sleeps";
    spi_read(REG_STATUS, data);
    if (!data[STATUS_BUS_ERROR]) fail("STATUS.BUS_ERROR clear in the sleep after a read-modify-write met an uncorrectable word");
    if (!expected_bus_error) fail("STATUS.BUS_ERROR set, but no write on the bus carried the inverted check bits");
    spi_expect(REG_BUS_ERROR_ADDR, expected_error_word, "BUS_ERROR_ADDR in the sleep");
    check_bus_counters("in the sleep");
    spi_write(REG_STATUS, 32'h2);
    expected_bus_error = 0;
    for (int i = 0; i < 3; i++) begin
      spi_read(REG_STATUS, data);
      if (data[STATUS_BUS_ERROR])
        fail($sformatf("STATUS.BUS_ERROR reads 1 in read %0d after writing 1 to it in the sleep", i + 1));
      if (!data[STATUS_SLEEPING]) fail("STATUS.SLEEPING fell with irq low");
      wait_cycles(200);
    end
    check_bus_counters("late in the sleep");
    wake();
  endtask

  task automatic check_bus_error();
    logic [31:0] data;
    spi_read(REG_STATUS, data);
    if (!data[STATUS_BUS_ERROR]) fail("STATUS.BUS_ERROR clear after a read-modify-write met an uncorrectable word");
    spi_expect(REG_BUS_ERROR_ADDR, expected_error_word, "BUS_ERROR_ADDR");
    spi_write(REG_STATUS, 32'h2);
    expected_bus_error = 0;
    spi_read(REG_STATUS, data);
    if (data[STATUS_BUS_ERROR]) fail("STATUS.BUS_ERROR reads 1 after writing 1 to it");
  endtask

  // an injection written while the core sleeps, with the counters it moves read just before. The
  // run's +inject names the kind, and for INJECT_GROUP its +group the one register hit, in the
  // first of the six sleeps for pipeline registers. In the other sleeps nothing is written.
  function automatic bit chosen(input int kind);
    case (kind)
      KIND_GROUP: return inject == "group" && sleep_group_index == 0;
      KIND_REG: return inject == "reg";
      KIND_FILL: return inject == "fill";
      default: return inject == "checkpoint";
    endcase
  endfunction

  task automatic sleep_inject(input int kind);
    logic [31:0] data;
    status_wait(STATUS_SLEEPING, 1'b1, 40, "the core never went to sleep after WFI");
    expect_idle = 1;
    idle_reason = "the core sleeps";
    spi_read(REG_RECOVERY, data);
    before_recovery = data[15:0];
    spi_read(REG_REGFILE_PARITY, data);
    before_regfile = data[15:0];
    spi_read(REG_CHECKPOINT_CORRECTED, data);
    before_checkpoint = data[15:0];
    spi_read(REG_DCACHE_PARITY, data);
    before_dcache = data[15:0];
    if (err !== 1'b0) fail("err pin high before the injection in the sleep");
    injected = chosen(kind);
    if (injected) begin
      case (kind)
        KIND_GROUP: spi_write(REG_INJECT_GROUP, {22'b0, group});
        KIND_REG: spi_write(REG_INJECT_REG, {27'b0, SLEEP_REG});
        KIND_FILL: spi_write(REG_INJECT_FILL, 32'h2);
        KIND_CHECKPOINT: spi_write(REG_INJECT_CHECKPOINT, {18'b0, CHECKPOINT_BIT, 3'b0, CHECKPOINT_REG});
        default: fail($sformatf("unknown injection kind %0d", kind));
      endcase
      injections_done++;
      // a write of 0 to STATUS changes nothing, and must leave the pending injection's operands
      spi_write(REG_STATUS, 32'h0);
    end
    spi_read(REG_STATUS, data);
    wait_cycles(100);
    wake();
  endtask

  // After the wake-up, and the use of what was hit, the injection's counter has moved by exactly
  // one, and every other counter by nothing. The register and fill injections may recover as well.
  task automatic check_injection(input int kind);
    logic [31:0] data;
    logic [31:0] recoveries;
    bit risen;
    string what;
    wait_cycles(300);
    case (kind)
      KIND_GROUP: what = $sformatf("INJECT_GROUP %0d", group);
      KIND_REG: what = $sformatf("INJECT_REG %0d", SLEEP_REG);
      KIND_FILL: what = "INJECT_FILL of the D-cache";
      default: what = $sformatf("INJECT_CHECKPOINT of register %0d, bit %0d,", CHECKPOINT_REG, CHECKPOINT_BIT);
    endcase
    what = injected ? {what, " written in the sleep"} : $sformatf("a sleep without injection (%0d)", sleeps_served);
    wait_err(kind == KIND_GROUP && injected ? 400 : 1, risen);
    spi_read(REG_RECOVERY, recoveries);
    if (kind == KIND_GROUP) begin
      if (injected && !risen) fail($sformatf("err pin low after the wake-up that followed %s", what));
      if (recoveries != before_recovery + (injected ? 1 : 0))
        fail($sformatf("RECOVERY went from %0d to %0d over %s and the wake-up", before_recovery, recoveries, what));
      sleep_group_index++;
    end else if (recoveries != before_recovery &&
                 !(recoveries == before_recovery + 1 && (injected || kind == KIND_CHECKPOINT))) begin
      fail($sformatf("RECOVERY went from %0d to %0d over %s", before_recovery, recoveries, what));
    end
    expected_recoveries = recoveries;
    if (err === 1'b1) begin
      spi_read(REG_STATUS, data);
      if (!data[STATUS_ERR]) fail($sformatf("STATUS.ERR clear with the err pin high after %s", what));
      clear_err();
    end

    // the checkpoint's own register parity error is injected after the wake-up in every run
    spi_read(REG_REGFILE_PARITY, data);
    if (data != before_regfile + ((kind == KIND_REG && injected) || kind == KIND_CHECKPOINT ? 1 : 0))
      fail($sformatf("REGFILE_PARITY went from %0d to %0d over %s and the register read after it", before_regfile,
                     data, what));
    expected_regfile = data;
    spi_read(REG_DCACHE_PARITY, data);
    if (data != before_dcache + (kind == KIND_FILL && injected ? 1 : 0))
      fail($sformatf("DCACHE_PARITY went from %0d to %0d over %s and the load miss after it", before_dcache, data,
                     what));
    expected_dcache = data;
    spi_read(REG_CHECKPOINT_CORRECTED, data);
    if (data != before_checkpoint + (kind == KIND_CHECKPOINT && injected ? 1 : 0))
      fail($sformatf("CHECKPOINT_CORRECTED went from %0d to %0d over %s, the register write and its reload",
                     before_checkpoint, data, what));
    expected_checkpoint = data;
    check_counters($sformatf("after %s", what));
    if (injected)
      $display("%s acted once: RECOVERY %0d, REGFILE_PARITY %0d, DCACHE_PARITY %0d, CHECKPOINT_CORRECTED %0d", what,
               expected_recoveries, expected_regfile, expected_dcache, expected_checkpoint);
    checks_done++;
  endtask

  // INJECT_GROUP whose 48th SCK edge comes a given number of core cycles after a transfer of the
  // flush loop, 0.3 of a period after the core edge
  task automatic timed_injection(input int window, input int offset);
    logic [31:0] ignored;
    logic [31:0] recoveries;
    logic [31:0] data;
    bit risen;
    string what;
    longint unsigned started;
    what = window == ANCHOR_MISS ? "the bus read of the last word of the load miss" : "the bus read of the handler's last word";
    what = $sformatf("INJECT_GROUP %0d with its last SCK edge %0d cycles after %s, around the %s", group, offset, what,
                     WINDOW_FLUSH[window]);

    spi.acquire();
    spi.hold_last_bit = 1;
    spi.release_last_bit = 0;
    fork
      spi.shift(1'b1, REG_INJECT_GROUP, {22'b0, group}, 48, ignored);
    join_none
    wait (spi.at_last_bit);
    anchor_kind = WINDOW_ANCHOR[window];
    anchor_seen = 0;
    anchor_armed = 1;
    started = cycles;
    wait (anchor_seen || cycles > started + 4000);
    if (!anchor_seen) fail($sformatf("no anchor transfer within 4000 cycles for %s", what));
    anchor_armed = 0;
    #(anchor_time + (offset + 0.3) * period_ns - $realtime);
    spi.release_last_bit = 1;
    wait (!spi.at_last_bit);
    wait (spi.spi_cs_n);
    spi.hold_last_bit = 0;
    spi.release_last_bit = 0;
    spi.release_port();

    wait_err(600, risen);
    if (!risen) fail($sformatf("err pin stayed low after %s", what));
    spi_read(REG_STATUS, data);
    if (!data[STATUS_ERR]) fail($sformatf("STATUS.ERR clear with the err pin high after %s", what));
    wait_cycles(100);
    spi_read(REG_RECOVERY, recoveries);
    if (recoveries != expected_recoveries + 1)
      fail($sformatf("RECOVERY went from %0d to %0d over %s", expected_recoveries, recoveries, what));
    expected_recoveries++;
    clear_err();
    injections_done++;
  endtask

  task automatic loop_run();
    wait (loop_timed);
    $display("flush loop at the pins: %0d cycles from the load miss to the handler, %0d from the handler to the store ahead of the FENCE.I",
             miss_to_handler, handler_to_store);
    if (miss_to_handler > MISS_TO_HANDLER + DISTANCE_MARGIN || miss_to_handler + DISTANCE_MARGIN < MISS_TO_HANDLER ||
        handler_to_store > HANDLER_TO_STORE + DISTANCE_MARGIN || handler_to_store + DISTANCE_MARGIN < HANDLER_TO_STORE)
      fail($sformatf("the flush loop's distances at the pins are %0d and %0d cycles, not the %0d and %0d that the windows were placed on",
                     miss_to_handler, handler_to_store, MISS_TO_HANDLER, HANDLER_TO_STORE));
    for (int offset = OFFSET_FIRST[flush_window]; offset <= OFFSET_LAST[flush_window]; offset++)
      timed_injection(flush_window, offset);
    $display("%0d INJECT_GROUP %0d writes around the %s, each recovered once", injections_done, group,
             WINDOW_FLUSH[flush_window]);
    loop_work_done = 1;
  endtask

  task automatic throughput_figures();
    int first;
    int last;
    int cycles_body;
    int instructions;
    int failures;
    string list;
    first = (test == "throughput_report") ? 0 : 1;
    last = (test == "throughput_report") ? 0 : BODIES - 1;
    failures = 0;
    list = "";
    for (int body = first; body <= last; body++) begin
      for (int i = 0; i < 4; i++)
        if (!result_written[4 * body + i]) fail($sformatf("no counter readings stored for %s", BODY_NAME[body]));
      cycles_body = int'(results[4 * body + 2] - results[4 * body]);
      instructions = int'(results[4 * body + 3] - results[4 * body + 1]);
      if (instructions != BODY_INSTRUCTIONS[body])
        fail($sformatf("minstret counted %0d instructions in %s, which has %0d", instructions, BODY_NAME[body],
                       BODY_INSTRUCTIONS[body]));
      if (cycles_body <= 0) fail($sformatf("mcycle did not advance over %s", BODY_NAME[body]));
      $display("%s: %0d instructions in %0d cycles, %0d per mille", BODY_NAME[body], instructions, cycles_body,
               1000 * instructions / cycles_body);
      if (cycles_body != instructions) begin
        failures++;
        list = {list, $sformatf("%s%s %0d per mille", failures > 1 ? ", " : "", BODY_NAME[body],
                                1000 * instructions / cycles_body)};
      end
    end
    if (failures != 0) fail($sformatf("below 1000 per mille: %s", list));
  endtask

  // bench actions

  task automatic serve_messages();
    logic [7:0] command;
    logic [23:0] argument;
    while (!program_done || messages_posted != messages_taken) begin
      wait (program_done || messages_posted != messages_taken);
      if (messages_posted != messages_taken) begin
        command = message_command.pop_front();
        argument = message_argument.pop_front();
        messages_taken++;
        if ($test$plusargs("trace")) $display("%0.1f ns: %s action %0d, argument %06h", $realtime,
                                              command == CMD_REQUEST ? "request" : "note", argument[5:0], argument);
        act(argument);
        if (command == CMD_REQUEST &&
            !(argument[5:0] inside {ACT_BIST_RELEASE, ACT_SLEEP_COUNT, ACT_SLEEP_CLEAR, ACT_SLEEP_INJECT})) begin
          wait_ns(1.3);
          irq = 1;
        end
      end
    end
    if (done_code != 0) fail($sformatf("program self-check %0d failed", done_code));
  endtask

  task automatic act(input logic [23:0] argument);
    int unsigned action;
    logic [13:0] parameter_value;
    action = argument[5:0];
    parameter_value = argument[21:8];
    case (action)
      ACT_NONE: ;
      ACT_CHECK_COUNTERS: check_counters("at the program's request");
      ACT_CHECK_BUS_ERROR: check_bus_error();
      ACT_BIST_RELEASE: bist_release();
      ACT_STORE_LOOP: store_loop();
      ACT_SLEEP_COUNT: sleep_count();
      ACT_SLEEP_CLEAR: sleep_clear();
      ACT_SLEEP_INJECT: sleep_inject(parameter_value);
      ACT_CHECK_INJECT: check_injection(parameter_value);
      ACT_INJECT_REG_NOW: spi_write(REG_INJECT_REG, {27'b0, parameter_value[4:0]});
      ACT_LOOP_RUN: loop_run();
      ACT_LOOP_ENDED: begin
            if (!loop_work_done) fail("the loop ended before the bench had done its work in it");
      end
      default: fail($sformatf("program asked for unknown action %0d", action));
    endcase
  endtask

  // runs

  // Power-up with rst_n low from time 0, sampled at a quarter and three quarters of each core
  // period. The pins may be unknown until clk has run five cycles, and the bus is idle from then
  // on. The program then starts as in every other run.
  task automatic power_up_check();
    int unsigned samples;
    int unsigned unknown_strobes;
    int unsigned unknown_address;
    int unsigned unknown_data;
    int unsigned unknown_clock;
    realtime strobes_high;
    realtime data_released;

    if (!four_state)
      fail("the power-up run needs four states: in two, a register whose asynchronous reset starts asserted is never reset");
    samples = 0;
    unknown_strobes = 0;
    unknown_address = 0;
    unknown_data = 0;
    unknown_clock = 0;
    strobes_high = -1.0;
    data_released = -1.0;

    // With a random two-state start no unknown value falls to 0 at time 0, and an asynchronous
    // reset that never sees a falling edge takes effect only at its register's next clock edge,
    // later than in the chip. rst_n therefore falls 1 ps after the start there.
    if ($test$plusargs("start=")) #0.001 rst_n = 0;
    #(0.25 * period_ns - $realtime);
    repeat (2 * PIN_RESET_CYCLES) begin
      if ($realtime < POWER_UP_CYCLES * period_ns) begin
        samples++;
        if (any_x({bus_cs_n, bus_we_n, bus_oe_n})) unknown_strobes++;
        if (any_x(bus_addr)) unknown_address++;
        if (any_x(chip_data)) unknown_data++;
        if (any_x(bus_clk)) unknown_clock++;
      end else if (!bus_idle()) begin
        fail($sformatf("bus not idle %0.2f core periods into a power-up with rst_n low: strobes %b, data pins %010h",
                       $realtime / period_ns, {bus_cs_n, bus_we_n, bus_oe_n}, chip_data));
      end
      if ({bus_cs_n, bus_we_n, bus_oe_n} !== 3'b111) strobes_high = -1.0;
      else if (strobes_high < 0) strobes_high = $realtime;
      if (four_state && chip_data !== 39'bz) data_released = -1.0;
      else if (data_released < 0) data_released = $realtime;
      #(0.5 * period_ns);
    end
    $display("power-up with rst_n low: in the first %0d core cycles %0d of %0d samples had unknown strobes, %0d an unknown address, %0d unknown data pins and %0d an unknown bus_clk",
             POWER_UP_CYCLES, unknown_strobes, samples, unknown_address, unknown_data, unknown_clock);
    $display("power-up with rst_n low: strobes high from %0.3f ns and data pins released from %0.3f ns, core period %0.3f ns",
             strobes_high, data_released, period_ns);
  endtask

  function automatic bit any_x(input logic [38:0] value);
    foreach (value[i]) if (value[i] === 1'bx) return 1;
    return 0;
  endfunction

  task automatic start_program(input real limit_us);
    load_program(program_name);
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: no verdict after %0.0f us", limit_us));
      end
    join_none
    comparing = 1;
    if ($realtime < 1.0) #(1.0 - $realtime);
    rst_n = 0;
    wait_cycles(6);
    wait_ns(period_ns * 0.41);
    rst_n = 1;
    restart_seen = 0;
    restart_watch = 1;
    fork
      begin
        wait_cycles(600);
        if (starts_seen == 0) fail("no fetch within 600 cycles of rst_n release");
      end
    join_none
  endtask

  task automatic finish_program();
    serve_messages();
    if (reference.done != 1) fail("the program ended before the reference model");
    wait_cycles(200);
    check_counters("at the end");
  endtask

  initial begin
    logic probe;
    real limit_us;
    probe = 1'bx;
    four_state = (probe === 1'bx);
    if (!$value$plusargs("test=%s", test)) test = "bist_release";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.547;
    if (!$value$plusargs("group=%d", group)) group = 10'd8;
    if (!$value$plusargs("inject=%s", inject)) inject = "group";
    if (!$value$plusargs("flush=%s", flush)) flush = "trap";
    flush_window = -1;
    for (int window = 0; window < WINDOWS; window++) if (flush == WINDOW_NAME[window]) flush_window = window;
    if (flush_window < 0) fail($sformatf("unknown flush %s", flush));
    if (!(inject inside {"group", "reg", "fill", "checkpoint"})) fail($sformatf("unknown injection %s", inject));
    if (!$value$plusargs("bist_write=%d", bist_write)) bist_write = 2;
    if ($value$plusargs("fall_ns=%f", single_fall_ns)) delay_trials = 1;
    reference = new();
    fork
      forever begin
        #(period_ns / 2.0) clk = ~clk;
        if (clk) begin
          previous_core_edge = core_edge;
          core_edge = $realtime;
          if (bus_rise == previous_core_edge) pin_edge = core_edge;
        end
      end
    join_none

    limit_us = 1000.0;
    case (test)
      "bist_release": program_name = "bist_release";
      "cpu_reset_stores", "pin_reset_stores", "pin_reset_delays", "power_up_reset": program_name = "reset_stores";
      "sleep_uncorrectable", "sleep_corrected": program_name = "sleep_counters";
      "sleep_bus_error": program_name = "sleep_bus_error";
      "throughput_report", "throughput_bodies": program_name = "throughput";
      "flush_inject": begin
        program_name = "flush_inject";
        limit_us = 2000.0;
      end
      "sleep_inject": program_name = "sleep_inject";
      default: fail("unknown test");
    endcase
    spi.lead_ns = 50.0;
    spi.tail_ns = 25.0;

    if (test == "pin_reset_delays")
      $display("clears delayed by %0.2f ns at the strobe sources, %0.2f ns at the other pin sources, %0.2f ns at the sequencer and core side, %0.2f ns at the pin registers",
               `PUFFIN_STROBES_CLEAR_NS, `PUFFIN_SOURCES_CLEAR_NS, `PUFFIN_CONTROL_CLEAR_NS, `PUFFIN_PINS_CLEAR_NS);
    if (test == "power_up_reset") power_up_check();
    start_program(limit_us);
    if (test inside {"cpu_reset_stores", "pin_reset_stores", "pin_reset_delays", "power_up_reset"}) begin
      wait (rst_n);
      phase_watch = 1;
      cycle_watch = test == "pin_reset_delays";
    end
    finish_program();

    case (test)
      "cpu_reset_stores":
        if (cpu_resets_done != CPU_RESET_TRIALS)
          fail($sformatf("%0d of %0d CPU resets made", cpu_resets_done, CPU_RESET_TRIALS));
      "pin_reset_stores":
        if (pin_resets_done != PIN_RESET_TRIALS)
          fail($sformatf("%0d of %0d chip resets made", pin_resets_done, PIN_RESET_TRIALS));
      "pin_reset_delays":
        if (pin_resets_done != delay_trials) fail($sformatf("%0d of %0d chip resets made", pin_resets_done, delay_trials));
      "sleep_uncorrectable", "sleep_corrected":
        if (sleeps_served != SLEEP_LINES + 1) fail($sformatf("the core slept %0d times, expected %0d", sleeps_served, SLEEP_LINES + 1));
      "sleep_bus_error":
        if (sleeps_served != 1) fail($sformatf("the core slept %0d times, expected 1", sleeps_served));
      "sleep_inject":
        if (checks_done != SLEEP_GROUPS + 3 || injections_done != 1)
          fail($sformatf("%0d sleeps checked and %0d injections made, expected %0d and 1", checks_done, injections_done,
                         SLEEP_GROUPS + 3));
      "throughput_report", "throughput_bodies": throughput_figures();
      "flush_inject":
        if (!loop_work_done || injections_done != OFFSET_LAST[flush_window] - OFFSET_FIRST[flush_window] + 1)
          fail($sformatf("%0d injections made in the flush loop", injections_done));
      default: ;
    endcase
    if (test inside {"sleep_uncorrectable", "sleep_corrected"})
      $display("%0d bus reads of a word with one wrong bit, %0d with two, counted once each", bus_reads_single,
               bus_reads_double);
    if (phase_watch) $display("%0d changes of the bus pins, each at its phase", phase_changes);
    if (cycle_watch) $display("%0d pin edges, each with one whole bus cycle", cycles_checked);

    if (writes_checked == 0) fail("no write was checked");
    if (!failed) begin
      $display("%0d writes checked against the reference model over %0d cycles", writes_checked, cycles);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
