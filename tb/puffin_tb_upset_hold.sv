`timescale 1ns/1ps

// Bound into puffin_tb by the upset bench for the runs of the fetch hold. The main bench runs only
// its own programs, so these runs start under a host test, and this module puts the program named
// by +program= in its place while rst_n is low and renames the test after it.
module puffin_tb_upset_hold (
  input logic clk
);

  import puffin_ref_pkg::*;

  localparam logic [6:0] REG_FETCH_CONTROL = 7'h15;
  localparam logic [6:0] REG_RECOVERY = 7'h08;

  // the loop of tests/upset/hold_upset.s and its notes
  localparam logic [19:0] LOOP_START = 20'h00400;
  localparam logic [19:0] LOOP_END = 20'h00480;
  localparam logic [13:0] LOOP_BEGUN = 14'd1;
  localparam logic [13:0] LOOP_ENDED = 14'd2;

  // passes of the loop: skipped while the caches fill, then equal to the reference before and after
  // the upset
  localparam int WARM_PASSES = 2;
  localparam int CHECKED_PASSES = 4;
  localparam int UPSET_LIMIT = 2000;
  localparam int HELD_LIMIT = 400;

`define PUFFIN_REGS puffin_tb.dut.u_core.u_regs
`define PUFFIN_ICACHE puffin_tb.dut.u_core.u_memsys.u_icache

  string program_name;
  logic [13:0] last_note;
  int unsigned notes_seen;
  bit work_done;

  // loop watch
  bit pattern_on;
  bit hold_off_expected;
  bit pass_started;
  bit previous_head;
  int unsigned passes;
  int unsigned held_fetches;
  int unsigned trace [$];
  int unsigned reference [$];

  initial begin
    last_note = '0;
    notes_seen = 0;
    work_done = 0;
    pattern_on = 0;
    hold_off_expected = 0;
    pass_started = 0;
    previous_head = 0;
    passes = 0;
    held_fetches = 0;
    if ($value$plusargs("program=%s", program_name)) begin
      @(negedge puffin_tb.rst_n);
      load_program();
      wait_note(LOOP_BEGUN);
      run_upset();
      work_done = 1;
    end
  end

  task automatic load_program();
    logic [31:0] words [16384];
    string path;
    path = {"tests/upset/", program_name, ".hex"};
    for (int i = 0; i < 16384; i++) words[i] = '0;
    $readmemh(path, words);
    if (words[0] == 0) puffin_tb.fail($sformatf("no program in %s", path));
    puffin_tb.sram.clear();
    for (int i = 0; i < 16384; i++) begin
      if (words[i] != 0) puffin_tb.sram.write_word(i, words[i]);
    end
    puffin_tb.restart_reference();
    puffin_tb.test = program_name;
  endtask

  // notes of the program, which the main bench takes as no action
  always @(puffin_tb.sram.transfer_done) begin
    if (puffin_tb.sram.transfer_write && puffin_tb.sram.transfer_word == MAILBOX_WORD &&
        puffin_tb.sram.transfer_data[31:24] == CMD_NOTE && puffin_tb.sram.transfer_data[5:0] == 6'd0) begin
      last_note = puffin_tb.sram.transfer_data[21:8];
      notes_seen++;
      if (last_note == LOOP_ENDED) begin
        pattern_on = 0;
        if (program_name != "" && !work_done)
          puffin_tb.fail($sformatf("the loop ended before the run of %s was done", puffin_tb.upset_field));
      end
    end
  end

  task automatic wait_note(input logic [13:0] note);
    wait (notes_seen > 0 && last_note == note);
  endtask

  task automatic run_upset();
    case (puffin_tb.upset_field)
      "fetch_control_copy0_off": fetch_control_upset(0, 1'b1);
      "fetch_control_copy1_off": fetch_control_upset(1, 1'b1);
      "fetch_control_copy2_off": fetch_control_upset(2, 1'b1);
      "fetch_control_copy0_on": fetch_control_upset(0, 1'b0);
      "fetch_control_copy1_on": fetch_control_upset(1, 1'b0);
      "fetch_control_copy2_on": fetch_control_upset(2, 1'b0);
      "hold_valid", "hold_index0", "hold_index0_alias", "hold_index8", "hold_parity0", "hold_parity1": hold_upset();
      default: puffin_tb.fail($sformatf("unknown upset field %s", puffin_tb.upset_field));
    endcase
  endtask

  // array enables and the fetch, sampled in the middle of the cycle
  function automatic bit fetching();
    return `PUFFIN_ICACHE.lookup_port === 1'b1 && `PUFFIN_ICACHE.fetch_req.valid === 1'b1;
  endfunction

  function automatic logic [3:0] enables();
    return {`PUFFIN_ICACHE.u_way0.g_512x64.u_macro.A_MEN, `PUFFIN_ICACHE.u_way1.g_512x64.u_macro.A_MEN,
            `PUFFIN_ICACHE.u_parity.g_512x16.u_macro.A_MEN, `PUFFIN_ICACHE.u_tag.g_256x32.u_macro.A_MEN};
  endfunction

  // Enables of a fetch in lookup, {way0, way1, parity, tag}: none for held data and tags, the tag
  // array alone for held data in a new set, or the parity array with one or both ways, with or
  // without the tag array.
  function automatic bit legal_enables(input logic [3:0] enabled);
    case (enabled)
      4'b0000, 4'b0001, 4'b1010, 4'b1011, 4'b0110, 4'b0111, 4'b1110, 4'b1111: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic bit data_read();
    return fetching() && enables()[1] === 1'b1;
  endfunction

  function automatic logic [19:0] fetch_address();
    return `PUFFIN_ICACHE.fetch_req.addr;
  endfunction

  function automatic bit in_loop(input logic [19:0] address);
    return address >= LOOP_START && address < LOOP_END - 20'd8;
  endfunction

  // One entry a cycle, {fetch, enables, word address}, from one fetch of the loop's first word to
  // the next. A held fetch enables none of the four arrays, and with HOLD_OFF set every fetch
  // enables all four.
  always @(negedge clk) begin
    bit fetch;
    bit head;
    logic [3:0] enabled;
    logic [19:0] address;
    if (pattern_on) begin
      fetch = fetching();
      enabled = enables();
      address = fetch_address();
      if (fetch && !legal_enables(enabled))
        puffin_tb.fail($sformatf("fetch of %05h enabled the I-cache arrays %b, not a pattern of lookup", address,
                                 enabled));
      if (fetch && hold_off_expected && enabled !== 4'b1111)
        puffin_tb.fail($sformatf("fetch of %05h enabled the I-cache arrays %b with HOLD_OFF set, not all four",
                                 address, enabled));
      if (fetch && enabled === 4'b0000) held_fetches++;
      head = fetch && address == LOOP_START;
      if (head && !previous_head) begin
        if (pass_started) pass_done();
        trace.delete();
        pass_started = 1;
      end
      previous_head = head;
      if (pass_started) trace.push_back({fetch, enabled, address[11:2]});
    end
  end

  function automatic void pass_done();
    passes++;
    if (passes == WARM_PASSES + 1) begin
      reference = trace;
      if (!hold_off_expected && !reference_holds())
        puffin_tb.fail("no fetch of the loop was held with the hold on, so the run shows nothing");
      $display("%0.1f ns: reference pass of the loop, %0d cycles", $realtime, reference.size());
    end else if (passes > WARM_PASSES + 1 && trace != reference) begin
      puffin_tb.fail($sformatf("pass %0d of the loop fetched otherwise than the reference pass, from cycle %0d on",
                               passes, first_difference()));
    end
  endfunction

  function automatic bit reference_holds();
    foreach (reference[i]) begin
      if (reference[i][14] && reference[i][13:10] == 4'b0000) return 1;
    end
    return 0;
  endfunction

  function automatic int first_difference();
    for (int i = 0; i < trace.size() && i < reference.size(); i++) begin
      if (trace[i] != reference[i]) return i;
    end
    return trace.size() < reference.size() ? trace.size() : reference.size();
  endfunction

  task automatic wait_passes(input int unsigned count);
    int unsigned limit;
    limit = passes + count;
    wait (passes >= limit);
  endtask

  task automatic read_fetch_control(input logic expected, input string when);
    logic [31:0] data;
    puffin_tb.spi.read(REG_FETCH_CONTROL, data);
    if (data !== {31'b0, expected})
      puffin_tb.fail($sformatf("FETCH_CONTROL reads %08h %s, expected %08h", data, when, {31'b0, expected}));
  endtask

  // Copies of FETCH_CONTROL. The upset falls in a data read of the first word of a pair, so the
  // fetch after it would change if the vote moved: with the hold on it would read the arrays, and
  // with the hold off it would be held.
  logic [0:0] copy_value;

`ifdef PUFFIN_UPSET_UNGUARDED
  // bad input: every copy upset at once
