`timescale 1ns/1ps

module puffin_hold_tb;

  import puffin_ref_pkg::*;

  // SPI registers
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_BIST_RESULT = 7'h04;
  localparam logic [6:0] REG_RECOVERY_CYCLES = 7'h05;
  localparam logic [6:0] REG_RECOVERY = 7'h08;
  localparam logic [6:0] REG_REGFILE_PARITY = 7'h09;
  localparam logic [6:0] REG_CHECKPOINT_CORRECTED = 7'h0A;
  localparam logic [6:0] REG_ICACHE_PARITY = 7'h0B;
  localparam logic [6:0] REG_DCACHE_PARITY = 7'h0C;
  localparam logic [6:0] REG_BUS_CORRECTED = 7'h0D;
  localparam logic [6:0] REG_BUS_UNCORRECTABLE = 7'h0E;
  localparam logic [6:0] REG_INJECT_GROUP = 7'h10;
  localparam logic [6:0] REG_INJECT_FILL = 7'h11;
  localparam logic [6:0] REG_FETCH_CONTROL = 7'h15;

  localparam int STATUS_ERR = 0;
  localparam int STATUS_BUS_ERROR = 1;
  localparam int STATUS_CPU_IN_RESET = 2;
  localparam int STATUS_SLEEPING = 3;
  localparam int STATUS_BIST_BUSY = 4;
  localparam int STATUS_BIST_DONE = 5;
  localparam int STATUS_BIST_FAIL = 6;

  // bench actions, as numbered in tests/hold/hold.inc
  localparam int ACT_NONE = 0;
  localparam int ACT_INJECT_GROUP = 1;
  localparam int ACT_INJECT_FILL = 4;
  localparam int ACT_SLEEP_WAKE = 8;
  localparam int ACT_BIST = 11;
  localparam int ACT_IRQ_LATER = 18;
  localparam int ACT_CHECK_COUNTERS = 22;
  localparam int ACT_SETUP = 40;
  localparam int ACT_HELD_FILL = 41;
  localparam int ACT_LOOP_RUN = 42;
  localparam int ACT_LOOP_ENDED = 43;
  localparam int ACT_HELD_GROUP = 44;
  localparam int ACT_TAG_UPSET = 45;

  // pipeline registers of the fetch hold: held word, held set, way-read bits
  localparam logic [9:0] HOLD_GROUP = 10'd663;
  localparam logic [9:0] TAG_HOLD_GROUP = 10'd664;
  localparam logic [9:0] WAYS_GROUP = 10'd665;

  // the body of tests/hold/hold_loop.s and the word that takes each pass's length
  localparam logic [19:0] BODY_START = 20'h00800;
  localparam int BODY_WORDS = 72;
  localparam logic [17:0] PASS_CYCLES_WORD = 18'h01C3C;
  localparam int WARM_PASSES = 2;

  // a word with two wrong bits in the second word of an entry of tests/hold/hold_clears.s
  localparam logic [17:0] BAD_WORD = 18'h00401;
  localparam logic [38:0] DOUBLE_DATA = 39'h00_0000_0003;

  // core cycles from the bus read of the first word of a line to the release of the held
  // INJECT_FILL frame, so that the injection lands on the fill of the second word
  localparam int HELD_FILL_DELAY = 0;

  // FETCH_CONTROL takes effect within two cycles of its update; the margin covers the frame's tail
  // and the synchronizer
  localparam int CONTROL_SETTLE = 12;

  localparam int unsigned STEP_LIMIT = 2000000;
  localparam int RECOVERY_LIMIT = 48;

  // Refills of one line back to back. A parity error or a recovery sends a line back to the bus
  // once or twice, while an I-cache that misses on its own refill reads it without end.
  localparam int REFILL_REPEATS = 6;

  // rounds of counter reads over SPI while the core sleeps, and the sleeps of hold_sleep
  localparam int SLEEP_ROUNDS = 2;
  localparam int SLEEPS = 3;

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

  puffin_tb_sram sram (
    .rst_n(rst_n),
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

  puffin_ref_cpu reference;
  ref_store_t expected;

  string test;
  string program_name;
  bit hold_off;
  bit failed;
  real period_ns;
  bit four_state;
  longint unsigned cycles;

  // program and its comparison
  logic [31:0] image [16384];
  bit comparing;
  bit store_pending;
  int unsigned writes_checked;
  bit program_done;
  logic [23:0] done_code;
  logic [7:0] message_command [$];
  logic [23:0] message_argument [$];
  realtime message_time [$];
  int unsigned messages_posted;
  int unsigned messages_taken;
  bit have_previous;
  bit previous_write;
  logic [17:0] previous_word;
  bit expect_idle;
  string idle_reason;
  bit restart_watch;
  bit restart_seen;
  bit watch_armed;
  bit watch_hit;
  logic [17:0] watch_word;
  logic [15:0] refill_line;
  int unsigned refill_repeats;
  logic [9:0] group;

  // expected SPI-visible counts
  int unsigned bus_reads_single;
  int unsigned bus_reads_double;
  int unsigned expected_recoveries;
  int unsigned expected_icache;
  bit hold_off_written;
  int worst_recovery;
  int unsigned recoveries_measured;

  // the loop of hold_loop.s: pass lengths from the program, FETCH_CONTROL writes from the bench
  int unsigned pass_cycles [$];
  realtime control_begin [$];
  realtime control_settled [$];
  bit control_value [$];
  bit loop_running;
  bit loop_work_done;
  int unsigned toggles_done;

  // sleeps in WFI, the SPI reads made during them and the cycles from irq to the next bus write
  int unsigned spi_reads;
  int unsigned sleeps_served;
  int unsigned sleep_reads;
  int unsigned longest_wake;

  // The hold probe, when it is bound in, reaches inside the design and fills these in. hold_mode
  // tells it what FETCH_CONTROL holds: 0 on, 1 off, 2 while a write is on its way.
  bit probe_present;
  int hold_mode;
  int unsigned probe_fetches;
  int unsigned probe_reads;
  int unsigned probe_held;
  int unsigned probe_off_fetches;
  int unsigned probe_fill_writes;
  int unsigned probe_tag_writes;
  int unsigned probe_bist_cycles;
  int unsigned probe_flushes;
  int unsigned probe_held_parity;
  int unsigned probe_clears_checked;
  int unsigned probe_held_after_flush;
  int unsigned probe_tag_reads;
  int unsigned probe_tag_skips;
  int unsigned probe_tag_only;
  int unsigned probe_way0_reads;
  int unsigned probe_way1_reads;
  int unsigned probe_both_reads;
  int unsigned probe_unread_hits;
  int unsigned probe_wrong_way;
  int unsigned probe_retries;
  int unsigned probe_gate_closed;
  int unsigned probe_gate_refill;
  int unsigned probe_sleeps;
  realtime probe_pass_start [$];
  realtime probe_pass_end [$];
  int unsigned probe_pass_fetches [$];
  int unsigned probe_pass_reads [$];
  int unsigned probe_pass_tag_reads [$];
  int unsigned probe_pass_one_way [$];

  // a tag parity error that the probe puts into the set of the fetch of tag_upset_address
  bit tag_upset_armed;
  logic [19:0] tag_upset_address;
  int unsigned tag_upset_done;
  int unsigned tag_upsets_asked;

  // clock and start state

  initial begin
    failed = 0;
    clk = 0;
    // reset starts released and falls at 1 ns, so that the falling edge resets every register
    // from any start state; the SPI host holds spi_cs_n low until then for the frame logic
    rst_n = 1;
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
    watch_armed = 0;
    watch_hit = 0;
    watch_word = '0;
    refill_line = '1;
    refill_repeats = 0;
    bus_reads_single = 0;
    bus_reads_double = 0;
    expected_recoveries = 0;
    expected_icache = 0;
    hold_off_written = 0;
    worst_recovery = 0;
    recoveries_measured = 0;
    loop_running = 0;
    loop_work_done = 0;
    toggles_done = 0;
    spi_reads = 0;
    sleeps_served = 0;
    sleep_reads = 0;
    longest_wake = 0;
    hold_mode = 0;
    tag_upset_armed = 0;
    tag_upset_address = '0;
    tag_upset_done = 0;
    tag_upsets_asked = 0;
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
    if (expect_idle)
      fail($sformatf("bus %s of word %05h while %s", transfer_write ? "write" : "read", transfer_word, idle_reason));
    if (restart_watch && !restart_seen) begin
      restart_seen = 1;
      if (transfer_write || transfer_word != 0)
        fail($sformatf("first transfer after a reset is a %s of word %05h, not the fetch from 0",
                       transfer_write ? "write" : "read", transfer_word));
    end
    if (!transfer_write) begin
      status = secded_decode(transfer_data, transfer_check, fixed);
      if (status == 1) bus_reads_single++;
      if (status == 2) bus_reads_double++;
      if (watch_armed && transfer_word == watch_word) watch_hit = 1;
      count_refill();
    end else begin
      refill_line = '1;
      check_write();
    end
    have_previous = 1;
    previous_write = transfer_write;
    previous_word = transfer_word;
  endfunction

  // the first word of a line read again right after the line
  function automatic void count_refill();
    if (transfer_word[17:2] != refill_line) begin
      refill_line = transfer_word[17:2];
      refill_repeats = 0;
    end else if (transfer_word[1:0] == 2'd0 && previous_word == {refill_line, 2'd3} && !previous_write) begin
      refill_repeats++;
      if (refill_repeats >= REFILL_REPEATS)
        fail($sformatf("line %05h read from the bus %0d times in a row", {refill_line, 4'h0}, refill_repeats + 1));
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
      if (expected.bus_error) check = check ^ 7'b0000011;
      if (expected.rmw && !(have_previous && !previous_write && previous_word == transfer_word))
        fail($sformatf("sub-word store to word %05h is not a read and write with nothing between", transfer_word));
      reference.commit_store(transfer_data, transfer_check);
      store_pending = 0;
    end
    if (transfer_check != check)
      fail($sformatf("write to word %05h has check bits %02h, expected %02h", transfer_word, transfer_check, check));
    writes_checked++;

    if (transfer_word == PASS_CYCLES_WORD) pass_cycles.push_back(transfer_data);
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
        message_time.push_back(transfer_time);
        messages_posted++;
      end
      default: fail($sformatf("unknown mailbox word %08h", data));
    endcase
  endfunction

  // idle bus while the CPU is in reset
  always @(posedge bus_clk) begin
    if (expect_idle && four_state && rst_n) begin
      if (bus_cs_n !== 1'b1 || bus_we_n !== 1'b1 || bus_oe_n !== 1'b1)
        fail($sformatf("strobes not high while %s", idle_reason));
      if (bus_data !== 32'bz || bus_ecc !== 7'bz)
        fail($sformatf("data pins driven while %s", idle_reason));
    end
  end

  // program image

  task automatic load_program(input string name);
    string path;
    path = {"tests/hold/", name, ".hex"};
    for (int i = 0; i < 16384; i++) image[i] = '0;
    $readmemh(path, image);
    if (image[0] == 0) fail($sformatf("no program in %s", path));
    sram.clear();
    for (int i = 0; i < 16384; i++) begin
      if (image[i] != 0) begin
        sram.write_word(i, image[i]);
        reference.write_word(i, image[i]);
      end
    end
    if (test == "hold_clears") begin
      sram.flip(BAD_WORD, DOUBLE_DATA);
      reference.write_raw(BAD_WORD, sram.peek(BAD_WORD));
    end
  endtask

  function automatic void restart_reference();
    reference.reset();
    for (int unsigned i = 0; i < MEM_WORDS; i++) reference.write_raw(i, sram.peek(i));
    store_pending = 0;
    program_done = 0;
    irq = 0;
  endfunction

  // SPI access

  function automatic logic [31:0] defined_bits(input logic [6:0] address);
    return address == REG_FETCH_CONTROL ? 32'h1 : spi_defined_bits(address);
  endfunction

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    spi.read(address, data);
    spi_reads++;
    if ((data & ~defined_bits(address)) != 0)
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

  // FETCH_CONTROL write with its read-back; the old value must come back in the write frame, and
  // every second write sets the reserved bits, which must read 0
  task automatic write_fetch_control(input bit value);
    logic [31:0] earlier;
    control_begin.push_back($realtime);
    hold_mode = 2;
    spi.exchange(REG_FETCH_CONTROL, {control_begin.size() % 2 == 0 ? 31'h7FFF_FFFF : 31'h0, value}, earlier);
    if (earlier !== {31'b0, hold_off_written})
      fail($sformatf("FETCH_CONTROL returned %08h in its write frame, expected %08h", earlier, {31'b0, hold_off_written}));
    wait_cycles(CONTROL_SETTLE);
    control_settled.push_back($realtime);
    control_value.push_back(value);
    hold_off_written = value;
    hold_mode = value;
    spi_expect(REG_FETCH_CONTROL, {31'b0, value}, "FETCH_CONTROL after its write");
  endtask

  task automatic clear_err();
    spi_write(REG_STATUS, 32'h1);
    wait_cycles(8);
    if (err !== 1'b0) fail("err pin still high after writing 1 to STATUS.ERR");
  endtask

  task automatic wait_err(input string what);
    for (int i = 0; i < 400; i++) begin
      if (err === 1'b1) return;
      @(posedge clk);
    end
    fail($sformatf("err pin did not rise after %s", what));
  endtask

  // The limit holds with all accesses hitting. A recovery inside a refill waits for the line
  // again, so it is not held to the limit, and its length is cleared to keep it out of the longest.
  task automatic note_recovery(input string what, input bit hitting);
    logic [31:0] data;
    wait_cycles(120);
    spi_read(REG_RECOVERY_CYCLES, data);
    if (data[7:0] == 0) fail($sformatf("RECOVERY_CYCLES reads %08h after %s", data, what));
    if (data[23:16] < data[7:0]) fail($sformatf("RECOVERY_CYCLES longest below last (%08h)", data));
    $display("recovery after %s: %0d cycles (longest %0d)", what, data[7:0], data[23:16]);
    if (!hitting) begin
      spi_write(REG_RECOVERY_CYCLES, 32'h0);
      return;
    end
    if (int'(data[23:16]) > worst_recovery) worst_recovery = int'(data[23:16]);
    recoveries_measured++;
    if (int'(data[7:0]) > RECOVERY_LIMIT || int'(data[23:16]) > RECOVERY_LIMIT)
      fail($sformatf("RECOVERY_CYCLES reads %08h after %s, over the limit of %0d", data, what, RECOVERY_LIMIT));
  endtask

  task automatic inject_group(input logic [9:0] number, input string what);
    logic [31:0] earlier;
    spi_read(REG_RECOVERY, earlier);
    spi_write(REG_INJECT_GROUP, {22'b0, number});
    recovered(earlier, what, 1'b1);
  endtask

  task automatic recovered(input logic [31:0] earlier, input string what, input bit hitting);
    logic [31:0] after;
    logic [31:0] status;
    wait_err(what);
    spi_read(REG_STATUS, status);
    if (!status[STATUS_ERR]) fail($sformatf("STATUS.ERR clear with the err pin high after %s", what));
    expected_recoveries++;
    note_recovery(what, hitting);
    spi_read(REG_RECOVERY, after);
    if (after != earlier + 1) fail($sformatf("RECOVERY went from %0d to %0d over %s", earlier, after, what));
    clear_err();
  endtask

  task automatic check_counters(input string when);
    logic [31:0] data;
    spi_expect(REG_RECOVERY, expected_recoveries, {"RECOVERY ", when});
    spi_expect(REG_REGFILE_PARITY, 32'h0, {"REGFILE_PARITY ", when});
    spi_expect(REG_CHECKPOINT_CORRECTED, 32'h0, {"CHECKPOINT_CORRECTED ", when});
    spi_expect(REG_ICACHE_PARITY, expected_icache + tag_upset_done, {"ICACHE_PARITY ", when});
    spi_expect(REG_DCACHE_PARITY, 32'h0, {"DCACHE_PARITY ", when});
    spi_expect(REG_BUS_CORRECTED, counter_after(0, bus_reads_single), {"BUS_CORRECTED ", when});
    spi_expect(REG_BUS_UNCORRECTABLE, counter_after(0, bus_reads_double), {"BUS_UNCORRECTABLE ", when});
    spi_expect(REG_FETCH_CONTROL, {31'b0, hold_off_written}, {"FETCH_CONTROL ", when});
    spi_read(REG_STATUS, data);
    if (data[STATUS_ERR] !== err) fail($sformatf("STATUS.ERR %0d but err pin %0d", data[STATUS_ERR], err));
    if (data[STATUS_ERR]) fail($sformatf("STATUS.ERR set %s with every error cleared", when));
  endtask

  // an injection frame whose last bit is held until the bus reads a word; irq tells the program
  // to go on to that read
  task automatic hold_injection(input logic [6:0] address, input logic [31:0] data, input logic [17:0] word);
    logic [31:0] ignored;
    spi.acquire();
    spi.hold_last_bit = 1;
    spi.release_last_bit = 0;
    watch_word = word;
    watch_hit = 0;
    fork
      spi.shift(1'b1, address, data, 48, ignored);
    join_none
    wait (spi.at_last_bit);
    watch_armed = 1;
    wait_ns(1.3);
    irq = 1;
    for (int i = 0; i < 4000 && !watch_hit; i++) @(posedge clk);
    if (!watch_hit) fail($sformatf("no bus read of word %05h within 4000 cycles", word));
    watch_armed = 0;
  endtask

  task automatic release_injection();
    spi.release_last_bit = 1;
    wait (!spi.at_last_bit);
    wait (spi.spi_cs_n);
    spi.hold_last_bit = 0;
    spi.release_last_bit = 0;
    spi.release_port();
  endtask

  // INJECT_FILL released as the bus reads a word of the line, so that it lands on the next one
  task automatic held_fill(input logic [17:0] word);
    hold_injection(REG_INJECT_FILL, 32'h1, word);
    repeat (HELD_FILL_DELAY) @(posedge clk);
    release_injection();
    expected_icache++;
  endtask

  // INJECT_GROUP released as the bus reads a word of a refill, so that the recovery falls inside it
  task automatic held_group(input logic [9:0] number, input logic [17:0] word);
    logic [31:0] earlier;
    spi_read(REG_RECOVERY, earlier);
    hold_injection(REG_INJECT_GROUP, {22'b0, number}, word);
    release_injection();
    recovered(earlier, $sformatf("INJECT_GROUP %0d released at the bus read of word %05h", number, word), 1'b0);
  endtask

  // without the probe no tag is upset, and the run goes on without the parity error
  task automatic tag_upset(input logic [19:0] address);
    if (!probe_present) begin
      $display("no hold probe: no tag parity error put in at the fetch of %05h", address);
      return;
    end
    if (tag_upset_armed) fail($sformatf("tag upset at %05h asked for before the last one was done", address));
    tag_upset_address = address;
    tag_upset_armed = 1;
    tag_upsets_asked++;
  endtask

  // BIST with the CPU held in reset around it
  task automatic bist();
    logic [31:0] data;
    realtime started;
    bit busy_seen;

    spi_write(REG_CONTROL, 32'h1);
    status_wait(STATUS_CPU_IN_RESET, 1'b1, 4, "CPU reset for BIST");
    expect_idle = 1;
    idle_reason = "the CPU is held in reset";
    restart_reference();

    spi_write(REG_CONTROL, 32'h3);
    started = $realtime;
    busy_seen = 0;
    for (int i = 0; i < 60; i++) begin
      spi_read(REG_STATUS, data);
      if (data[STATUS_BIST_BUSY]) busy_seen = 1;
      if (data[STATUS_BIST_DONE]) break;
    end
    if (!data[STATUS_BIST_DONE]) fail("BIST_DONE never set");
    if (!busy_seen) fail("BIST_BUSY never seen while BIST ran");
    if (data[STATUS_BIST_FAIL]) fail("BIST_FAIL set");
    spi_expect(REG_BIST_RESULT, 32'h0, "BIST_RESULT fail bits");
    spi_expect(REG_FETCH_CONTROL, {31'b0, hold_off_written}, "FETCH_CONTROL through BIST and the CPU reset");
    $display("BIST done in about %0.0f cycles", ($realtime - started) / period_ns);

    restart_seen = 0;
    restart_watch = 1;
    spi_write(REG_CONTROL, 32'h0);
    expect_idle = 0;
    wait_cycles(600);
    if (!restart_seen) fail("no fetch within 600 cycles of the CPU reset release");
    restart_watch = 0;
  endtask

  // The core must fall asleep after its WFI and stay asleep, with the bus idle, while the host reads
  // the counters. irq then wakes it.
  task automatic sleep_wake();
    logic [31:0] data;
    int unsigned reads;
    int unsigned writes;
    longint unsigned raised;
    status_wait(STATUS_SLEEPING, 1'b1, 40, "the core never went to sleep after WFI");
    expect_idle = 1;
    idle_reason = "the core sleeps";
    reads = spi_reads;
    for (int i = 0; i < SLEEP_ROUNDS; i++) begin
      check_counters("while the core sleeps");
      spi_read(REG_STATUS, data);
      if (!data[STATUS_SLEEPING]) fail("STATUS.SLEEPING fell with irq low");
    end
    sleep_reads += spi_reads - reads;

    wait_ns(0.9);
    expect_idle = 0;
    writes = writes_checked;
    raised = cycles;
    irq = 1;
    for (int i = 0; i < 2000 && writes_checked == writes; i++) @(posedge clk);
    if (writes_checked == writes) fail("no bus write within 2000 cycles of the wake-up interrupt");
    sleeps_served++;
    if (cycles - raised > longest_wake) longest_wake = cycles - raised;
    $display("sleep %0d: %0d SPI reads while the core slept, first bus write %0d cycles after irq rose", sleeps_served,
             spi_reads - reads, cycles - raised);
  endtask

  // the loop of hold_loop.s runs while the bench turns the hold off and on, or injects errors

  localparam int TOGGLES = 7;
  localparam bit TOGGLE_VALUE [TOGGLES] = '{1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0};

  task automatic loop_run();
    loop_running = 1;
    case (test)
      "hold_control": begin
        for (int i = 0; i < TOGGLES; i++) begin
          wait_cycles(150 + (97 * i) % 400);
          write_fetch_control(TOGGLE_VALUE[i]);
          toggles_done++;
        end
      end
      "hold_group": begin
        for (int i = 0; i < 4; i++) begin
          wait_cycles(60 + (131 * i) % 300);
          if (i == 3) write_fetch_control(1'b1);
          inject_group(group, $sformatf("INJECT_GROUP %0d, %0d of 4, hold %s", group, i + 1, setting(hold_off_written)));
        end
        write_fetch_control(1'b0);
      end
      default: fail("the loop program runs only under hold_control and hold_group");
    endcase
    loop_work_done = 1;
  endtask

  // bench actions

  task automatic serve_messages();
    logic [7:0] command;
    logic [23:0] argument;
    realtime posted;
    while (!program_done || messages_posted != messages_taken) begin
      wait (program_done || messages_posted != messages_taken);
      if (messages_posted != messages_taken) begin
        command = message_command.pop_front();
        argument = message_argument.pop_front();
        posted = message_time.pop_front();
        messages_taken++;
        if ($test$plusargs("trace")) $display("%0.1f ns: %s action %0d, argument %06h", $realtime,
                                              command == CMD_REQUEST ? "request" : "note", argument[5:0], argument);
        act(argument);
        if (command == CMD_REQUEST &&
            !(argument[5:0] inside {ACT_BIST, ACT_IRQ_LATER, ACT_HELD_FILL, ACT_HELD_GROUP, ACT_SLEEP_WAKE})) begin
          wait_ns(1.3);
          irq = 1;
        end
      end
    end
    if (done_code != 0) fail($sformatf("program self-check %0d failed", done_code));
  endtask

  // The delay field of ACT_HELD_FILL and ACT_HELD_GROUP gives the word of the line whose bus read
  // releases the injection.
  task automatic act(input logic [23:0] argument);
    int unsigned action;
    logic [13:0] parameter_value;
    logic [1:0] delay;
    action = argument[5:0];
    delay = argument[7:6];
    parameter_value = argument[21:8];
    case (action)
      ACT_NONE: ;
      ACT_INJECT_GROUP: inject_group(parameter_value[9:0], $sformatf("INJECT_GROUP %0d", parameter_value[9:0]));
      ACT_INJECT_FILL: begin
        spi_write(REG_INJECT_FILL, {30'b0, parameter_value[1:0]});
        if (parameter_value[0]) expected_icache++;
      end
      ACT_BIST: bist();
      ACT_SLEEP_WAKE: sleep_wake();
      ACT_IRQ_LATER: begin
        wait_cycles(20 + 40 * parameter_value);
        wait_ns(0.7);
        irq = 1;
      end
      ACT_CHECK_COUNTERS: check_counters("at the program's request");
      ACT_SETUP: if (hold_off) write_fetch_control(1'b1);
                 else spi_expect(REG_FETCH_CONTROL, 32'h0, "FETCH_CONTROL after rst_n");
      ACT_HELD_FILL: held_fill({2'b00, parameter_value, delay});
      ACT_HELD_GROUP: held_group(TAG_HOLD_GROUP, {2'b00, parameter_value, delay});
      ACT_TAG_UPSET: tag_upset({4'b0, parameter_value, 2'b00});
      ACT_LOOP_RUN: loop_run();
      ACT_LOOP_ENDED: begin
        loop_running = 0;
        if (!loop_work_done) fail("the loop ended before the bench had done its work in it");
      end
      default: fail($sformatf("program asked for unknown action %0d", action));
    endcase
  endtask

  // runs

  task automatic start_program(input real limit_us);
    load_program(program_name);
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: no verdict after %0.0f us", limit_us));
      end
    join_none
    comparing = 1;

    // The chip reset takes effect at the fifth core edge after the fall, and until then the arrays'
    // strobes keep their unknown start values, so the premise checks bound into the arrays start
    // once it holds.
    $assertoff(0, dut);
    if ($realtime < 1.0) #(1.0 - $realtime);
    rst_n = 0;
    wait_cycles(6);
    $asserton(0, dut);
    wait_ns(period_ns * 0.41);
    rst_n = 1;
    restart_seen = 0;
    restart_watch = 1;
    fork
      begin
        wait_cycles(600);
        if (!restart_seen) fail("no fetch within 600 cycles of rst_n release");
        restart_watch = 0;
      end
    join_none
  endtask

  task automatic finish_program();
    serve_messages();
    if (reference.done != 1) fail("the program ended before the reference model");
    wait_cycles(200);
    check_counters("at the end");
  endtask

  // hold_control: equal pass lengths whatever the hold, and with the probe, the array enables of
  // each pass that FETCH_CONTROL did not change under
  task automatic control_checks();
    int unsigned judged_on;
    int unsigned judged_off;
    int mode;
    string key;
    int unsigned tally [string];
    if (toggles_done != TOGGLES) fail($sformatf("%0d of %0d FETCH_CONTROL writes done", toggles_done, TOGGLES));
    if (pass_cycles.size() < WARM_PASSES + 20) fail($sformatf("only %0d passes of the loop stored", pass_cycles.size()));
    for (int i = WARM_PASSES + 1; i < pass_cycles.size(); i++) begin
      if (pass_cycles[i] != pass_cycles[WARM_PASSES])
        fail($sformatf("pass %0d of the loop took %0d cycles, pass %0d took %0d", i, pass_cycles[i], WARM_PASSES,
                       pass_cycles[WARM_PASSES]));
    end
    $display("%0d passes of the loop after the first %0d took %0d cycles each, through %0d FETCH_CONTROL writes",
             pass_cycles.size() - WARM_PASSES, WARM_PASSES, pass_cycles[WARM_PASSES], toggles_done);

    if (!probe_present) begin
      $display("no hold probe: the array enables of the passes are not counted");
      return;
    end
    judged_on = 0;
    judged_off = 0;
    for (int i = WARM_PASSES; i < probe_pass_start.size(); i++) begin
      mode = pass_mode(probe_pass_start[i], probe_pass_end[i]);
      key = $sformatf("%0d fetches of the body, %0d read the data arrays, %0d of them one way alone, %0d read the tags, hold %s",
                      probe_pass_fetches[i], probe_pass_reads[i], probe_pass_one_way[i], probe_pass_tag_reads[i],
                      mode == 2 ? "changing" : setting(mode == 1));
      if (tally.exists(key)) tally[key]++;
      else tally[key] = 1;
      if (mode == 1) begin
        judged_off++;
        if (probe_pass_reads[i] != probe_pass_fetches[i] || probe_pass_tag_reads[i] != probe_pass_fetches[i] ||
            probe_pass_one_way[i] != 0)
          fail($sformatf("pass %0d with HOLD_OFF=1: of %0d fetches of the body %0d read the data arrays, %0d one way alone, %0d the tags",
                         i, probe_pass_fetches[i], probe_pass_reads[i], probe_pass_one_way[i], probe_pass_tag_reads[i]));
      end else if (mode == 0) begin
        judged_on++;
        if (probe_pass_fetches[i] < BODY_WORDS || !near(2 * probe_pass_reads[i], probe_pass_fetches[i], 2) ||
            !near(4 * probe_pass_one_way[i], probe_pass_fetches[i], 4) ||
            !near(4 * probe_pass_tag_reads[i], probe_pass_fetches[i], 4))
          fail($sformatf("pass %0d with HOLD_OFF=0: of %0d fetches of the body %0d read the data arrays, %0d one way alone, %0d the tags",
                         i, probe_pass_fetches[i], probe_pass_reads[i], probe_pass_one_way[i], probe_pass_tag_reads[i]));
      end
    end
    $display("array reads in the body: %0d passes judged with the hold on, %0d with it off", judged_on, judged_off);
    foreach (tally[key]) $display("  %0d passes: %s", tally[key], key);
    if (judged_on < 3 || judged_off < 3)
      fail($sformatf("only %0d passes with the hold on and %0d with it off lay between FETCH_CONTROL writes",
                     judged_on, judged_off));
  endtask

  function automatic bit near(input int unsigned value, input int unsigned target, input int unsigned margin);
    return value + margin >= target && value <= target + margin;
  endfunction

  function automatic string setting(input bit off);
    if (off) return "off";
    return "on";
  endfunction

  // the setting over a pass, or 2 where a write was on its way during it
  function automatic int pass_mode(input realtime start, input realtime finish);
    int mode;
    mode = hold_off ? 1 : 0;
    foreach (control_begin[i]) begin
      if (control_begin[i] < finish && control_settled[i] > start) return 2;
      if (control_settled[i] <= start) mode = control_value[i];
    end
    return mode;
  endfunction

  task automatic group_checks();
    logic [31:0] data;
    if (recoveries_measured != 4) fail($sformatf("%0d recoveries measured, expected 4", recoveries_measured));
    spi_read(REG_RECOVERY_CYCLES, data);
    $display("recoveries from INJECT_GROUP %0d: longest %0d cycles, limit %0d", group, data[23:16], RECOVERY_LIMIT);
    if (int'(data[23:16]) != worst_recovery || int'(data[23:16]) > RECOVERY_LIMIT)
      fail($sformatf("RECOVERY_CYCLES reads %08h at the end, the longest recovery measured was %0d cycles", data,
                     worst_recovery));
    if (probe_present) begin
      $display("hold probe: %0d flushes, %0d held fetches after the last", probe_flushes, probe_held_after_flush);
      if (probe_flushes != 4) fail($sformatf("the probe saw %0d flushes, expected 4", probe_flushes));
      if (probe_held_after_flush == 0) fail("no fetch was held after the last recovery");
    end
  endtask

  task automatic sleep_checks();
    if (sleeps_served != SLEEPS) fail($sformatf("the core slept %0d times, expected %0d", sleeps_served, SLEEPS));
    $display("%0d sleeps, %0d SPI reads while the core slept, the longest wake-up %0d cycles from irq to a bus write",
             sleeps_served, sleep_reads, longest_wake);
    if (!probe_present) return;
    if (probe_gate_refill == 0) fail("no I-cache refill was busy while the core slept");
  endtask

  task automatic probe_summary();
    if (!probe_present) begin
      $display("no hold probe: held fetches, the clearing events and the fetch clock gate are not watched");
      return;
    end
    $display("hold probe: %0d fetches, %0d read the data arrays (%0d both ways, %0d way 0 alone, %0d way 1 alone), %0d held; %0d tag reads, %0d skipped tag reads, %0d tag reads alone; %0d hits in a way that was not read, %0d retries",
             probe_fetches, probe_reads, probe_both_reads, probe_way0_reads, probe_way1_reads, probe_held,
             probe_tag_reads, probe_tag_skips, probe_tag_only, probe_unread_hits, probe_retries);
    $display("hold probe: %0d fill writes, %0d tag-only writes, %0d BIST cycles, %0d flushes, %0d held words with a parity error, %0d clears followed",
             probe_fill_writes, probe_tag_writes, probe_bist_cycles, probe_flushes, probe_held_parity, probe_clears_checked);
    if (hold_off && probe_off_fetches < probe_fetches / 2)
      fail($sformatf("only %0d of %0d fetches came with HOLD_OFF set", probe_off_fetches, probe_fetches));
    if (!hold_off && probe_held == 0) fail("no fetch was held with the hold on");
    $display("hold probe: fetch clock gate closed in %0d cycles over %0d sleeps, open in %0d cycles of sleep with an I-cache refill busy",
             probe_gate_closed, probe_sleeps, probe_gate_refill);
    if (probe_sleeps != sleeps_served)
      fail($sformatf("the probe saw %0d sleeps, the bench served %0d", probe_sleeps, sleeps_served));
    if (sleeps_served > 0 && probe_gate_closed == 0)
      fail($sformatf("the core slept %0d times, but the fetch clock gate never closed", sleeps_served));
    if (probe_wrong_way != 0) fail($sformatf("%0d fetches read one way alone, which did not hit there", probe_wrong_way));
    if (tag_upset_armed) fail($sformatf("no fetch of %05h came to take the tag upset", tag_upset_address));
    if (tag_upset_done != tag_upsets_asked)
      fail($sformatf("%0d tag upsets done, %0d asked for", tag_upset_done, tag_upsets_asked));
    if (test == "hold_ways" && !hold_off && (probe_way0_reads == 0 || probe_way1_reads == 0))
      fail($sformatf("%0d fetches read way 0 alone and %0d way 1 alone, expected both", probe_way0_reads, probe_way1_reads));
    if (test == "hold_tags") begin
      if (probe_fill_writes == 0) fail("no refill wrote the I-cache arrays");
      if (probe_bist_cycles == 0) fail("BIST never drove the I-cache arrays");
      if (probe_flushes != expected_recoveries)
        fail($sformatf("the probe saw %0d flushes, expected %0d", probe_flushes, expected_recoveries));
      if (tag_upsets_asked != 2) fail($sformatf("%0d tag upsets asked for, expected 2", tag_upsets_asked));
    end
    if (test == "hold_clears") begin
      if (probe_fill_writes == 0) fail("no refill wrote the I-cache arrays");
      if (probe_tag_writes == 0) fail("no invalidation or tag clear wrote the tag array alone");
      if (probe_bist_cycles == 0) fail("BIST never drove the I-cache arrays");
      if (probe_flushes != 2) fail($sformatf("the probe saw %0d flushes, expected 2", probe_flushes));
      if (probe_held_parity < 2)
        fail($sformatf("%0d held fetches met a parity error, expected the injected one and the two wrong bits", probe_held_parity));
    end
  endtask

  initial begin
    logic probe;
    probe = 1'bx;
    four_state = (probe === 1'bx);
    if (!$value$plusargs("test=%s", test)) test = "hold_pairs";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.547;
    if (!$value$plusargs("hold_off=%d", hold_off)) hold_off = 0;
    if (!$value$plusargs("group=%d", group)) group = HOLD_GROUP;
    reference = new();
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    case (test)
      "hold_pairs", "hold_stalls", "hold_clears", "hold_ways", "hold_tags", "hold_sleep": program_name = test;
      "hold_control", "hold_group": program_name = "hold_loop";
      default: fail("unknown test");
    endcase
    if (hold_off && test inside {"hold_control", "hold_group"}) fail("the run turns the hold off and on itself");
    if (!(group inside {HOLD_GROUP, TAG_HOLD_GROUP, WAYS_GROUP})) fail($sformatf("group %0d is no register of the fetch hold", group));
    spi.lead_ns = 50.0;
    spi.tail_ns = 25.0;

    start_program(1500.0);
    finish_program();

    case (test)
      "hold_control": control_checks();
      "hold_group": group_checks();
      "hold_sleep": sleep_checks();
      default: ;
    endcase
    probe_summary();

    if (writes_checked == 0) fail("no write was checked");
    if (!failed) begin
      $display("%0d writes checked against the reference model over %0d cycles, hold %s", writes_checked, cycles,
               setting(hold_off));
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
