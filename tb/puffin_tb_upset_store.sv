`timescale 1ns/1ps

// Bound into puffin_tb by the upset bench for the runs of the store buffer entries. As for the
// runs of the tag hold and the way memo, the main bench starts a host test, and this module puts
// the program named by +program= in its place while rst_n is low and renames the test after it.
module puffin_tb_upset_store (
  input logic clk
);

  import puffin_ref_pkg::*;

  // registers read over SPI before and after the upset, none of which may change
  localparam int REGISTERS = 9;
  localparam logic [6:0] REGISTER_LIST [REGISTERS] = '{
    7'h02, 7'h03, 7'h08, 7'h09, 7'h0A, 7'h0B, 7'h0C, 7'h0D, 7'h0E};
  localparam string REGISTER_NAME [REGISTERS] = '{
    "STATUS", "BUS_ERROR_ADDR", "RECOVERY", "REGFILE_PARITY", "CHECKPOINT_CORRECTED", "ICACHE_PARITY",
    "DCACHE_PARITY", "BUS_CORRECTED", "BUS_UNCORRECTABLE"};

  // the ring of tests/upset/store_upset.s and its notes
  localparam logic [17:0] RING_WORD = 18'h02000;
  localparam int RING_WORDS = 4 * 160;
  localparam logic [13:0] LOOP_BEGUN = 14'd1;
  localparam logic [13:0] LOOP_ENDED = 14'd2;

  localparam int WARM_PASSES = 2;
  localparam int CHECKED_PASSES = 4;
  localparam int UPSET_LIMIT = 4000;
  localparam int TRANSFER_LIMIT = 200;

`define PUFFIN_STORE puffin_tb.dut.u_core.u_memsys.u_store_buffer
`define PUFFIN_BUS puffin_tb.dut.u_core.u_memsys.u_bus

  string program_name;
  logic [31:0] program_words [16384];
  logic [13:0] last_note;
  int unsigned notes_seen;
  bit work_done;
  int unsigned passes;

  // the upset store on the pins and in the memory
  bit interrupt_watch;
  bit word_watch;
  logic [17:0] watch_word;
  bit pins_seen;
  logic [38:0] pins_value;
  bit write_seen;
  logic [38:0] write_value;
  bit read_seen;
  logic [38:0] read_value;

  initial begin
    last_note = '0;
    notes_seen = 0;
    work_done = 0;
    passes = 0;
    interrupt_watch = 0;
    word_watch = 0;
    watch_word = '0;
    pins_seen = 0;
    write_seen = 0;
    read_seen = 0;
    if ($value$plusargs("program=%s", program_name)) begin
      @(negedge puffin_tb.rst_n);
      load_program();
      wait_note(LOOP_BEGUN);
      run_upset();
      work_done = 1;
    end
  end

  task automatic load_program();
    string path;
    path = {"tests/upset/", program_name, ".hex"};
    for (int i = 0; i < 16384; i++) program_words[i] = '0;
    $readmemh(path, program_words);
    if (program_words[0] == 0) puffin_tb.fail($sformatf("no program in %s", path));
    puffin_tb.sram.clear();
    for (int i = 0; i < 16384; i++) begin
      if (program_words[i] != 0) puffin_tb.sram.write_word(i, program_words[i]);
    end
    puffin_tb.restart_reference();
    puffin_tb.test = program_name;
  endtask

  function automatic bit in_ring(input logic [17:0] word);
    return word >= RING_WORD && word < RING_WORD + 18'(RING_WORDS);
  endfunction

  // notes of the program, which the main bench takes as no action, passes and the watched word
  always @(puffin_tb.sram.transfer_done) begin
    if (puffin_tb.sram.transfer_write && puffin_tb.sram.transfer_word == MAILBOX_WORD &&
        puffin_tb.sram.transfer_data[31:24] == CMD_NOTE && puffin_tb.sram.transfer_data[5:0] == 6'd0) begin
      last_note = puffin_tb.sram.transfer_data[21:8];
      notes_seen++;
      if (last_note == LOOP_ENDED && program_name != "" && !work_done)
        puffin_tb.fail($sformatf("the loop ended before the run of %s was done", puffin_tb.upset_field));
    end
    if (puffin_tb.sram.transfer_write && in_ring(puffin_tb.sram.transfer_word) &&
        puffin_tb.sram.transfer_word[1:0] == 2'b00)
      passes++;
    if (word_watch && puffin_tb.sram.transfer_word == watch_word) begin
      if (puffin_tb.sram.transfer_write && !write_seen) begin
        write_seen = 1;
        write_value = {puffin_tb.sram.transfer_check, puffin_tb.sram.transfer_data};
      end
      if (!puffin_tb.sram.transfer_write && write_seen && !read_seen) begin
        read_seen = 1;
        read_value = {puffin_tb.sram.transfer_check, puffin_tb.sram.transfer_data};
      end
    end
  end

  // the write of the watched word as the pins hold it before the bus clock edge that takes it
  always @(negedge clk) begin
    if (word_watch && !pins_seen && puffin_tb.bus_cs_n === 1'b0 && puffin_tb.bus_we_n === 1'b0 &&
        puffin_tb.bus_addr === watch_word) begin
      pins_seen = 1;
      pins_value = {puffin_tb.bus_ecc, puffin_tb.bus_data};
    end
  end

  // the bus error interrupt, which STATUS.BUS_ERROR reports
  always @(negedge clk) begin
    if (interrupt_watch && puffin_tb.dut.u_core.bus_error_pending !== 1'b0)
      puffin_tb.fail($sformatf("the bus error interrupt is raised after the upset of %s", puffin_tb.upset_field));
  end

  task automatic wait_note(input logic [13:0] note);
    wait (notes_seen > 0 && last_note == note);
  endtask

  task automatic wait_passes(input int unsigned count);
    int unsigned limit;
    limit = passes + count;
    wait (passes >= limit);
  endtask

  task automatic next_cycle();
    @(negedge clk);
    #0.01;
  endtask

  // entries and their queue
  function automatic logic [27:0] entry_address(input int entry);
    return entry ? `PUFFIN_STORE.g_entry[1].address_word : `PUFFIN_STORE.g_entry[0].address_word;
  endfunction

  function automatic logic [38:0] entry_data(input int entry);
    return entry ? `PUFFIN_STORE.g_entry[1].data_word : `PUFFIN_STORE.g_entry[0].data_word;
  endfunction

  // stores written into the entries that the bus unit has not yet taken, counted from the issue
  // pointer; an entry in a read-modify-write stays among them until its write
  function automatic logic [1:0] waiting();
    return `PUFFIN_STORE.tail - `PUFFIN_BUS.issue_pointer;
  endfunction

  function automatic bit queued(input int entry);
    logic [1:0] first;
    first = `PUFFIN_BUS.issue_pointer;
    return (waiting() != 2'd0 && first[0] == entry[0]) || (waiting() == 2'd2 && first[0] != entry[0]);
  endfunction

  function automatic bit behind(input int entry);
    logic [1:0] first;
    first = `PUFFIN_BUS.issue_pointer;
    return waiting() == 2'd2 && first[0] != entry[0];
  endfunction

  task automatic read_registers(output logic [31:0] values [REGISTERS]);
    for (int i = 0; i < REGISTERS; i++) puffin_tb.spi_read(REGISTER_LIST[i], values[i]);
  endtask

  function automatic string register_line(input logic [31:0] values [REGISTERS]);
    string line;
    line = "";
    for (int i = 0; i < REGISTERS; i++) line = {line, $sformatf(" %s %0h", REGISTER_NAME[i], values[i])};
    return line;
  endfunction

  task automatic run_upset();
    if ($bits(`PUFFIN_STORE.g_entry[0].address_word) != 28 || $bits(`PUFFIN_STORE.g_entry[0].data_word) != 39 ||
        $bits(`PUFFIN_STORE.tail) != 2)
      puffin_tb.fail($sformatf("the store buffer entries have %0d and %0d bits and the tail %0d, the runs expect %s",
                               $bits(`PUFFIN_STORE.g_entry[0].address_word), $bits(`PUFFIN_STORE.g_entry[0].data_word),
                               $bits(`PUFFIN_STORE.tail), "28, 39 and 2"));
    case (puffin_tb.upset_field)
      "entry0_data5": store_upset(0, 0, 5);
      "entry0_check1": store_upset(0, 0, 33);
      "entry1_data5": store_upset(1, 0, 5);
      "entry1_check1": store_upset(1, 0, 33);
      "entry0_address4": store_upset(0, 1, 4);
      "entry0_strobe0": store_upset(0, 1, 18);
      "entry0_address_check0": store_upset(0, 1, 22);
      "entry0_address_check6": store_upset(0, 1, 27);
      "entry1_address4": store_upset(1, 1, 4);
      default: puffin_tb.fail($sformatf("unknown upset field %s", puffin_tb.upset_field));
    endcase
  endtask

  // upsets, forced in the middle of a cycle and released just before the edge that ends it
  logic [27:0] address_value;
  logic [38:0] data_value;

`ifdef PUFFIN_UPSET_STORE_OUTPUT
  // bad input: the upset is forced on the entry's output, which its register drives again on release
`define PUFFIN_ENTRY_ADDRESS(entry) `PUFFIN_STORE.address_q[entry]
`define PUFFIN_ENTRY_DATA(entry) `PUFFIN_STORE.data_q[entry]
`else
`define PUFFIN_ENTRY_ADDRESS(entry) `PUFFIN_STORE.g_entry[entry].address_word
`define PUFFIN_ENTRY_DATA(entry) `PUFFIN_STORE.g_entry[entry].data_word
`endif

  task automatic force_entry(input int entry, input bit address, input int bit_index);
    if (address) begin
      address_value = entry_address(entry) ^ (28'h1 << bit_index);
      if (entry) force `PUFFIN_ENTRY_ADDRESS(1) = address_value;
      else force `PUFFIN_ENTRY_ADDRESS(0) = address_value;
    end else begin
      data_value = entry_data(entry) ^ (39'h1 << bit_index);
      if (entry) force `PUFFIN_ENTRY_DATA(1) = data_value;
      else force `PUFFIN_ENTRY_DATA(0) = data_value;
    end
  endtask

  task automatic release_entry(input int entry, input bit address);
    #(puffin_tb.period_ns / 2.0 - 0.15);
    if (address) begin
      if (entry) release `PUFFIN_ENTRY_ADDRESS(1);
      else release `PUFFIN_ENTRY_ADDRESS(0);
    end else begin
      if (entry) release `PUFFIN_ENTRY_DATA(1);
      else release `PUFFIN_ENTRY_DATA(0);
    end
    #0.05;
    if (!upset_held(entry, address)) puffin_tb.fail($sformatf("entry %0d lost the upset value on release", entry));
  endtask

  function automatic bit upset_held(input int entry, input bit address);
    return address ? entry_address(entry) === address_value : entry_data(entry) === data_value;
  endfunction

  // One bit of an entry upset while the entry waits behind the other for the bus. The word must
  // reach the bus and the memory as the store retired it, and no counter, status bit or
  // interrupt may change.
  task automatic store_upset(input int entry, input bit address, input int bit_index);
    logic [31:0] earlier [REGISTERS];
    logic [31:0] later [REGISTERS];
    logic [27:0] address_word;
    logic [38:0] data_word;
    logic [17:0] word;
    int unsigned waited;
    bit found;
    string what;

    wait_passes(WARM_PASSES);
    if (puffin_tb.dut.u_core.bus_error_pending !== 1'b0)
      puffin_tb.fail("the bus error interrupt is raised before the upset");
    read_registers(earlier);
    $display("%0.1f ns: before the upset:%s", $realtime, register_line(earlier));

    // a full-word store of the ring, queued behind the other entry
    found = 0;
    for (int i = 0; i < UPSET_LIMIT && !found; i++) begin
      next_cycle();
      address_word = entry_address(entry);
      found = behind(entry) && in_ring(address_word[17:0]) && address_word[21:18] == 4'hF;
    end
    if (!found) puffin_tb.fail($sformatf("no store of the ring queued in entry %0d in %0d cycles", entry, UPSET_LIMIT));
    data_word = entry_data(entry);
    word = address_word[17:0];
    what = $sformatf("an upset of %s in the store of %08h to word %05h", puffin_tb.upset_field, data_word[31:0], word);

    watch_word = word;
    pins_seen = 0;
    write_seen = 0;
    read_seen = 0;
    word_watch = 1;
    interrupt_watch = 1;
    force_entry(entry, address, bit_index);
    release_entry(entry, address);
    if (address)
      $display("%0.1f ns: %s, address codeword %07h made %07h", $realtime, what, address_word, address_value);
    else
      $display("%0.1f ns: %s, data codeword %010h made %010h", $realtime, what, data_word, data_value);

    // the entry keeps the upset until the bus unit takes its store
    waited = 0;
    while (queued(entry)) begin
      if (!upset_held(entry, address))
        puffin_tb.fail($sformatf("entry %0d changed while its store waited, after %s", entry, what));
      if (waited == UPSET_LIMIT)
        puffin_tb.fail($sformatf("entry %0d still waits %0d cycles after %s", entry, waited, what));
      next_cycle();
      waited++;
    end
    if (`PUFFIN_BUS.control.write_busy === 1'b1 && `PUFFIN_BUS.control.head[0] == entry[0])
      $display("%0.1f ns: the bus unit took entry %0d for its write after %0d cycles with the upset in it", $realtime,
               entry, waited);
    else
      $display("%0.1f ns: entry %0d left the queue after %0d cycles with no write started", $realtime, entry, waited);

    // the word on the pins, before the memory takes it, and then in the memory
    for (int i = 0; i < TRANSFER_LIMIT && !pins_seen; i++) next_cycle();
    if (!pins_seen)
      puffin_tb.fail($sformatf("no write of word %05h on the pins within %0d cycles of %s", word, TRANSFER_LIMIT,
                               what));
    if (pins_value !== data_word)
      puffin_tb.fail($sformatf("the pins write %010h to word %05h after %s, the store retired %010h", pins_value, word,
                               what, data_word));
    for (int i = 0; i < TRANSFER_LIMIT && !write_seen; i++) next_cycle();
    if (!write_seen) puffin_tb.fail($sformatf("the memory took no write of word %05h after %s", word, what));
    $display("%0.1f ns: the bus writes %08h with check bits %02h to word %05h", $realtime, write_value[31:0],
             write_value[38:32], word);
    $display("the reference's store at pc %08h is %08h to word %05h, with check bits %02h", puffin_tb.expected.pc,
             puffin_tb.expected.data, puffin_tb.expected.word, secded_check(puffin_tb.expected.data));

    for (int i = 0; i < TRANSFER_LIMIT && !read_seen; i++) next_cycle();
    if (!read_seen) puffin_tb.fail($sformatf("the program did not read word %05h back after %s", word, what));
    $display("%0.1f ns: the bus reads word %05h back as %08h with check bits %02h", $realtime, word, read_value[31:0],
             read_value[38:32]);
    word_watch = 0;

    wait_passes(CHECKED_PASSES);
    read_registers(later);
    $display("%0.1f ns: after the upset:%s", $realtime, register_line(later));
    for (int i = 0; i < REGISTERS; i++) begin
      if (later[i] !== earlier[i])
        puffin_tb.fail($sformatf("%s went from %08h to %08h over %s", REGISTER_NAME[i], earlier[i], later[i], what));
    end
    interrupt_watch = 0;
    $display("%0d passes stored and read back their words after the upset, and no register changed", CHECKED_PASSES);
  endtask

`undef PUFFIN_ENTRY_ADDRESS
`undef PUFFIN_ENTRY_DATA
`undef PUFFIN_STORE
`undef PUFFIN_BUS

endmodule

bind puffin_tb puffin_tb_upset_store u_store_probe (.clk(clk));