`define PUFFIN_UPSET_FETCH_COPY(copy) \
    copy_value = ~`PUFFIN_REGS.u_fetch_control.copy; \
    force `PUFFIN_REGS.u_fetch_control.copy0_q = copy_value; \
    force `PUFFIN_REGS.u_fetch_control.copy1_q = copy_value; \
    force `PUFFIN_REGS.u_fetch_control.copy2_q = copy_value; \
    #(puffin_tb.period_ns / 2.0 - 0.1); \
    release `PUFFIN_REGS.u_fetch_control.copy0_q; \
    release `PUFFIN_REGS.u_fetch_control.copy1_q; \
    release `PUFFIN_REGS.u_fetch_control.copy2_q;
`else
`define PUFFIN_UPSET_FETCH_COPY(copy) \
    copy_value = ~`PUFFIN_REGS.u_fetch_control.copy; \
    force `PUFFIN_REGS.u_fetch_control.copy = copy_value; \
    #(puffin_tb.period_ns / 2.0 - 0.1); \
    release `PUFFIN_REGS.u_fetch_control.copy;
`endif

  task automatic fetch_control_upset(input int copy, input bit hold_off);
    bit found;
    hold_off_expected = hold_off;
    if (hold_off) puffin_tb.spi_write(REG_FETCH_CONTROL, 32'h1);
    read_fetch_control(hold_off, "before the upset");
    pattern_on = 1;
    wait_passes(WARM_PASSES + 1 + CHECKED_PASSES);

    found = 0;
    for (int i = 0; i < UPSET_LIMIT && !found; i++) begin
      @(negedge clk);
      found = data_read() && fetch_address()[2] == 1'b0 && in_loop(fetch_address());
    end
    if (!found) puffin_tb.fail($sformatf("no data read of the loop in %0d cycles", UPSET_LIMIT));
    case (copy)
      0: begin
        `PUFFIN_UPSET_FETCH_COPY(copy0_q)
      end
      1: begin
        `PUFFIN_UPSET_FETCH_COPY(copy1_q)
      end
      default: begin
        `PUFFIN_UPSET_FETCH_COPY(copy2_q)
      end
    endcase
    $display("%0.1f ns: upset of %s, pass %0d of the loop", $realtime, puffin_tb.upset_field, passes);

    @(posedge clk);
    #0.1;
    if (`PUFFIN_REGS.u_fetch_control.copy0_q !== hold_off || `PUFFIN_REGS.u_fetch_control.copy1_q !== hold_off ||
        `PUFFIN_REGS.u_fetch_control.copy2_q !== hold_off)
      puffin_tb.fail($sformatf("copies of FETCH_CONTROL hold %b%b%b after the upset, expected %b in each",
                               `PUFFIN_REGS.u_fetch_control.copy2_q, `PUFFIN_REGS.u_fetch_control.copy1_q,
                               `PUFFIN_REGS.u_fetch_control.copy0_q, hold_off));
    wait_passes(CHECKED_PASSES + 1);
    read_fetch_control(hold_off, "after the upset");
    $display("%0d passes of the loop fetched as the reference pass, %0d fetches held", passes - WARM_PASSES - 1,
             held_fetches);
  endtask

`undef PUFFIN_UPSET_FETCH_COPY

  // The hold register {valid, index} is upset while the loop runs from it, in a held fetch of the
  // second word of an even pair. Index bit 0 is also upset in the data read of the next word, where
  // it makes that read a false hold of the word that the data arrays still show.
  logic [9:0] hold_value;
  logic [1:0] parity_value;

  function automatic bit held_fetch();
    return fetching() && enables() === 4'b0000 && `PUFFIN_ICACHE.u_hold.q[9] === 1'b1 &&
           fetch_address()[3:2] == 2'b01 && in_loop(fetch_address());
  endfunction

  function automatic bit read_after_hold();
    return data_read() && `PUFFIN_ICACHE.u_hold.q[9] === 1'b1 &&
           `PUFFIN_ICACHE.u_hold.q[8:0] === fetch_address()[11:3] - 9'd1 && fetch_address()[3:2] == 2'b10 &&
           in_loop(fetch_address());
  endfunction

  task automatic hold_upset();
    logic [31:0] earlier;
    logic [9:0] mask;
    bit found;
    bit parity;
    bit false_match;
    string what;

    case (puffin_tb.upset_field)
      "hold_valid": mask = 10'h200;
      "hold_index0", "hold_index0_alias": mask = 10'h001;
      "hold_index8": mask = 10'h100;
      "hold_parity0": mask = 10'h001;
      default: mask = 10'h002;
    endcase
    parity = puffin_tb.upset_field inside {"hold_parity0", "hold_parity1"};
    false_match = puffin_tb.upset_field == "hold_index0_alias";
    if ($bits(`PUFFIN_ICACHE.u_hold.q) != 10 || $bits(`PUFFIN_ICACHE.u_hold.q_parity) != 2)
      puffin_tb.fail($sformatf("the hold register has %0d bits and %0d parity bits, the run expects 10 and 2",
                               $bits(`PUFFIN_ICACHE.u_hold.q), $bits(`PUFFIN_ICACHE.u_hold.q_parity)));
    puffin_tb.spi_read(REG_RECOVERY, earlier);
    repeat (200) @(posedge clk);

    found = 0;
    for (int i = 0; i < UPSET_LIMIT && !found; i++) begin
      @(negedge clk);
      found = false_match ? read_after_hold() : held_fetch();
    end
    if (!found)
      puffin_tb.fail($sformatf("no %s of the loop in %0d cycles",
                               false_match ? "data read after a held word" : "held fetch", UPSET_LIMIT));
    what = $sformatf("an upset of %s in the %s of %05h", puffin_tb.upset_field,
                     false_match ? "data read" : "held fetch", fetch_address());

    if (parity) begin
      parity_value = `PUFFIN_ICACHE.u_hold.q_parity ^ mask[1:0];
      force `PUFFIN_ICACHE.u_hold.q_parity = parity_value;
      #(puffin_tb.period_ns / 2.0 - 0.1);
      release `PUFFIN_ICACHE.u_hold.q_parity;
      #0.05;
      if (`PUFFIN_ICACHE.u_hold.q_parity !== parity_value) puffin_tb.fail("the hold parity lost the upset value on release");
    end else begin
      hold_value = `PUFFIN_ICACHE.u_hold.q ^ mask;
      force `PUFFIN_ICACHE.u_hold.q = hold_value;
      #(puffin_tb.period_ns / 2.0 - 0.1);
      release `PUFFIN_ICACHE.u_hold.q;
      #0.05;
      if (`PUFFIN_ICACHE.u_hold.q !== hold_value) puffin_tb.fail("the hold register lost the upset value on release");
    end
`ifdef PUFFIN_UPSET_UNGUARDED
    // bad input: the hold register's check is kept quiet from here on
    force `PUFFIN_ICACHE.u_hold.error = 1'b0;
`endif
    $display("%0.1f ns: %s", $realtime, what);

    @(posedge clk);
    #0.1;
    if (`PUFFIN_ICACHE.u_hold.error !== 1'b1) puffin_tb.fail($sformatf("the hold register did not flag %s", what));
    puffin_tb.one_recovery(earlier, what);

    found = 0;
    for (int i = 0; i < HELD_LIMIT && !found; i++) begin
      @(negedge clk);
      found = fetching() && enables() === 4'b0000;
    end
    if (!found) puffin_tb.fail($sformatf("no fetch was held in the %0d cycles after the recovery", HELD_LIMIT));
  endtask

`undef PUFFIN_ICACHE
`undef PUFFIN_REGS

endmodule

bind puffin_tb puffin_tb_upset_hold u_hold_probe (.clk(clk));
