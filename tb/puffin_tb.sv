`timescale 1ns/1ps

module puffin_tb;

  import puffin_ref_pkg::*;

  // SPI registers
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_BUS_ERROR_ADDR = 7'h03;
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
  localparam logic [6:0] REG_INJECT_REG = 7'h12;
  localparam logic [6:0] REG_INJECT_CHECKPOINT = 7'h13;

  localparam logic [7:0] RESPONSE_BYTE = 8'hA5;

  localparam int STATUS_ERR = 0;
  localparam int STATUS_BUS_ERROR = 1;
  localparam int STATUS_CPU_IN_RESET = 2;
  localparam int STATUS_SLEEPING = 3;
  localparam int STATUS_BIST_BUSY = 4;
  localparam int STATUS_BIST_DONE = 5;
  localparam int STATUS_BIST_FAIL = 6;

  // bench actions asked for through the mailbox, as numbered in tests/cases/puffin.inc
  localparam int ACT_NONE = 0;
  localparam int ACT_INJECT_GROUP = 1;
  localparam int ACT_INJECT_REG = 2;
  localparam int ACT_INJECT_CHECKPOINT = 3;
  localparam int ACT_INJECT_FILL = 4;
  localparam int ACT_TIMED_GROUPS = 5;
  localparam int ACT_DOUBLE_GROUP = 6;
  localparam int ACT_TIMED_REGS = 7;
  localparam int ACT_SLEEP_WAKE = 8;
  localparam int ACT_CLEAR_BUS_ERROR = 9;
  localparam int ACT_CHECK_BUS_ERROR = 10;
  localparam int ACT_BIST = 11;
  localparam int ACT_CPU_RESET = 12;
  localparam int ACT_CHIP_RESET = 13;
  localparam int ACT_CUT_FRAMES = 14;
  localparam int ACT_HELD_GROUP = 15;
  localparam int ACT_WORKLOAD_START = 16;
  localparam int ACT_WORKLOAD_END = 17;
  localparam int ACT_IRQ_LATER = 18;
  localparam int ACT_QUEUED_GROUP = 19;
  localparam int ACT_SPI_MAP = 20;
  localparam int ACT_SATURATION = 21;
  localparam int ACT_CHECK_COUNTERS = 22;
  localparam int ACT_CHECK_REFILLS = 23;
  localparam int ACT_BUFFERED_STORE = 24;
  localparam int ACT_FLUSH_BURST = 25;
  localparam int ACT_CARRIED_GROUP = 26;
  localparam int ACT_REFILL_UPSET = 27;
  localparam int ACT_CONTROL_UPSET = 28;
  localparam int ACT_PIPELINE_UPSET = 29;
  localparam int ACT_WRITE_CYCLE_REG = 30;

  // pipeline register numbers for INJECT_GROUP
  localparam int GROUPS = 35;
  localparam logic [9:0] GROUP_LIST [GROUPS] = '{
    10'd0, 10'd1, 10'd2, 10'd3, 10'd4, 10'd5, 10'd6, 10'd7, 10'd8, 10'd9, 10'd10, 10'd11, 10'd12, 10'd13,
    10'd14, 10'd15, 10'd16, 10'd17, 10'd600, 10'd601, 10'd602, 10'd603, 10'd640, 10'd641, 10'd642,
    10'd643, 10'd644, 10'd645, 10'd656, 10'd657, 10'd658, 10'd659, 10'd660, 10'd661, 10'd662};

  // registers that carry their parity from the stage before, and the predicted ones they take it from
  localparam int CARRIED = 12;
  localparam logic [9:0] CARRIED_LIST [CARRIED] = '{
    10'd1, 10'd3, 10'd6, 10'd7, 10'd13, 10'd14, 10'd16, 10'd17, 10'd643, 10'd644, 10'd656, 10'd657};

  // lines of the recovery_timing program, as word addresses
  localparam logic [17:0] STORE_WORD = 18'h02000;
  localparam logic [17:0] STORE_SYNC_WORD = 18'h03100;
  localparam logic [17:0] BURST_SYNC_WORD = 18'h03200;
  localparam logic [17:0] BURST_LINE_WORD = 18'h02800;
  localparam logic [17:0] FETCH_SYNC_WORD = 18'h03300;
  localparam logic [17:0] FETCH_LINE_WORD = 18'h01000;
  localparam logic [17:0] WRITE_SYNC_WORD = 18'h03400;

  // release of the held injection after the step's sync read, in core cycles
  localparam int STORE_FIRST = 10;
  localparam int STORE_STRIDE = 6;
  localparam int BURST_FIRST = 4;
  localparam int FETCH_FIRST = 0;
  localparam int WRITE_FIRST = 15;
  localparam int WRITE_STEPS = 9;
  localparam logic [31:0] WRITE_REGISTERS = 32'hF3FF_F53C;

  // A flush after the store's write to memory finds the store retired, and the 40 loads behind it
  // keep it in the write buffer for at least 30 cycles after that write.
  localparam int STORE_WINDOW = 24;

  // result words that the programs store for the bench
  localparam logic [17:0] RESULT_BASE = 18'h01C00;
  localparam int RESULT_WORDS = 64;
  localparam logic [17:0] MARKER_WORD = 18'h01C3F;

  localparam int unsigned STEP_LIMIT = 2000000;
  localparam int RECOVERY_LIMIT = 48;
  localparam int IPC_REQUIRED = 1000;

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
  bit failed;
  real period_ns;
  bit four_state;
  longint unsigned cycles;
  int unsigned bus_clock_edges;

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
  logic [31:0] results [RESULT_WORDS];
  logic [RESULT_WORDS-1:0] result_written;
  realtime result_time [RESULT_WORDS];

  // bus history
  bit have_previous;
  bit previous_write;
  logic [17:0] previous_word;
  realtime last_write_time;
  logic [17:0] last_write_word;
  logic [31:0] last_write_data;
  bit expect_idle;
  string idle_reason;
  int unsigned bus_reads_single;
  int unsigned bus_reads_double;
  int unsigned reads_of_word [int unsigned];
  bit watch_armed;
  bit watch_hit;
  logic [17:0] watch_word;
  bit restart_watch;
  bit restart_seen;

  // expected SPI-visible counts
  int unsigned expected_recoveries;
  int unsigned expected_optional_recoveries;
  int unsigned expected_regfile;
  int unsigned expected_checkpoint;
  int unsigned expected_icache;
  int unsigned expected_dcache;
  bit bus_error_seen;
  int worst_recovery;
  int recovery_reads;
  realtime workload_start;
  realtime workload_end;
  int unsigned sleep_cycles;
  realtime marker_time;

  // flushes that met a refill burst or a buffered store, as seen on the pins
  realtime bus_edge;
  bit err_seen;
  bit burst_watch;
  bit burst_fetch;
  logic [17:0] burst_word;
  realtime burst_start;
  realtime last_flush;
  int unsigned burst_flushes;
  int unsigned fetch_flushes;
  bit store_watch;
  realtime store_written;
  int unsigned store_flushes;
  logic [WRITE_STEPS-1:0] write_caught;
  int unsigned write_steps_done;
  int write_cycle_step;
  logic [31:0] registers_caught;
  logic [31:0] registers_missed;
  logic [31:0] registers_held;

  // filled in by the upset probe of the upset bench, which reaches inside the design
  bit probe_present;
  int unsigned probe_burst_flushes;
  int unsigned probe_fetch_flushes;
  int unsigned probe_store_flushes;
  string upset_field;
  bit upset_request;
  bit upset_icache;
  logic [15:0] upset_line;
  logic [4:0] upset_rd;
  bit upset_done;

  // clock, pins and watchdog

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
    bus_clock_edges = 0;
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
    last_write_time = 0;
    last_write_word = '0;
    last_write_data = '0;
    expect_idle = 0;
    idle_reason = "";
    bus_reads_single = 0;
    bus_reads_double = 0;
    watch_armed = 0;
    watch_hit = 0;
    watch_word = '0;
    restart_watch = 0;
    restart_seen = 0;
    expected_recoveries = 0;
    expected_optional_recoveries = 0;
    expected_regfile = 0;
    expected_checkpoint = 0;
    expected_icache = 0;
    expected_dcache = 0;
    bus_error_seen = 0;
    worst_recovery = 0;
    recovery_reads = 0;
    workload_start = 0;
    workload_end = 0;
    sleep_cycles = 0;
    marker_time = 0;
    bus_edge = 0;
    err_seen = 0;
    burst_watch = 0;
    burst_fetch = 0;
    burst_word = '0;
    burst_start = 0;
    last_flush = 0;
    burst_flushes = 0;
    fetch_flushes = 0;
    store_watch = 0;
    store_written = 0;
    store_flushes = 0;
    write_caught = '0;
    write_steps_done = 0;
    write_cycle_step = -1;
    registers_caught = '0;
    registers_missed = '0;
    registers_held = '0;
    probe_present = 0;
    probe_burst_flushes = 0;
    probe_fetch_flushes = 0;
    probe_store_flushes = 0;
    upset_request = 0;
    upset_icache = 0;
    upset_line = '0;
    upset_rd = '0;
    upset_done = 0;
    result_written = '0;
    for (int i = 0; i < RESULT_WORDS; i++) begin
      results[i] = '0;
      result_time[i] = 0;
    end
  end

  always @(posedge clk) cycles++;
  always @(posedge bus_clk) bus_clock_edges++;

  function automatic void fail(input string text);
    failed = 1;
    $display("BENCH FAIL %s: %s (at %0.1f ns, cycle %0d, %0d writes checked, reference pc %08h)",
             test, text, $realtime, cycles, writes_checked, reference == null ? 32'h0 : reference.pc);
    $finish;
  endfunction

  task automatic wait_cycles(input int unsigned count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ns(input real ns);
    #(ns);
  endtask

  // bus traffic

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
      if (burst_watch && burst_start == 0 && transfer_word == burst_word) burst_start = transfer_time - 3 * period_ns;
      if (reads_of_word.exists(transfer_word)) reads_of_word[transfer_word]++;
      else reads_of_word[transfer_word] = 1;
    end else begin
      check_write();
    end
    have_previous = 1;
    previous_write = transfer_write;
    previous_word = transfer_word;
  endfunction

  function automatic void check_write();
    logic [6:0] check;
    ref_event_e outcome;
    int index;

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
      if (expected.bus_error) bus_error_seen = 1;
      reference.commit_store(transfer_data, transfer_check);
      store_pending = 0;
    end
    if (transfer_check != check)
      fail($sformatf("write to word %05h has check bits %02h, expected %02h", transfer_word, transfer_check, check));
    writes_checked++;
    last_write_time = transfer_time;
    last_write_word = transfer_word;
    last_write_data = transfer_data;

    index = int'(transfer_word) - int'(RESULT_BASE);
    if (index >= 0 && index < RESULT_WORDS) begin
      results[index] = transfer_data;
      result_time[index] = transfer_time;
      result_written[index] = 1;
    end

    if (transfer_word == MAILBOX_WORD) take_message(transfer_data);
    if (store_watch && store_written == 0 && transfer_word == STORE_WORD) store_written = transfer_time;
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

  // idle bus while the CPU is in reset or asleep
  always @(posedge bus_clk) begin
    if (expect_idle && four_state && rst_n) begin
      if (bus_cs_n !== 1'b1 || bus_we_n !== 1'b1 || bus_oe_n !== 1'b1)
        fail($sformatf("strobes not high while %s", idle_reason));
      if (bus_data !== 32'bz || bus_ecc !== 7'bz)
        fail($sformatf("data pins driven while %s", idle_reason));
    end
  end

  // err rises at the core edge that ends the cycle in which the commit hold flag is set, which is
  // the edge of the flush
  always @(posedge bus_clk) bus_edge = $realtime;

  always @(negedge clk) begin
    if (err === 1'b1 && !err_seen) flush_seen($realtime - period_ns / 2.0);
    err_seen = (err === 1'b1);
  end

  function automatic void flush_seen(input realtime flush_edge);
    last_flush = flush_edge;
    // the bus unit took the watched burst at the same edge when the first read is on the pins
    if (burst_watch && flush_edge - bus_edge < period_ns / 4.0 && bus_cs_n === 1'b0 && bus_we_n === 1'b1 &&
        bus_addr === burst_word) begin
      if (burst_fetch) fetch_flushes++;
      else burst_flushes++;
      $display("flush at %0.1f ns in the cycle in which the bus unit takes the burst of word %05h",
               flush_edge, burst_word);
    end
    if (store_watch && store_written > 0 && flush_edge > store_written &&
        flush_edge < store_written + STORE_WINDOW * period_ns) begin
      store_flushes++;
      $display("flush at %0.1f ns, %0.0f cycles after the buffered store reached the memory", flush_edge,
               (flush_edge - store_written) / period_ns);
    end
  endfunction

  // program image

  task automatic load_program(input string name);
    string path;
    path = {"tests/cases/", name, ".hex"};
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
  endtask

  // single or double upset of a stored word, in both the memory and the model
  function automatic void upset(input int unsigned word, input logic [38:0] mask);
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

  // SPI access tasks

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

  task automatic wait_err(input string what);
    for (int i = 0; i < 400; i++) begin
      if (err === 1'b1) return;
      @(posedge clk);
    end
    fail($sformatf("err pin did not rise after %s", what));
  endtask

  task automatic note_recovery(input string what);
    logic [31:0] data;
    wait_cycles(120);
    spi_read(REG_RECOVERY_CYCLES, data);
    if (data[7:0] == 0) fail($sformatf("RECOVERY_CYCLES reads %08h after %s", data, what));
    if (data[23:16] < data[7:0]) fail($sformatf("RECOVERY_CYCLES longest below last (%08h)", data));
    if (int'(data[7:0]) > worst_recovery) worst_recovery = int'(data[7:0]);
    if (int'(data[23:16]) > worst_recovery) worst_recovery = int'(data[23:16]);
    recovery_reads++;
    $display("recovery after %s: %0d cycles (longest %0d)", what, data[7:0], data[23:16]);
  endtask

  task automatic inject_group(input logic [9:0] group, input string what);
    spi_write(REG_INJECT_GROUP, {22'b0, group});
    wait_err(what);
    expected_recoveries++;
    note_recovery(what);
    clear_err();
  endtask

  task automatic inject_register(input logic [4:0] index, input string what);
    logic [31:0] earlier;
    logic [31:0] after;
    spi_read(REG_REGFILE_PARITY, earlier);
    spi_write(REG_INJECT_REG, {27'b0, index});
    expected_regfile++;
    expected_optional_recoveries++;
    for (int i = 0; i < 20; i++) begin
      spi_read(REG_REGFILE_PARITY, after);
      if (after == earlier + 1) break;
    end
    if (after != earlier + 1)
      fail($sformatf("REGFILE_PARITY went from %0d to %0d over %s", earlier, after, what));
    if (err === 1'b1) begin
      note_recovery(what);
      clear_err();
    end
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
        if ($test$plusargs("trace")) $display("%0.1f ns: %s action %0d, argument %06h", $realtime, command == CMD_REQUEST ? "request" : "note", argument[5:0], argument);
        act(argument, posted);
        if (command == CMD_REQUEST && argument[5:0] != ACT_BIST && argument[5:0] != ACT_CPU_RESET &&
            argument[5:0] != ACT_CHIP_RESET && argument[5:0] != ACT_IRQ_LATER && argument[5:0] != ACT_SLEEP_WAKE &&
            argument[5:0] != ACT_HELD_GROUP && argument[5:0] != ACT_BUFFERED_STORE &&
            argument[5:0] != ACT_FLUSH_BURST && argument[5:0] != ACT_REFILL_UPSET &&
            argument[5:0] != ACT_PIPELINE_UPSET && argument[5:0] != ACT_WRITE_CYCLE_REG) begin
          wait_ns(1.3);
          irq = 1;
        end
      end
    end
    if (done_code != 0) fail($sformatf("program self-check %0d failed", done_code));
  endtask

  task automatic act(input logic [23:0] argument, input realtime posted);
    int unsigned action;
    int unsigned delay;
    logic [13:0] parameter_value;
    action = argument[5:0];
    delay = argument[7:6];
    parameter_value = argument[21:8];
    case (action)
      ACT_NONE: ;
      ACT_INJECT_GROUP: inject_group(GROUP_LIST[parameter_value % GROUPS], "INJECT_GROUP");
      ACT_INJECT_REG: inject_register(parameter_value[4:0], "INJECT_REG");
      ACT_INJECT_CHECKPOINT: begin
        spi_write(REG_INJECT_CHECKPOINT, {18'b0, parameter_value[13:8], 3'b0, parameter_value[4:0]});
        expected_checkpoint++;
      end
      ACT_INJECT_FILL: begin
        spi_write(REG_INJECT_FILL, {30'b0, parameter_value[1:0]});
        if (parameter_value[0]) expected_icache++;
        if (parameter_value[1]) expected_dcache++;
        expected_optional_recoveries++;
      end
      ACT_TIMED_GROUPS: timed_groups(parameter_value);
      ACT_DOUBLE_GROUP: double_group(GROUP_LIST[parameter_value % GROUPS]);
      ACT_TIMED_REGS: timed_registers(parameter_value[4:0], parameter_value[13:8]);
      ACT_SLEEP_WAKE: sleep_wake(parameter_value);
      ACT_CLEAR_BUS_ERROR: begin
        spi_write(REG_STATUS, 32'h2);
        spi_expect(REG_STATUS, 32'h0, "BUS_ERROR after writing 1 to it");
        bus_error_seen = 0;
      end
      ACT_CHECK_BUS_ERROR: check_bus_error();
      ACT_BIST: bist();
      ACT_CPU_RESET: cpu_reset_in_traffic(delay);
      ACT_CHIP_RESET: chip_reset_in_traffic(delay);
      ACT_CUT_FRAMES: cut_frames();
      ACT_HELD_GROUP: held_group({2'b00, parameter_value, 2'b00}, delay);
      ACT_WORKLOAD_START: workload_start = posted;
      ACT_WORKLOAD_END: workload_end = posted;
      ACT_IRQ_LATER: begin
        wait_cycles(20 + 40 * parameter_value);
        wait_ns(0.7);
        irq = 1;
      end
      ACT_QUEUED_GROUP: queued_group();
      ACT_SPI_MAP: spi_map();
      ACT_SATURATION: saturation();
      ACT_CHECK_COUNTERS: check_counters("at the program's request");
      ACT_CHECK_REFILLS: check_refills({2'b00, parameter_value, 2'b00}, delay);
      ACT_BUFFERED_STORE: buffered_store(parameter_value);
      ACT_FLUSH_BURST: flush_burst(parameter_value, delay[0]);
      ACT_CARRIED_GROUP: carried_group(CARRIED_LIST[parameter_value % CARRIED]);
      ACT_REFILL_UPSET: refill_upset(delay[0], parameter_value);
      ACT_CONTROL_UPSET: control_upset(parameter_value);
      ACT_PIPELINE_UPSET: pipeline_upset(parameter_value[4:0]);
      ACT_WRITE_CYCLE_REG: write_cycle_register(parameter_value[7:0], parameter_value[12:8], delay);
      default: fail($sformatf("program asked for unknown action %0d", action));
    endcase
  endtask

  // a count of 0 takes every register in the list once
  task automatic timed_groups(input logic [13:0] count);
    if (count == 0) count = GROUPS;
    for (int i = 0; i < count; i++) begin
      wait_cycles($urandom_range(300));
      inject_group(GROUP_LIST[i % GROUPS], $sformatf("INJECT_GROUP %0d during divides", GROUP_LIST[i % GROUPS]));
    end
  endtask

  task automatic timed_registers(input logic [4:0] index, input logic [5:0] count);
    for (int i = 0; i < count; i++) begin
      wait_cycles($urandom_range(300));
      inject_register(index, $sformatf("INJECT_REG x%0d during divides", index));
    end
  endtask

  // two upsets of one group in a row; err stays set until cleared
  task automatic double_group(input logic [9:0] group);
    logic [31:0] earlier;
    logic [31:0] after;
    spi_read(REG_RECOVERY, earlier);
    spi_write(REG_INJECT_GROUP, {22'b0, group});
    spi_write(REG_INJECT_GROUP, {22'b0, group});
    wait_err("two INJECT_GROUP in a row");
    expected_recoveries += 2;
    note_recovery("the second of two INJECT_GROUP in a row");
    spi_read(REG_RECOVERY, after);
    if (after != earlier + 2) fail($sformatf("RECOVERY went from %0d to %0d over two injections", earlier, after));
    wait_cycles(500);
    if (err !== 1'b1) fail("err fell without being cleared");
    clear_err();
  endtask

  // inject while stores wait for the bus
  task automatic queued_group();
    logic [31:0] after;
    spi_write(REG_INJECT_GROUP, {22'b0, GROUP_LIST[0]});
    expected_recoveries++;
    wait_err("INJECT_GROUP with stores queued");
    note_recovery("INJECT_GROUP with stores queued");
    spi_read(REG_RECOVERY, after);
    if (after < expected_recoveries || after > expected_recoveries + expected_optional_recoveries)
      fail($sformatf("RECOVERY reads %0d, expected %0d to %0d", after, expected_recoveries,
                     expected_recoveries + expected_optional_recoveries));
    clear_err();
  endtask

  // an injection frame whose last bit is held until the first read of a word; irq tells the
  // program to go on to that read
  task automatic hold_injection(input logic [6:0] address, input logic [31:0] data, input logic [17:0] line_word);
    logic [31:0] ignored;
    spi.acquire();
    spi.hold_last_bit = 1;
    spi.release_last_bit = 0;
    watch_word = line_word;
    watch_hit = 0;
    fork
      spi.shift(1'b1, address, data, 48, ignored);
    join_none
    wait (spi.at_last_bit);
    watch_armed = 1;
    wait_ns(1.3);
    irq = 1;
    wait (watch_hit);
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

  task automatic one_recovery(input logic [31:0] earlier, input string what);
    logic [31:0] after;
    expected_recoveries++;
    wait_err(what);
    note_recovery(what);
    spi_read(REG_RECOVERY, after);
    if (after != earlier + 1) fail($sformatf("RECOVERY went from %0d to %0d over %s", earlier, after, what));
    clear_err();
  endtask

  // the frame's last bit is held until the refill of a line starts, then delay bus cycles more
  task automatic held_group(input logic [17:0] line_word, input int unsigned delay);
    logic [31:0] earlier;
    spi_read(REG_RECOVERY, earlier);
    hold_injection(REG_INJECT_GROUP, {22'b0, GROUP_LIST[1]}, line_word);
    repeat (delay) @(posedge bus_clk);
    release_injection();
    one_recovery(earlier, $sformatf("INJECT_GROUP during the refill of word %05h", line_word));
  endtask

  // The program reads an absent sync line and then runs straight on, so its timing after the
  // sync read is fixed against the bus clock. The frame's last bit is released a number of core
  // cycles after that read, half a cycle off the core edges.
  task automatic swept_group(input logic [17:0] sync_word, input int unsigned cycles, input string what);
    logic [31:0] earlier;
    spi_read(REG_RECOVERY, earlier);
    hold_injection(REG_INJECT_GROUP, {22'b0, GROUP_LIST[0]}, sync_word);
    repeat (cycles) @(posedge clk);
    wait_ns(period_ns / 2.0);
    release_injection();
    one_recovery(earlier, what);
  endtask

  // INJECT_REG landing a cycle later at each step of a sweep over the retirement that writes x19
  // (mode 0), then into each register in the write cycle found (mode 1), a cycle before it (mode 2)
  // or 8 cycles before it (mode 3), ahead of a read of the held word. Of the cycles around the write
  // only the write cycle itself is read back as a parity error, because the next reader sits right
  // behind the forwarding window and a second write follows it.
  task automatic write_cycle_register(input int unsigned line, input logic [4:0] index, input int unsigned mode);
    logic [31:0] parity_before;
    logic [31:0] parity_after;
    logic [31:0] recoveries_before;
    bit caught;
    int unsigned release_cycles;
    string what;
    if (mode == 0) begin
      if (line >= WRITE_STEPS) fail($sformatf("sweep step %0d beyond the %0d steps", line, WRITE_STEPS));
      release_cycles = WRITE_FIRST + line;
      what = $sformatf("INJECT_REG x%0d, step %0d of the sweep over its write", index, line);
    end else begin
      if (write_cycle_step < 0)
        fail("no step of the sweep over the write of x19 read its injection back, so the write cycle is unknown");
      release_cycles = WRITE_FIRST + write_cycle_step - (mode == 3 ? 8 : (mode == 2 ? 1 : 0));
      what = $sformatf("INJECT_REG x%0d %s", index, mode == 3 ? "while it is held, before a read" :
                       (mode == 2 ? "a cycle before its write" : "in its write cycle"));
    end
    spi_read(REG_REGFILE_PARITY, parity_before);
    spi_read(REG_RECOVERY, recoveries_before);
    hold_injection(REG_INJECT_REG, {27'b0, index}, WRITE_SYNC_WORD + 18'(4 * line));
    repeat (release_cycles) @(posedge clk);
    wait_ns(period_ns / 2.0);
    release_injection();
    wait_cycles(200);
    spi_read(REG_REGFILE_PARITY, parity_after);
    caught = (parity_after == parity_before + 1);
    if (caught) begin
      expected_regfile++;
      if (err !== 1'b1) fail($sformatf("err not set after the parity error of %s", what));
      one_recovery(recoveries_before, what);
    end else if (parity_after == parity_before) begin
      if (err !== 1'b0) fail($sformatf("err set with no parity error after %s", what));
      spi_expect(REG_RECOVERY, recoveries_before, {"RECOVERY after ", what});
    end else begin
      fail($sformatf("REGFILE_PARITY went from %0d to %0d over %s", parity_before, parity_after, what));
    end

    case (mode)
      0: begin
        write_caught[line] = caught;
        write_steps_done++;
        if (caught) write_cycle_step = line;
      end
      1: if (caught) registers_caught[index] = 1;
         else fail($sformatf("%s was lost: REGFILE_PARITY stayed at %0d", what, parity_before));
      3: if (caught) registers_held[index] = 1;
         else fail($sformatf("%s was lost: REGFILE_PARITY stayed at %0d", what, parity_before));
      default: if (caught) fail($sformatf("%s was read back, though the write replaces the word", what));
               else registers_missed[index] = 1;
    endcase
  endtask

  // M-3: the store hit waits in the write buffer behind a stream of loads
  task automatic buffered_store(input int unsigned step);
    store_written = 0;
    store_watch = 1;
    swept_group(STORE_SYNC_WORD + 18'(4 * step), STORE_FIRST + STORE_STRIDE * step,
                $sformatf("INJECT_GROUP near a buffered store, step %0d", step));
    store_watch = 0;
    $display("step %0d: flush %0.0f cycles from the store's write to memory", step, (last_flush - store_written) / period_ns);
  endtask

  // M-4: the flush moves over the start of a D-cache or I-cache refill burst one cycle a step
  task automatic flush_burst(input int unsigned step, input bit fetch);
    burst_word = fetch ? FETCH_LINE_WORD + 18'(16 * step) : BURST_LINE_WORD + 18'(8 * step);
    burst_start = 0;
    burst_fetch = fetch;
    burst_watch = 1;
    swept_group((fetch ? FETCH_SYNC_WORD : BURST_SYNC_WORD) + 18'(4 * step), (fetch ? FETCH_FIRST : BURST_FIRST) + step,
                $sformatf("INJECT_GROUP near the burst of word %05h", burst_word));
    burst_watch = 0;
    $display("step %0d: flush %0.0f cycles from the edge at which the bus unit takes the burst", step,
             (last_flush - burst_start) / period_ns);
  endtask

  // DR-11: a register that carries its parity, or its source, while the program runs loads
  task automatic carried_group(input logic [9:0] group);
    logic [31:0] earlier;
    spi_read(REG_RECOVERY, earlier);
    wait_cycles(100);
    spi_write(REG_INJECT_GROUP, {22'b0, group});
    one_recovery(earlier, $sformatf("INJECT_GROUP %0d during loads and calls", group));
  endtask

  // M-5: an upset of the refill control in the last fill cycle of a line, which only the upset
  // probe can make; a run that names a field without the probe fails here
  task automatic refill_upset(input bit icache, input logic [15:0] line);
    logic [31:0] earlier;
    realtime upset_time;
    string what;
    if (upset_field.len() < 6 || upset_field.substr(0, 5) != (icache ? "icache" : "dcache")) begin
      wait_ns(1.3);
      irq = 1;
      return;
    end
    what = $sformatf("an upset of the %s refill control during the fill of line %04h", upset_field, line);
    spi_read(REG_RECOVERY, earlier);
    upset_icache = icache;
    upset_line = line;
    upset_done = 0;
    upset_request = 1;
    wait_ns(1.3);
    irq = 1;
    for (int i = 0; i < 4000 && !upset_done; i++) @(posedge clk);
    upset_request = 0;
    upset_time = $realtime;
    if (!upset_done) fail($sformatf("no upset made for %s; the run needs the upset probe", upset_field));
    one_recovery(earlier, what);
    $display("flush %0.0f cycles after the upset", (last_flush - upset_time) / period_ns);
  endtask

  // R2-5: an upset of one copy of a triplicated control register, which only the upset probe can
  // make. The bus error address is upset after the program's bus error (phase 1), and every other
  // register among its stores (phase 2). A report of the bus unit is upset on its way to the core,
  // so its upset is armed ahead of the accesses that make the report, before the program's bus error
  // (phase 3) or before a line with a corrected and an uncorrectable word (phase 4). The probe
  // makes it on the first report that fits, and the next phase finds it made.
  task automatic control_upset(input logic [13:0] phase);
    logic [31:0] data;
    if (test == "control_upset" && upset_field != "" && control_phase(upset_field) == 0)
      fail($sformatf("unknown upset field %s", upset_field));
    if (upset_request && phase != control_phase(upset_field)) begin
      upset_request = 0;
      if (!upset_done) fail($sformatf("no upset made for %s; no report fitted it", upset_field));
    end
    if (!probe_present || control_phase(upset_field) != phase) return;
    if (phase >= 3) begin
      upset_done = 0;
      upset_request = 1;
      return;
    end
    if (phase == 1) status_wait(STATUS_BUS_ERROR, 1'b1, 4, "the bus error before the upset of its address");
    else wait_cycles(200);

    // the last word received has bit 0 set, and the last command reads CONTROL
    if (upset_field == "spi_write_request") begin
      spi_write(REG_STATUS, 32'h1);
      spi_read(REG_CONTROL, data);
    end

    upset_done = 0;
    upset_request = 1;
    for (int i = 0; i < 100 && !upset_done; i++) @(posedge clk);
    upset_request = 0;
    if (!upset_done) fail($sformatf("no upset made for %s; the run needs the upset probe", upset_field));
  endtask

  function automatic int unsigned control_phase(input string field);
    case (field)
      "bus_error_addr": return 1;
      "cpu_reset", "bist_start", "err", "bus_error", "bus_error_set", "cpu_hold", "bist_busy",
      "spi_write_request",
      "root_sync_copy0_first", "root_sync_copy0_second", "root_sync_copy1_first", "root_sync_copy1_second",
      "root_sync_copy2_first", "root_sync_copy2_second",
      "bus_sync_copy0_first", "bus_sync_copy0_second", "bus_sync_copy1_first", "bus_sync_copy1_second",
      "bus_sync_copy2_first", "bus_sync_copy2_second",
      "cpu_sync_copy0_first", "cpu_sync_copy0_second", "cpu_sync_copy1_first", "cpu_sync_copy1_second",
      "cpu_sync_copy2_first", "cpu_sync_copy2_second": return 2;
      "report_addr": return 3;
      "report_corrected", "report_uncorrectable", "report_error_set": return 4;
      default: return 0;
    endcase
  endfunction

  // DR-11: an upset of a carried pipeline field of the instruction that writes register rd, made by
  // the upset probe
  task automatic pipeline_upset(input logic [4:0] rd);
    logic [31:0] earlier;
    realtime upset_time;
    string what;
    if (upset_field.len() < 4 || upset_field.substr(0, 3) != "cpu_") begin
      wait_ns(1.3);
      irq = 1;
      return;
    end
    what = $sformatf("an upset of %s for the instruction that writes x%0d", upset_field, rd);
    spi_read(REG_RECOVERY, earlier);
    upset_rd = rd;
    upset_done = 0;
    upset_request = 1;
    wait_ns(1.3);
    irq = 1;
    for (int i = 0; i < 4000 && !upset_done; i++) @(posedge clk);
    upset_request = 0;
    upset_time = $realtime;
    if (!upset_done) fail($sformatf("no upset made for %s; the run needs the upset probe", upset_field));
    one_recovery(earlier, what);
    $display("flush %0.0f cycles after the upset", (last_flush - upset_time) / period_ns);
  endtask

  // the swept cases must have met their moment at least once
  task automatic timing_checks();
    $display("flushes with a store in the write buffer: %0d; in the cycle of a D-cache burst: %0d, of an I-cache burst: %0d",
             store_flushes, burst_flushes, fetch_flushes);
    if (store_flushes == 0) fail("no flush fell while the store hit waited in the write buffer");
    if (burst_flushes == 0) fail("no flush fell in the cycle in which the bus unit took a D-cache refill burst");
    if (fetch_flushes == 0) fail("no flush fell in the cycle in which the bus unit took an I-cache refill burst");
    $display("INJECT_REG of x19 caught at sweep steps %b (step 0 on the right)", write_caught);
    if (write_steps_done != WRITE_STEPS) fail($sformatf("%0d of %0d steps of the write sweep ran", write_steps_done, WRITE_STEPS));
    if ($countones(write_caught) != 1)
      fail($sformatf("%0d steps of the sweep over the write of x19 found the injection, expected exactly the write cycle",
                     $countones(write_caught)));
    if (write_caught[0] || write_caught[WRITE_STEPS-1]) fail("the write cycle of x19 lies at the edge of the sweep");
    $display("INJECT_REG caught for registers %08h while held and %08h in the write cycle, overwritten for %08h",
             registers_held, registers_caught, registers_missed);
    if (registers_held != WRITE_REGISTERS || registers_caught != WRITE_REGISTERS || registers_missed != WRITE_REGISTERS)
      fail($sformatf("injections into held registers, in and before the write cycle ran for %08h, %08h and %08h, expected %08h",
                     registers_held, registers_caught, registers_missed, WRITE_REGISTERS));
    if (probe_present) begin
      $display("upset probe: flushes with the write buffer full %0d, in the cycle of a D-cache burst %0d, of an I-cache burst %0d",
               probe_store_flushes, probe_burst_flushes, probe_fetch_flushes);
      if (probe_burst_flushes != burst_flushes || probe_fetch_flushes != fetch_flushes)
        fail($sformatf("the probe counted %0d and %0d flushes in the cycle of a burst, the pins %0d and %0d",
                       probe_burst_flushes, probe_fetch_flushes, burst_flushes, fetch_flushes));
      if (probe_store_flushes < store_flushes)
        fail($sformatf("the probe saw the write buffer full at %0d flushes, the pins claim %0d", probe_store_flushes,
                       store_flushes));
    end
  endtask

  // the store before WFI reaches the bus, the core sleeps, the bus stays idle
  task automatic sleep_wake(input logic [13:0] marker);
    logic [31:0] data;
    realtime asleep;
    int unsigned writes;
    int unsigned edges;
    status_wait(STATUS_SLEEPING, 1'b1, 40, "the core never went to sleep after WFI");
    asleep = $realtime;
    if (last_write_word != MARKER_WORD || last_write_data != {18'b0, marker})
      fail($sformatf("core asleep but the last write is %08h to word %05h, not the marker %04h stored before WFI",
                     last_write_data, last_write_word, marker));
    expect_idle = 1;
    idle_reason = "the core sleeps";
    spi_expect(REG_ID, SPI_ID_VALUE, "ID while the core sleeps");
    edges = bus_clock_edges;

    // the first sleep is held longer, polled over SPI, as the idle window for power
    for (int i = 0; i < (sleep_cycles == 0 ? 8 : 1); i++) begin
      spi_read(REG_STATUS, data);
      if (!data[STATUS_SLEEPING]) fail("STATUS.SLEEPING fell with no interrupt");
    end
    if (sleep_cycles == 0) begin
      $display("FIGURE idle_start_ns %0d", longint'(asleep));
      $display("FIGURE idle_end_ns %0d", longint'($realtime));
    end
    if (bus_clock_edges != edges) fail($sformatf("bus_clk rose %0d times while the core slept", bus_clock_edges - edges));
    wait_ns(0.9);
    expect_idle = 0;
    writes = writes_checked;
    irq = 1;
    if (sleep_cycles == 0) begin
      sleep_cycles = ($realtime - asleep) / period_ns;
      marker_time = last_write_time;
    end
    for (int i = 0; i < 2000 && writes_checked == writes; i++) @(posedge clk);
    if (writes_checked == writes) fail("no bus write within 2000 cycles of the wake-up interrupt");
  endtask

  task automatic check_bus_error();
    logic [31:0] data;
    spi_read(REG_STATUS, data);
    if (!data[STATUS_BUS_ERROR]) fail("STATUS.BUS_ERROR not set after a read-modify-write met an uncorrectable word");
    spi_expect(REG_BUS_ERROR_ADDR, {14'b0, reference.buserr_word}, "BUS_ERROR_ADDR");
  endtask

  task automatic bist();
    logic [31:0] data;
    realtime started;
    bit busy_seen;

    spi_write(REG_CONTROL, 32'h2);
    spi_read(REG_STATUS, data);
    if (data[STATUS_BIST_BUSY] || data[STATUS_BIST_DONE]) fail("BIST started while the CPU runs");
    spi_expect(REG_CONTROL, 32'h0, "CONTROL after a BIST start with the CPU running");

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
    if (data[STATUS_BIST_BUSY]) fail("BIST_BUSY still set with BIST_DONE");
    if (data[STATUS_BIST_FAIL]) fail("BIST_FAIL set");
    if (($realtime - started) / period_ns < 5124.0)
      fail($sformatf("BIST done after %0.0f cycles, shorter than the test", ($realtime - started) / period_ns));
    if (($realtime - started) / period_ns > 5124.0 + 1200.0)
      fail($sformatf("BIST done after %0.0f cycles", ($realtime - started) / period_ns));
    spi_expect(REG_BIST_RESULT, 32'h0, "BIST_RESULT fail bits");
    spi_expect(REG_CONTROL, 32'h1, "CONTROL during BIST, BIST_START reads 0");
    $display("BIST done in about %0.0f cycles", ($realtime - started) / period_ns);

    release_cpu_reset();
  endtask

  task automatic release_cpu_reset();
    restart_seen = 0;
    restart_watch = 1;
    spi_write(REG_CONTROL, 32'h0);
    expect_idle = 0;
    wait_cycles(600);
    if (!restart_seen) fail("no fetch within 600 cycles of the CPU reset release");
    restart_watch = 0;
  endtask

  // CPU reset with stores queued; stores not started are dropped
  task automatic cpu_reset_in_traffic(input int unsigned delay);
    logic [31:0] data;
    wait_cycles(40 * delay);
    spi_write(REG_CONTROL, 32'h1);
    status_wait(STATUS_CPU_IN_RESET, 1'b1, 4, "CPU reset in mid-traffic");
    expect_idle = 1;
    idle_reason = "the CPU is held in reset";
    restart_reference();
    spi_read(REG_STATUS, data);
    spi_expect(REG_CONTROL, 32'h1, "CONTROL while the CPU is held in reset");
    wait_cycles(200);
    release_cpu_reset();
  endtask

  // rst_n in mid-traffic, a frame while it is low, and a frame right after release
  task automatic chip_reset_in_traffic(input int unsigned delay);
    logic [31:0] data;
    wait_cycles(30 * delay + 7);
    wait_ns(period_ns * 0.37);
    rst_n = 0;
    // the bus pins go idle at a pin edge, at most two bus cycles (six core clock cycles) after the fall
    wait_ns(6.0 * period_ns + 1.0);
    if (bus_cs_n !== 1'b1 || bus_we_n !== 1'b1 || bus_oe_n !== 1'b1) fail("strobes not high six core clock cycles after rst_n fell");
    expect_idle = 1;
    idle_reason = "rst_n is low";
    spi.checking = 0;
    spi_write(REG_CONTROL, 32'h1);
    spi.checking = 1;
    if (err !== 1'b0) fail("err high with rst_n low");
    wait_ns(150.0);
    irq = 0;
    rst_n = 1;
    expect_idle = 0;
    restart_reference();
    bus_reads_single = 0;
    bus_reads_double = 0;
    expected_recoveries = 0;
    expected_optional_recoveries = 0;
    expected_regfile = 0;
    expected_checkpoint = 0;
    expected_icache = 0;
    expected_dcache = 0;
    bus_error_seen = 0;

    // this frame starts in the first core cycle after release
    spi.exchange(REG_CONTROL, 32'h1, data);
    if (data != 0) fail($sformatf("CONTROL read %08h after rst_n; the write sent during reset took effect", data));
    status_wait(STATUS_CPU_IN_RESET, 1'b1, 4, "CPU reset written right after rst_n");
    expect_idle = 1;
    idle_reason = "the CPU is held in reset after rst_n";
    restart_reference();
    check_counters("after rst_n");
    spi_expect(REG_BUS_ERROR_ADDR, 32'h0, "BUS_ERROR_ADDR after rst_n");
    spi_expect(REG_RECOVERY_CYCLES, 32'h0, "RECOVERY_CYCLES after rst_n");
    release_cpu_reset();
  endtask

  // frames cut short or clocked too long
  task automatic cut_frames();
    logic [31:0] recoveries;
    spi_read(REG_RECOVERY, recoveries);
    spi.odd_length(1'b1, REG_CONTROL, 32'h1, 47);
    spi.odd_length(1'b1, REG_INJECT_GROUP, {22'b0, GROUP_LIST[0]}, 40);
    spi.odd_length(1'b1, REG_INJECT_GROUP, {22'b0, GROUP_LIST[0]}, 47);
    spi.odd_length(1'b1, REG_STATUS, 32'h7F, 12);
    spi.odd_length(1'b0, REG_STATUS, 32'h0, 3);
    wait_cycles(100);
    spi_expect(REG_CONTROL, 32'h0, "CONTROL after a cut-short write");
    spi_expect(REG_STATUS, 32'h0, "STATUS after cut-short frames");
    spi_expect(REG_RECOVERY, recoveries, "RECOVERY after a cut-short INJECT_GROUP");
    if (err !== 1'b0) fail("err rose after a cut-short INJECT_GROUP");
    spi_expect(REG_ID, SPI_ID_VALUE, "ID after cut-short frames");

    // clocks after the 48th bit change nothing more
    spi.odd_length(1'b1, REG_RECOVERY_CYCLES, 32'h0, 56);
    spi.odd_length(1'b0, REG_CONTROL, 32'h0, 53);
    spi_expect(REG_CONTROL, 32'h0, "CONTROL after a long read frame");
    spi_expect(REG_ID, SPI_ID_VALUE, "ID after long frames");
  endtask

  // every register's reset value and access type
  localparam int MAP_ADDRESSES = 24;
  localparam logic [6:0] MAP_LIST [MAP_ADDRESSES] = '{
    7'h00, 7'h01, 7'h02, 7'h03, 7'h04, 7'h05, 7'h08, 7'h09, 7'h0A, 7'h0B, 7'h0C, 7'h0D, 7'h0E,
    7'h10, 7'h11, 7'h12, 7'h13, 7'h06, 7'h07, 7'h0F, 7'h14, 7'h2A, 7'h55, 7'h7F};

  task automatic spi_map();
    logic [31:0] data;
    logic [31:0] earlier;
    logic [6:0] address;
    for (int i = 0; i < MAP_ADDRESSES; i++) begin
      address = MAP_LIST[i];
      spi_read(address[6:0], data);
      if (spi_access(address[6:0]) == SPI_W) begin
        if (data != 0) fail($sformatf("write-only register %02h reads %08h", address, data));
      end else if (data != spi_reset_value(address[6:0])) begin
        fail($sformatf("register %02h reads %08h after reset, expected %08h", address, data, spi_reset_value(address[6:0])));
      end
    end

    // read-only and unlisted addresses ignore writes
    for (int i = 0; i < MAP_ADDRESSES; i++) begin
      address = MAP_LIST[i];
      if (spi_access(address[6:0]) == SPI_NONE || spi_access(address[6:0]) == SPI_R) begin
        spi.exchange(address[6:0], 32'hFFFF_FFFF, earlier);
        if (earlier != spi_reset_value(address[6:0]))
          fail($sformatf("register %02h returned %08h in a write frame", address, earlier));
        spi_expect(address[6:0], spi_reset_value(address[6:0]), "read-only or unlisted register after a write");
      end
    end

    // STATUS ignores writes to its read-only bits
    spi_write(REG_STATUS, 32'hFFFF_FFFC);
    spi_expect(REG_STATUS, 32'h0, "STATUS after writing its read-only bits");

    // counters and RECOVERY_CYCLES clear on any write
    for (int i = 0; i < MAP_ADDRESSES; i++) begin
      address = MAP_LIST[i];
      if (spi_access(address[6:0]) == SPI_CLEAR) begin
        spi.exchange(address[6:0], 32'h1234_5678, earlier);
        if (earlier != 0) fail($sformatf("register %02h returned %08h in its first write frame", address, earlier));
        spi_expect(address[6:0], 32'h0, "counter after a write");
      end
    end

    // CONTROL: CPU_RESET reads back, BIST_START reads 0, reserved bits read 0
    spi.exchange(REG_CONTROL, 32'hFFFF_FFFD, earlier);
    if (earlier != 0) fail($sformatf("CONTROL returned %08h before its first write", earlier));
    status_wait(STATUS_CPU_IN_RESET, 1'b1, 4, "CPU_RESET written over SPI");
    expect_idle = 1;
    idle_reason = "the CPU is held in reset";
    restart_reference();
    spi.exchange(REG_CONTROL, 32'h1, earlier);
    if (earlier != 32'h1) fail($sformatf("CONTROL reads %08h with CPU_RESET set, expected 00000001", earlier));
    spi_read(REG_STATUS, data);
    if (data != 32'h4) fail($sformatf("STATUS reads %08h with the CPU in reset, expected 00000004", data));
    release_cpu_reset();
  endtask

  // BUS_CORRECTED stops at 0xFFFF and clears on a write
  task automatic saturation();
    logic [31:0] data;
    spi_read(REG_BUS_CORRECTED, data);
    if (data != counter_after(0, bus_reads_single))
      fail($sformatf("BUS_CORRECTED reads %0d after %0d corrected reads", data, bus_reads_single));
    if (bus_reads_single < 65536) fail($sformatf("only %0d corrected reads before the saturation check", bus_reads_single));
    spi.exchange(REG_BUS_CORRECTED, 32'h0, data);
    if (data != 32'hFFFF) fail($sformatf("BUS_CORRECTED returned %08h in the clearing frame", data));
    bus_reads_single = 0;
    spi_read(REG_BUS_CORRECTED, data);
    if (data != bus_reads_single) fail($sformatf("BUS_CORRECTED reads %0d after clearing, %0d reads since", data, bus_reads_single));
  endtask

  // reads of word 0 of a line count its refills
  task automatic check_refills(input logic [17:0] line_word, input int unsigned expected_refills);
    int unsigned refills;
    refills = reads_of_word.exists(line_word) ? reads_of_word[line_word] : 0;
    if (refills != expected_refills)
      fail($sformatf("line at word %05h was read %0d times, expected %0d", line_word, refills, expected_refills));
  endtask

  task automatic check_counters(input string when);
    logic [31:0] data;
    spi_read(REG_RECOVERY, data);
    if (data < expected_recoveries || data > expected_recoveries + expected_optional_recoveries)
      fail($sformatf("RECOVERY reads %0d %s, expected %0d to %0d", data, when, expected_recoveries,
                     expected_recoveries + expected_optional_recoveries));
    spi_expect(REG_REGFILE_PARITY, expected_regfile, {"REGFILE_PARITY ", when});
    spi_expect(REG_CHECKPOINT_CORRECTED, expected_checkpoint, {"CHECKPOINT_CORRECTED ", when});
    spi_expect(REG_ICACHE_PARITY, expected_icache, {"ICACHE_PARITY ", when});
    spi_expect(REG_DCACHE_PARITY, expected_dcache, {"DCACHE_PARITY ", when});
    spi_expect(REG_BUS_CORRECTED, counter_after(0, bus_reads_single), {"BUS_CORRECTED ", when});
    spi_expect(REG_BUS_UNCORRECTABLE, counter_after(0, bus_reads_double), {"BUS_UNCORRECTABLE ", when});
    spi_read(REG_STATUS, data);
    if (data[STATUS_ERR] !== err) fail($sformatf("STATUS.ERR %0d but err pin %0d", data[STATUS_ERR], err));
    if (data[STATUS_ERR]) fail($sformatf("STATUS.ERR set %s with every error cleared", when));
    if (data[STATUS_BUS_ERROR] && !bus_error_seen)
      fail($sformatf("STATUS.BUS_ERROR set %s with no uncorrectable read-modify-write", when));
  endtask

  // runs

  task automatic start_program(input string name, input real limit_us);
    load_program(name);
    place_errors();
    fork
      begin
        #(limit_us * 1000.0);
        if (comparing && !store_pending && reference.run(STEP_LIMIT, expected) == REF_STORE) store_pending = 1;
        fail($sformatf("watchdog: no verdict after %0.0f us; the program's next store is at pc %08h",
                       limit_us, expected.pc));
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
    if (sram.period < period_ns * 3 * 0.99 || sram.period > period_ns * 3 * 1.01)
      fail($sformatf("bus_clk period %0.3f ns, expected three core cycles", sram.period));
  endtask

  task automatic workload_figures();
    int cycles_a;
    int instructions_a;
    int cycles_b;
    int instructions_b;
    int ipc_a;
    int ipc_b;
    if (result_written[7:0] != 8'hFF) fail("the workload did not store its counter readings");
    cycles_a = int'(results[2] - results[0]);
    instructions_a = int'(results[3] - results[1]);
    cycles_b = int'(results[6] - results[4]);
    instructions_b = int'(results[7] - results[5]);
    if (instructions_a != 64 || instructions_b != 64)
      fail($sformatf("minstret counted %0d and %0d instructions in bodies of 64", instructions_a, instructions_b));
    if (cycles_a <= 0 || cycles_b <= 0) fail("mcycle did not advance over the workload bodies");
    ipc_a = 1000 * instructions_a / cycles_a;
    ipc_b = 1000 * instructions_b / cycles_b;
    $display("load body: %0d instructions in %0d cycles; mixed body: %0d in %0d", instructions_a, cycles_a,
             instructions_b, cycles_b);
    $display("FIGURE workload_start_ns %0d", longint'(workload_start));
    $display("FIGURE workload_end_ns %0d", longint'(workload_end));
    $display("FIGURE ipc_permille %0d", ipc_a < ipc_b ? ipc_a : ipc_b);
    if (workload_end <= workload_start) fail("workload window not marked");
    if (ipc_a < IPC_REQUIRED || ipc_b < IPC_REQUIRED)
      fail($sformatf("ipc_permille %0d below the required %0d", ipc_a < ipc_b ? ipc_a : ipc_b, IPC_REQUIRED));
  endtask

  // the peak loop of tests/cases/peak.s: its window runs from the start note to the store of its counts
  localparam int PEAK_LOADS = 8 * 1016;
  localparam int PEAK_PERMILLE_REQUIRED = 990;

  task automatic peak_figures();
    int peak_cycles;
    int peak_instructions;
    int permille;
    if (result_written[1:0] != 2'b11) fail("the peak program did not store its counts");
    peak_cycles = int'(results[0]);
    peak_instructions = int'(results[1]);
    if (peak_instructions < PEAK_LOADS || peak_instructions > PEAK_LOADS + 40)
      fail($sformatf("minstret counted %0d instructions over %0d loads", peak_instructions, PEAK_LOADS));
    if (peak_cycles <= 0) fail("mcycle did not advance over the peak loop");
    permille = 1000 * PEAK_LOADS / peak_cycles;
    $display("peak loop: %0d loads, %0d instructions in %0d cycles", PEAK_LOADS, peak_instructions, peak_cycles);
    $display("FIGURE peak_start_ns %0d", longint'(workload_start));
    $display("FIGURE peak_end_ns %0d", longint'(result_time[0]));
    $display("FIGURE peak_load_permille %0d", permille);
    if (result_time[0] <= workload_start) fail("peak window not marked");
    if (permille < PEAK_PERMILLE_REQUIRED)
      fail($sformatf("a load in %0d cycles per mille of the peak loop, expected %0d", permille, PEAK_PERMILLE_REQUIRED));
  endtask

  // body cycles against the timing rules: multiply 4, divide 33, a load's user waits until the
  // load is three instructions ahead, a taken jump or branch 3. The CSR read that closes a body
  // waits for everything ahead to retire, and a redirect at the body's end can overlap that wait by
  // up to two cycles.
  localparam int TIMING_BODIES = 6;
  localparam string TIMING_NAME [TIMING_BODIES] = '{"16 multiplies", "4 divides", "8 loads each used at once",
                                                    "8 loads each used two later", "8 taken jumps", "8 taken branches"};
  localparam int TIMING_INSTRUCTIONS [TIMING_BODIES] = '{16, 4, 16, 24, 8, 8};
  localparam int TIMING_CYCLES [TIMING_BODIES] = '{64, 132, 32, 32, 24, 24};
  localparam int TIMING_OVERLAP = 2;

  task automatic timing_figures();
    int base;
    int body_cycles;
    int body_instructions;
    for (int i = 0; i < TIMING_BODIES; i++) begin
      base = 32 + 4 * i;
      if (!result_written[base + 3])
        fail($sformatf("the program did not store the counts of %s", TIMING_NAME[i]));
      body_cycles = int'(results[base + 2] - results[base]);
      body_instructions = int'(results[base + 3] - results[base + 1]);
      $display("%s: %0d instructions in %0d cycles", TIMING_NAME[i], body_instructions, body_cycles);
      if (body_instructions != TIMING_INSTRUCTIONS[i])
        fail($sformatf("minstret counted %0d instructions in %s", body_instructions, TIMING_NAME[i]));
      if (body_cycles > TIMING_CYCLES[i] || body_cycles < TIMING_CYCLES[i] - TIMING_OVERLAP)
        fail($sformatf("%s took %0d cycles, the timing rules give %0d", TIMING_NAME[i], body_cycles, TIMING_CYCLES[i]));
    end
  endtask

  task automatic recovery_figure();
    logic [31:0] data;
    spi_read(REG_RECOVERY_CYCLES, data);
    if (int'(data[23:16]) > worst_recovery) worst_recovery = int'(data[23:16]);
    if (recovery_reads == 0) fail("no recovery was measured");
    $display("FIGURE recovery_cycles %0d", worst_recovery);
    if (worst_recovery > RECOVERY_LIMIT)
      fail($sformatf("recovery took %0d cycles, over the limit of %0d", worst_recovery, RECOVERY_LIMIT));
    spi_write(REG_RECOVERY_CYCLES, 32'h0);
    spi_expect(REG_RECOVERY_CYCLES, 32'h0, "RECOVERY_CYCLES after a write");
  endtask

  task automatic wfi_checks();
    int unsigned counted;
    int unsigned elapsed;
    if (result_written[9:8] != 2'b11) fail("the program did not store mcycle around WFI");
    counted = results[9] - results[8];
    elapsed = int'((result_time[9] - marker_time) / period_ns);
    $display("mcycle advanced %0d over %0d cycles that include %0d asleep", counted, elapsed, sleep_cycles);
    if (sleep_cycles < 200) fail("the measured sleep is too short to judge mcycle");
    if (counted + sleep_cycles / 2 > elapsed) fail("mcycle counted while the core slept");
  endtask

  task automatic isa_checks();
    int unsigned counted;
    if (!result_written[12]) fail("the program did not store its mcycle delta");
    counted = results[12];
    if (counted < 20 || counted > 200) fail($sformatf("mcycle advanced %0d over 20 straight-line instructions", counted));
    if (results[13] > 50) fail($sformatf("mcycle read %0d right after a write of 0", results[13]));
    timing_figures();
  endtask

  // test mode with scan_en low: the bus pins are quiet, bus_clk follows clk, and spi_cs_n no longer
  // resets the SPI frame logic, which runs on clk and sends the response byte from its reset state
  task automatic test_mode_checks();
    logic [7:0] response;
    int unsigned edges;
    @(negedge clk);
    test_mode = 1;
    edges = bus_clock_edges;
    for (int i = 0; i < 8; i++) begin
      response[7 - i] = spi_miso;
      if (bus_cs_n !== 1'b1 || bus_we_n !== 1'b1 || bus_oe_n !== 1'b1) fail("strobes not high in test mode");
      if (four_state && (bus_data !== 32'bz || bus_ecc !== 7'bz)) fail("data pins driven in test mode");
      @(negedge clk);
    end
    if (bus_clock_edges != edges + 8) fail($sformatf("bus_clk rose %0d times in 8 clk cycles of test mode", bus_clock_edges - edges));
    if (spi_cs_n !== 1'b1) fail("spi_cs_n not high for the test mode check");
    if (response !== RESPONSE_BYTE)
      fail($sformatf("spi_miso sent %02h in test mode with spi_cs_n high, expected %02h", response, RESPONSE_BYTE));
    test_mode = 0;
  endtask

  // bus errors placed before the run, mirrored in the model

  localparam logic [38:0] SINGLE_DATA = 39'h00_0000_0100;
  localparam logic [38:0] SINGLE_CHECK = 39'h04_0000_0000;
  localparam logic [38:0] DOUBLE_DATA = 39'h00_0000_0003;
  localparam logic [38:0] DOUBLE_CHECK = 39'h24_0000_0000;
  localparam logic [38:0] DOUBLE_MIXED = 39'h01_0000_0002;

  function automatic void place_errors();
    case (test)
      "traps": begin
        upset(18'h00C02, DOUBLE_DATA);
        upset(18'h01002, DOUBLE_CHECK);
        upset(18'h01010, DOUBLE_CHECK);
        upset(18'h01011, DOUBLE_CHECK);
      end
      "bus_ecc": begin
        // fetch: single in data and in check bits, double two lines on
        upset(18'h00C00, SINGLE_DATA);
        upset(18'h00C01, SINGLE_CHECK);
        upset(18'h00C0A, DOUBLE_DATA);
        // loads: single, double, neighbours of a double (R2-4)
        upset(18'h01000, SINGLE_DATA);
        upset(18'h01001, SINGLE_CHECK);
        upset(18'h01004, DOUBLE_MIXED);
        upset(18'h0100A, DOUBLE_DATA);
        // read-modify-write of a double, twice, and of a single
        upset(18'h01010, DOUBLE_CHECK);
        upset(18'h01014, DOUBLE_CHECK);
        upset(18'h01018, SINGLE_DATA);
      end
      "control_upset": begin
        upset(18'h01010, DOUBLE_CHECK);
        upset(18'h01021, SINGLE_DATA);
        upset(18'h01022, DOUBLE_DATA);
      end
      "spi": begin
        for (int unsigned word = 18'h04000; word < 18'h08000; word++) upset(word, 39'h1 << (word % 39));
      end
      default: ;
    endcase
  endfunction

  initial begin
    logic probe;
    probe = 1'bx;
    four_state = (probe === 1'bx);
    if (!$value$plusargs("test=%s", test)) test = "isa";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.547;
    if (!$value$plusargs("upset=%s", upset_field)) upset_field = "";
    reference = new();
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    case (test)
      "isa", "traps", "ordering", "bus_ecc", "cache_parity", "bist", "wfi", "resets", "spi", "recovery", "workload",
      "recovery_timing", "refill_upset", "control_upset", "pipeline_upset", "peak": ;
      default: fail("unknown test");
    endcase

    // the spi run selects with the shortest lead and deselects 25 ns after the last rising edge
    if (test == "spi") begin
      spi.lead_ns = 30.0;
      spi.tail_ns = 0.0;
    end else begin
      spi.lead_ns = 50.0;
      spi.tail_ns = 25.0;
    end
    start_program(test, test == "spi" ? 5000.0 : (test inside {"refill_upset", "control_upset", "pipeline_upset"} ? 300.0 :
                (test == "recovery_timing" ? 3000.0 : 1500.0)));
    finish_program();

    case (test)
      "workload": workload_figures();
      "recovery": recovery_figure();
      "wfi": wfi_checks();
      "isa": isa_checks();
      "resets": test_mode_checks();
      "recovery_timing": timing_checks();
      "peak": peak_figures();
      default: ;
    endcase

    if (writes_checked == 0) fail("no write was checked");
    if (!failed) begin
      $display("%0d writes checked against the reference model over %0d cycles", writes_checked, cycles);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
