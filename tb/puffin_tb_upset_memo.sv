`timescale 1ns/1ps

// Bound into puffin_tb by the upset bench for the runs of the tag hold and the way memo. As for the
// runs of the fetch hold, the main bench starts a host test, and this module puts the program
// named by +program= in its place while rst_n is low and renames the test after it.
module puffin_tb_upset_memo (
  input logic clk
);

  import puffin_ref_pkg::*;

  localparam logic [6:0] REG_RECOVERY = 7'h08;

  // the two blocks of tests/upset/memo_upset.s and its notes
  localparam logic [19:0] FIRST_START = 20'h00410;
  localparam logic [19:0] FIRST_END = 20'h00458;
  localparam logic [19:0] SECOND_START = 20'h01400;
  localparam logic [19:0] SECOND_END = 20'h0145C;
  localparam logic [19:0] CROSSING = 20'h01410;
  localparam logic [13:0] LOOP_BEGUN = 14'd1;
  localparam logic [13:0] LOOP_ENDED = 14'd2;

  // lines of tests/upset/evict_upset.s, all but HEAD in set 0x60
  localparam logic [19:0] TARGET_START = 20'h02600;
  localparam logic [19:0] HEAD_START = 20'h035F0;
  localparam logic [19:0] SHADOW_START = 20'h03600;
  localparam logic [7:0] EVICT_SET = 8'h60;
  localparam int EVICT_REFILLS = 3;

  localparam int WARM_PASSES = 3;
  localparam int CHECKED_PASSES = 4;
  localparam int UPSET_LIMIT = 4000;
  localparam int HISTORY = 3;

  // fields of the ways register {memo_valid, held_ways, id_ways, if_ways}
  localparam int IF_WAYS = 0;
  localparam int ID_WAYS = 2;
  localparam int HELD_WAYS = 4;
  localparam int MEMO_VALID = 6;

  // I-cache states
  localparam logic [2:0] STATE_INVAL = 3'd2;
  localparam logic [2:0] STATE_START = 3'd3;
  localparam logic [2:0] STATE_REFILL = 3'd4;

`define PUFFIN_ICACHE puffin_tb.dut.u_core.u_memsys.u_icache

  typedef struct packed {
    logic [2:0]  state;
    logic        fetch;
    logic        hold;
    logic        tag_hold;
    logic [1:0]  ways;
    logic [3:0]  enabled;
    logic [19:0] address;
  } request_t;

  string program_name;
  logic [31:0] program_words [16384];
  logic [13:0] last_note;
  int unsigned notes_seen;
  bit work_done;
  bit evicting;
  logic [19:0] loop_head;

  // loop watch
  bit watching;
  bit previous_head;
  int unsigned passes;
  int unsigned pass_reads [2];
  int unsigned last_pass_reads [2];
  int unsigned pass_refills;
  int unsigned last_pass_refills;
  int unsigned retries;
  request_t history [HISTORY];

  initial begin
    last_note = '0;
    notes_seen = 0;
    work_done = 0;
    watching = 0;
    previous_head = 0;
    passes = 0;
    pass_refills = 0;
    last_pass_refills = 0;
    retries = 0;
    for (int way = 0; way < 2; way++) begin
      pass_reads[way] = 0;
      last_pass_reads[way] = 0;
    end
    for (int i = 0; i < HISTORY; i++) history[i] = '0;
    if ($value$plusargs("program=%s", program_name)) begin
      evicting = program_name == "evict_upset";
      loop_head = evicting ? HEAD_START : FIRST_START;
      @(negedge puffin_tb.rst_n);
      load_program();
      wait_note(LOOP_BEGUN);
      watching = 1;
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

  // notes of the program, which the main bench takes as no action
  always @(puffin_tb.sram.transfer_done) begin
    if (puffin_tb.sram.transfer_write && puffin_tb.sram.transfer_word == MAILBOX_WORD &&
        puffin_tb.sram.transfer_data[31:24] == CMD_NOTE && puffin_tb.sram.transfer_data[5:0] == 6'd0) begin
      last_note = puffin_tb.sram.transfer_data[21:8];
      notes_seen++;
      if (last_note == LOOP_ENDED) begin
        watching = 0;
        if (program_name != "" && !work_done)
          puffin_tb.fail($sformatf("the loop ended before the run of %s was done", puffin_tb.upset_field));
      end
    end
  end

  task automatic wait_note(input logic [13:0] note);
    wait (notes_seen > 0 && last_note == note);
  endtask

  // array enables and the request, sampled in the middle of the cycle
  function automatic logic [3:0] enables();
    return {`PUFFIN_ICACHE.u_way0.g_512x64.u_macro.A_MEN, `PUFFIN_ICACHE.u_way1.g_512x64.u_macro.A_MEN,
            `PUFFIN_ICACHE.u_parity.g_512x16.u_macro.A_MEN, `PUFFIN_ICACHE.u_tag.g_256x32.u_macro.A_MEN};
  endfunction

  function automatic request_t request_now();
    request_t request;
    request.state = `PUFFIN_ICACHE.state;
    request.fetch = `PUFFIN_ICACHE.lookup_port === 1'b1 && `PUFFIN_ICACHE.fetch_req.valid === 1'b1;
    request.hold = `PUFFIN_ICACHE.fetch_req.hold;
    request.tag_hold = `PUFFIN_ICACHE.fetch_req.tag_hold;
    request.ways = `PUFFIN_ICACHE.fetch_req.ways;
    request.enabled = enables();
    request.address = `PUFFIN_ICACHE.fetch_req.addr;
    return request;
  endfunction

  function automatic bit in_loop(input logic [19:0] address);
    return (address >= FIRST_START && address < FIRST_END) || (address >= SECOND_START && address < SECOND_END);
  endfunction

  function automatic logic [1:0] one_hot(input int way);
    return way ? 2'b10 : 2'b01;
  endfunction

  // a read of one way and the parity array, with the tag array held
  function automatic bit one_way(input request_t request, input int way);
    return request.fetch && request.hold === 1'b0 && request.tag_hold === 1'b1 && request.ways === one_hot(way) &&
           request.enabled === (way ? 4'b0110 : 4'b1010) && in_loop(request.address);
  endfunction

  // ways of a tag word whose tag equals that of the address
  function automatic logic [1:0] tag_hits(input logic [20:0] tag_word, input logic [19:0] address);
    return {tag_word[18] && tag_word[17:10] == address[19:12], tag_word[8] && tag_word[7:0] == address[19:12]};
  endfunction

  function automatic logic [31:0] memory_word(input logic [19:0] address);
    return program_words[address[15:2]];
  endfunction

  // passes counted from one fetch of the loop's first word to the next, one-way reads, refills of
  // set 0x60 and retries
  always @(negedge clk) begin
    request_t request;
    bit head;
    request = request_now();
    for (int i = HISTORY - 1; i > 0; i--) history[i] = history[i - 1];
    history[0] = request;
    if (watching) begin
      head = request.fetch && request.address == loop_head;
      if (head && !previous_head) begin
        passes++;
        last_pass_reads = pass_reads;
        last_pass_refills = pass_refills;
        pass_reads[0] = 0;
        pass_reads[1] = 0;
        pass_refills = 0;
      end
      previous_head = head;
      for (int way = 0; way < 2; way++) begin
        if (one_way(request, way)) pass_reads[way]++;
      end
      if (request.state === STATE_START && `PUFFIN_ICACHE.line[7:0] === EVICT_SET) pass_refills++;
      if (`PUFFIN_ICACHE.fetch_rsp.retry === 1'b1) retries++;
    end
  end

  task automatic wait_passes(input int unsigned count);
    int unsigned limit;
    limit = passes + count;
    wait (passes >= limit);
  endtask

  // the watch above has taken this cycle's request into the history
  task automatic next_cycle();
    @(negedge clk);
    #0.01;
  endtask

  task automatic run_upset();
    if ($bits(`PUFFIN_ICACHE.u_tag_hold.q) != 9 || $bits(`PUFFIN_ICACHE.u_ways.q) != 7)
      puffin_tb.fail($sformatf("the tag hold has %0d bits and the ways register %0d, the runs expect 9 and 7",
                               $bits(`PUFFIN_ICACHE.u_tag_hold.q), $bits(`PUFFIN_ICACHE.u_ways.q)));
    wait_passes(WARM_PASSES);

    if (evicting) begin
      if (last_pass_refills < EVICT_REFILLS)
        puffin_tb.fail($sformatf("a pass of the loop refilled set %02h %0d times", EVICT_SET, last_pass_refills));
      $display("%0.1f ns: pass %0d of the loop refilled set %02h %0d times", $realtime, passes - 1, EVICT_SET,
               last_pass_refills);
      case (puffin_tb.upset_field)
        "tag_valid_set_refill": refill_valid_upset();
        "tag_valid_set_recovery": recovery_valid_upset();
        "tag_valid_set_fill": fill_valid_upset();
        "tag_valid_set_restart": restart_valid_upset();
        default: puffin_tb.fail($sformatf("unknown upset field %s for %s", puffin_tb.upset_field, program_name));
      endcase
      return;
    end

    if (last_pass_reads[0] == 0 || last_pass_reads[1] == 0)
      puffin_tb.fail($sformatf("a pass of the loop read way 0 alone %0d times and way 1 alone %0d times",
                               last_pass_reads[0], last_pass_reads[1]));
    $display("%0.1f ns: pass %0d of the loop read way 0 alone %0d times and way 1 alone %0d times, %0d retries so far",
             $realtime, passes - 1, last_pass_reads[0], last_pass_reads[1], retries);
    case (puffin_tb.upset_field)
      "tag_valid": tag_upset(9'h100);
      "tag_index0": tag_upset(9'h001);
      "tag_index7": tag_upset(9'h080);
      "tag_index0_alias": alias_upset();
      "memo_valid": memo_upset();
      "if_way0_set": ways_upset(IF_WAYS, 0, 1'b1);
      "if_way0_clear": ways_upset(IF_WAYS, 0, 1'b0);
      "if_way1_set": ways_upset(IF_WAYS, 1, 1'b1);
      "if_way1_clear": ways_upset(IF_WAYS, 1, 1'b0);
      "id_way0_set": ways_upset(ID_WAYS, 0, 1'b1);
      "id_way0_clear": ways_upset(ID_WAYS, 0, 1'b0);
      "id_way1_set": ways_upset(ID_WAYS, 1, 1'b1);
      "id_way1_clear": ways_upset(ID_WAYS, 1, 1'b0);
      "held_way0_set": ways_upset(HELD_WAYS, 0, 1'b1);
      "held_way0_clear": ways_upset(HELD_WAYS, 0, 1'b0);
      "held_way1_set": ways_upset(HELD_WAYS, 1, 1'b1);
      "held_way1_clear": ways_upset(HELD_WAYS, 1, 1'b0);
      default: puffin_tb.fail($sformatf("unknown upset field %s", puffin_tb.upset_field));
    endcase
  endtask

  // upsets, forced in the middle of a cycle and released just before the edge that ends it
  logic [8:0] tag_value;
  logic [6:0] ways_value;

  task automatic force_tag_hold(input logic [8:0] mask);
    tag_value = `PUFFIN_ICACHE.u_tag_hold.q ^ mask;
    force `PUFFIN_ICACHE.u_tag_hold.q = tag_value;
`ifdef PUFFIN_UPSET_UNGUARDED
    // bad input: the check of the tag hold is kept quiet from here on
    force `PUFFIN_ICACHE.u_tag_hold.error = 1'b0;
`endif
  endtask

  task automatic release_tag_hold();
    #(puffin_tb.period_ns / 2.0 - 0.15);
    release `PUFFIN_ICACHE.u_tag_hold.q;
    #0.05;
    if (`PUFFIN_ICACHE.u_tag_hold.q !== tag_value) puffin_tb.fail("the tag hold lost the upset value on release");
  endtask

  task automatic force_ways(input int bit_index);
    ways_value = `PUFFIN_ICACHE.u_ways.q ^ (7'h01 << bit_index);
    force `PUFFIN_ICACHE.u_ways.q = ways_value;
`ifdef PUFFIN_UPSET_UNGUARDED
    // bad input: the check of the ways register is kept quiet from here on, and so is the retry
    // of a hit in a way that was not read
    force `PUFFIN_ICACHE.u_ways.error = 1'b0;
    force `PUFFIN_ICACHE.unread_hit = 1'b0;
`endif
  endtask

  task automatic release_ways();
    #(puffin_tb.period_ns / 2.0 - 0.15);
    release `PUFFIN_ICACHE.u_ways.q;
    #0.05;
    if (`PUFFIN_ICACHE.u_ways.q !== ways_value) puffin_tb.fail("the ways register lost the upset value on release");
  endtask

  task automatic search_failed(input string moment);
    puffin_tb.fail($sformatf("no %s in %0d cycles of the loop", moment, UPSET_LIMIT));
  endtask

  // The edge after the upset must flag it. With nothing guarding the upset the loop first runs on
  // and stores its results, so that a wrong word shows there before the missing flag fails the run.
  task automatic flag_and_recovery(input bit flagged, input string unit, input logic [31:0] earlier,
                                   input string what);
`ifdef PUFFIN_UPSET_UNGUARDED
    wait_passes(CHECKED_PASSES);
`endif
    if (!flagged) puffin_tb.fail($sformatf("the %s did not flag %s", unit, what));
    $display("the %s flagged the upset at the edge after it", unit);
    puffin_tb.one_recovery(earlier, what);
    wait_passes(2);
    // an invalidation by the recovery can leave the eviction loop refilling its three lines over
    // two passes
    if (evicting && last_pass_refills == 0)
      puffin_tb.fail($sformatf("after the recovery a pass refilled set %02h %0d times", EVICT_SET, last_pass_refills));
    if (!evicting && (last_pass_reads[0] == 0 || last_pass_reads[1] == 0))
      puffin_tb.fail($sformatf("after the recovery a pass read way 0 alone %0d times and way 1 alone %0d times",
                               last_pass_reads[0], last_pass_reads[1]));
    wait_passes(CHECKED_PASSES);
    if (evicting)
      $display("%0d passes stored their results after the upset, the last with %0d refills of set %02h",
               CHECKED_PASSES + 2, last_pass_refills, EVICT_SET);
    else
      $display("%0d passes stored their results after the upset, the last with %0d reads of way 0 alone and %0d of way 1",
               CHECKED_PASSES + 2, last_pass_reads[0], last_pass_reads[1]);
    $display("%0d retries in all", retries);
  endtask

  // Tag hold {valid, index} in a one-way read from the held set. The upset makes the held set
  // differ from the fetch's own, so the fetch must read the tag array and both ways.
  task automatic tag_upset(input logic [8:0] mask);
    logic [31:0] earlier;
    request_t request;
    bit found;
    bit flagged;
    string what;

    puffin_tb.spi_read(REG_RECOVERY, earlier);
    found = 0;
    for (int i = 0; i < UPSET_LIMIT && !found; i++) begin
      next_cycle();
      request = history[0];
      found = (one_way(request, 0) || one_way(request, 1)) &&
              `PUFFIN_ICACHE.u_tag_hold.q === {1'b1, request.address[11:4]};
    end
    if (!found) search_failed("one-way read from the held set");
    what = $sformatf("an upset of %s in the one-way read of %05h", puffin_tb.upset_field, request.address);

    force_tag_hold(mask);
    #0.05;
    if (`PUFFIN_ICACHE.fetch_req.tag_hold !== 1'b0 || enables() !== 4'b1111)
      puffin_tb.fail($sformatf("after %s the fetch enables the arrays %b, not all of them", what, enables()));
    release_tag_hold();
    $display("%0.1f ns: %s, which makes the fetch read all four arrays", $realtime, what);

    @(posedge clk);
    #0.1;
    flagged = `PUFFIN_ICACHE.u_tag_hold.error === 1'b1;
    flag_and_recovery(flagged, "tag hold", earlier, what);
  endtask

  // Index bit 0 upset as the loop crosses from set 0x40, whose line in way 0 has the tag of the
  // crossing, into set 0x41, whose line of that tag is in way 1. The held set then names the
  // crossing's set while the tag output holds set 0x40, so the fetch skips the tag array, reads way
  // 0 alone, and ID takes the word of the other block from way 0.
  task automatic alias_upset();
    logic [31:0] earlier;
    request_t request;
    logic [1:0] stale;
    bit found;
    bit flagged;
    string what;

    puffin_tb.spi_read(REG_RECOVERY, earlier);
    found = 0;
    for (int i = 0; i < UPSET_LIMIT && !found; i++) begin
      next_cycle();
      request = history[0];
      stale = tag_hits(`PUFFIN_ICACHE.tag_q, request.address);
      found = request.fetch && request.address == CROSSING && request.tag_hold === 1'b0 && request.hold === 1'b0 &&
              `PUFFIN_ICACHE.u_tag_hold.q === {1'b1, request.address[11:4] ^ 8'h01} &&
              `PUFFIN_ICACHE.u_ways.q[MEMO_VALID] === 1'b1 && stale === 2'b01;
    end
    if (!found) search_failed("crossing into set 0x41 with set 0x40 at the tag output");
    what = $sformatf("an upset of %s in the fetch of %05h", puffin_tb.upset_field, request.address);

    force_tag_hold(9'h001);
    #0.05;
    if (`PUFFIN_ICACHE.fetch_req.tag_hold !== 1'b1 || `PUFFIN_ICACHE.fetch_req.ways !== 2'b01 || enables() !== 4'b1010)
      puffin_tb.fail($sformatf("after %s the fetch enables the arrays %b, not way 0 and the parity array", what,
                               enables()));
    release_tag_hold();
    $display("%0.1f ns: %s, which makes the fetch skip the tag array and read way 0 alone", $realtime, what);

    @(posedge clk);
    #0.1;
    flagged = `PUFFIN_ICACHE.u_tag_hold.error === 1'b1;

    repeat (2) next_cycle();
    if (`PUFFIN_ICACHE.id_addr !== request.address[19:2] || `PUFFIN_ICACHE.fetch_rsp.ready !== 1'b1 ||
        `PUFFIN_ICACHE.fetch_rsp.instr === memory_word(request.address))
      puffin_tb.fail($sformatf("after %s ID did not take a wrong word for %05h", what, request.address));
    $display("%0.1f ns: ID takes %08h for %05h, whose word is %08h", $realtime, `PUFFIN_ICACHE.fetch_rsp.instr,
             request.address, memory_word(request.address));

    flag_and_recovery(flagged, "tag hold", earlier, what);
  endtask

  // memo_valid set in the cycle after a tag read, while the tag output still holds the set read
  // before. After the inner loop's branch back into set 0x40 that is set 0x42, whose tags put the
  // next word in way 1, whereas set 0x40 holds it in way 0.
  task automatic memo_upset();
    logic [31:0] earlier;
    request_t request;
    logic [1:0] stale;
    logic [1:0] actual;
    bit found;
    bit flagged;
    string what;

    puffin_tb.spi_read(REG_RECOVERY, earlier);
    found = 0;
    for (int i = 0; i < UPSET_LIMIT && !found; i++) begin
      next_cycle();
      request = history[0];
      stale = tag_hits(`PUFFIN_ICACHE.tag_q, request.address);
      actual = tag_hits(`PUFFIN_ICACHE.tag_rdata[20:0], request.address);
      found = request.fetch && request.hold === 1'b0 && request.tag_hold === 1'b1 && request.ways === 2'b11 &&
              in_loop(request.address) && `PUFFIN_ICACHE.u_ways.q[MEMO_VALID] === 1'b0 &&
              (stale == 2'b01 || stale == 2'b10) && actual != stale;
    end
    if (!found) search_failed("read from the held set with a stale tag output");
    what = $sformatf("an upset of %s in the read of %05h", puffin_tb.upset_field, request.address);

    force_ways(MEMO_VALID);
    #0.05;
    if (`PUFFIN_ICACHE.fetch_req.ways !== stale)
      puffin_tb.fail($sformatf("after %s the fetch reads the ways %b, not %b", what, `PUFFIN_ICACHE.fetch_req.ways,
                               stale));
    release_ways();
    $display("%0.1f ns: %s, which makes the fetch read the ways %b where the line is in %b", $realtime, what, stale,
             actual);

    @(posedge clk);
    #0.1;
    flagged = `PUFFIN_ICACHE.u_ways.error === 1'b1;

    repeat (2) next_cycle();
    if (`PUFFIN_ICACHE.id_addr !== request.address[19:2])
      puffin_tb.fail($sformatf("after %s ID has another fetch", what));
    id_outcome(request.address, 1'b1, what);
    flag_and_recovery(flagged, "ways register", earlier, what);
  endtask

  // ID of the fetch whose ways were upset: with a hit in a way that was not read it must repeat the
  // fetch, and otherwise it must take the word of the read way
  task automatic id_outcome(input logic [19:0] address, input bit unread, input string what);
    bit retried;
    retried = `PUFFIN_ICACHE.fetch_rsp.retry === 1'b1;
`ifdef PUFFIN_UPSET_UNGUARDED
    if (retried)
      puffin_tb.fail($sformatf("after %s ID repeats the fetch of %05h with its retry held off", what, address));
    if (`PUFFIN_ICACHE.fetch_rsp.ready === 1'b1)
      $display("%0.1f ns: ID takes %08h for %05h, whose word is %08h", $realtime, `PUFFIN_ICACHE.fetch_rsp.instr,
               address, memory_word(address));
`else
    if (unread && !retried)
      puffin_tb.fail($sformatf("after %s ID hits a way that was not read and does not repeat the fetch of %05h", what,
                               address));
    if (!unread && (retried || `PUFFIN_ICACHE.fetch_rsp.ready !== 1'b1 ||
                    `PUFFIN_ICACHE.fetch_rsp.instr !== memory_word(address)))
      puffin_tb.fail($sformatf("after %s ID does not take the word of %05h from the way that was read", what,
                               address));
    if (unread) $display("%0.1f ns: ID repeats the fetch of %05h", $realtime, address);
    else $display("%0.1f ns: ID takes the word of %05h from the way that was read", $realtime, address);
`endif
  endtask

  // One way-read bit of a one-way read, set for the way that was not read or cleared for the way
  // that was. IF and ID bits are upset while the read is in that stage, and a held bit in the held
  // fetch that follows the read, which takes its ways from the held bits.
  task automatic ways_upset(input int field, input int way, input bit set);
    logic [31:0] earlier;
    logic [1:0] read;
    int read_way;
    int bit_index;
    int age;
    request_t request;
    bit found;
    bit flagged;
    string what;

    read_way = set ? 1 - way : way;
    read = one_hot(read_way);
    bit_index = field + way;
    age = field == ID_WAYS ? 2 : 1;

    puffin_tb.spi_read(REG_RECOVERY, earlier);
    found = 0;
    for (int i = 0; i < UPSET_LIMIT && !found; i++) begin
      next_cycle();
      request = history[age];
      if (!one_way(request, read_way)) continue;
      case (field)
        IF_WAYS: found = `PUFFIN_ICACHE.u_ways.q[IF_WAYS +: 2] === read && `PUFFIN_ICACHE.if_read === 1'b1 &&
                         `PUFFIN_ICACHE.if_addr === request.address[19:2];
        ID_WAYS: found = `PUFFIN_ICACHE.u_ways.q[ID_WAYS +: 2] === read && `PUFFIN_ICACHE.id_read === 1'b1 &&
                         `PUFFIN_ICACHE.id_addr === request.address[19:2];
        default: found = `PUFFIN_ICACHE.u_ways.q[HELD_WAYS +: 2] === read && history[0].fetch &&
                         history[0].hold === 1'b1 && history[0].address == request.address + 20'd4;
      endcase
    end
    if (!found) search_failed($sformatf("one-way read of way %0d", read_way));
    if (field == HELD_WAYS) request = history[0];
    what = $sformatf("an upset of %s in the %s of %05h", puffin_tb.upset_field,
                     field == HELD_WAYS ? "held fetch" : "read", request.address);

    force_ways(bit_index);
    release_ways();
    $display("%0.1f ns: %s, way %0d read alone", $realtime, what, read_way);

    // the ID lookup of this cycle sees the upset bits until the edge
    if (field == ID_WAYS) id_outcome(request.address, !set, what);

    @(posedge clk);
    #0.1;
    flagged = `PUFFIN_ICACHE.u_ways.error === 1'b1;

    if (field != ID_WAYS) begin
      next_cycle();
      if (field == HELD_WAYS && `PUFFIN_ICACHE.u_ways.q[IF_WAYS +: 2] !== ways_value[HELD_WAYS +: 2])
        puffin_tb.fail($sformatf("after %s the held fetch reads its word from the ways %b, not %b", what,
                                 `PUFFIN_ICACHE.u_ways.q[IF_WAYS +: 2], ways_value[HELD_WAYS +: 2]));
      if (field == HELD_WAYS) next_cycle();
      if (`PUFFIN_ICACHE.id_addr !== request.address[19:2] || `PUFFIN_ICACHE.id_read !== 1'b1)
        puffin_tb.fail($sformatf("after %s the fetch of %05h is not in ID", what, request.address));
      if (`PUFFIN_ICACHE.u_ways.q[ID_WAYS +: 2] !== (set ? 2'b11 : 2'b00))
        puffin_tb.fail($sformatf("after %s ID reads the ways %b", what, `PUFFIN_ICACHE.u_ways.q[ID_WAYS +: 2]));
      id_outcome(request.address, !set, what);
    end

    flag_and_recovery(flagged, "ways register", earlier, what);
  endtask

  // tag word of a set as the array holds it
  function automatic logic [20:0] stored_tags(input logic [7:0] set);
    return `PUFFIN_ICACHE.u_tag.g_256x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[set][20:0];
  endfunction

  // A fetch in set 0x60 that reads the tag array with the valid flag clear, while the array output
  // still shows the fetch's tag in a way that a refill has since given to another line
  function automatic bit stale_fetch(input request_t request);
    logic [1:0] stale;
    stale = tag_hits(`PUFFIN_ICACHE.tag_rdata[20:0], request.address);
    return request.fetch && request.hold === 1'b0 && request.tag_hold === 1'b0 &&
           request.address[11:4] == EVICT_SET && `PUFFIN_ICACHE.u_tag_hold.q[8] === 1'b0 &&
           $onehot(stale) && stale != tag_hits(stored_tags(EVICT_SET), request.address);
  endfunction

  logic [9:0] hold_value;

  // index bit 0 of the fetch hold, pipeline register 663, to start a recovery
  task automatic start_recovery(input string moment);
    hold_value = `PUFFIN_ICACHE.u_hold.q ^ 10'h001;
    force `PUFFIN_ICACHE.u_hold.q = hold_value;
    #(puffin_tb.period_ns / 2.0 - 0.15);
    release `PUFFIN_ICACHE.u_hold.q;
    #0.05;
    if (`PUFFIN_ICACHE.u_hold.q !== hold_value) puffin_tb.fail("the fetch hold lost the upset value on release");
    $display("%0.1f ns: an upset of the fetch hold's index bit 0 %s starts a recovery", $realtime, moment);
    @(posedge clk);
    #0.1;
    if (`PUFFIN_ICACHE.u_hold.error !== 1'b1) puffin_tb.fail($sformatf("the fetch hold did not flag its upset %s", moment));
    puffin_tb.expected_recoveries++;
  endtask

  // Valid set with the set of a fetch that reads the tag array. The fetch then skips the array, and
  // ID compares the stale tags and takes the word of another line from the way they show.
  task automatic stale_upset(input logic [31:0] earlier, input request_t request, input string what);
    logic [1:0] stale;
    logic [3:0] enabled;
    bit flagged;

    stale = tag_hits(`PUFFIN_ICACHE.tag_rdata[20:0], request.address);
    force_tag_hold(`PUFFIN_ICACHE.u_tag_hold.q ^ {1'b1, request.address[11:4]});
    #0.05;
    enabled = enables();
    if (`PUFFIN_ICACHE.fetch_req.tag_hold !== 1'b1 || enabled[0] !== 1'b0)
      puffin_tb.fail($sformatf("after %s the fetch still reads the tag array", what));
    release_tag_hold();
    $display("%0.1f ns: %s, which makes the fetch skip the tag array, whose output still shows the line of %05h in way %0d",
             $realtime, what, request.address, stale[1]);

    @(posedge clk);
    #0.1;
    flagged = `PUFFIN_ICACHE.u_tag_hold.error === 1'b1;

    repeat (2) next_cycle();
    if (`PUFFIN_ICACHE.id_addr !== request.address[19:2] || `PUFFIN_ICACHE.fetch_rsp.ready !== 1'b1 ||
        `PUFFIN_ICACHE.fetch_rsp.instr === memory_word(request.address))
      puffin_tb.fail($sformatf("after %s ID did not take a wrong word for %05h", what, request.address));
    $display("%0.1f ns: ID takes %08h for %05h, whose word is %08h", $realtime, `PUFFIN_ICACHE.fetch_rsp.instr,
             request.address, memory_word(request.address));

    flag_and_recovery(flagged, "tag hold", earlier, what);
  endtask

  // Valid set in the first lookup after SHADOW's refill, which took TARGET's way, as the waiting
  // fetch of TARGET reads the tag array
  task automatic refill_valid_upset();
    logic [31:0] earlier;
    request_t request;
    bit found;

    puffin_tb.spi_read(REG_RECOVERY, earlier);
    found = 0;
    for (int i = 0; i < UPSET_LIMIT && !found; i++) begin
      next_cycle();
      request = history[0];
      found = history[1].state === STATE_REFILL && `PUFFIN_ICACHE.line === SHADOW_START[19:4] && stale_fetch(request);
    end
    if (!found) search_failed($sformatf("first fetch after the refill of line %04h", SHADOW_START[19:4]));
    stale_upset(earlier, request, $sformatf("an upset of %s in the first fetch after the refill of line %04h, of %05h",
                                            puffin_tb.upset_field, SHADOW_START[19:4], request.address));
  endtask

  // A recovery two fill words into SHADOW's refill first invalidates the line, out of lookup, so
  // the restart fetch is lost and the valid flag stays clear. Valid is set in the first lookup
  // after that, whose fetch in TARGET then takes the words of SHADOW already written.
  task automatic recovery_valid_upset();
    logic [31:0] earlier;
    request_t request;
    bit recovered;
    bit found;

    puffin_tb.spi_read(REG_RECOVERY, earlier);
    found = 0;
    for (int i = 0; i < UPSET_LIMIT && !found; i++) begin
      next_cycle();
      found = `PUFFIN_ICACHE.write_word === 1'b1 && `PUFFIN_ICACHE.fill_word === 2'd1 &&
              `PUFFIN_ICACHE.line === SHADOW_START[19:4];
    end
    if (!found) search_failed($sformatf("fill of word 1 of line %04h", SHADOW_START[19:4]));
    start_recovery($sformatf("in the fill of word 1 of line %04h", SHADOW_START[19:4]));

    recovered = 0;
    found = 0;
    for (int i = 0; i < 8 && !found; i++) begin
      next_cycle();
      request = history[0];
      found = recovered && history[1].state === STATE_INVAL && stale_fetch(request);
      recovered = recovered || `PUFFIN_ICACHE.recover === 1'b1;
    end
    if (!found)
      puffin_tb.fail($sformatf("no fetch in set %02h with stale tags right after the recovery's invalidation", EVICT_SET));
    $display("%0.1f ns: the recovery has invalidated line %04h and left the valid flag clear", $realtime,
             SHADOW_START[19:4]);
    stale_upset(earlier + 1, request, $sformatf("an upset of %s in the first fetch after the recovery, of %05h",
                                                puffin_tb.upset_field, request.address));
  endtask

  // Valid set in a fill cycle of SHADOW's refill. The I-cache is out of lookup there, so nothing
  // reads the flag, and the refill's clear loads the register at the edge.
  task automatic fill_valid_upset();
    logic [31:0] earlier;
    bit found;
    bit flagged;
    string what;

    puffin_tb.spi_read(REG_RECOVERY, earlier);
    found = 0;
    for (int i = 0; i < UPSET_LIMIT && !found; i++) begin
      next_cycle();
      found = `PUFFIN_ICACHE.write_word === 1'b1 && `PUFFIN_ICACHE.fill_word === 2'd1 &&
              `PUFFIN_ICACHE.line === SHADOW_START[19:4] && `PUFFIN_ICACHE.u_tag_hold.q[8] === 1'b0 &&
              `PUFFIN_ICACHE.fetch_req.addr[11:4] == EVICT_SET;
    end
    if (!found) search_failed($sformatf("fill of word 1 of line %04h", SHADOW_START[19:4]));
    what = $sformatf("an upset of %s in the fill of word 1 of line %04h", puffin_tb.upset_field, SHADOW_START[19:4]);

    force_tag_hold(`PUFFIN_ICACHE.u_tag_hold.q ^ {1'b1, EVICT_SET});
    release_tag_hold();
    $display("%0.1f ns: %s, with the fetch of %05h waiting", $realtime, what, `PUFFIN_ICACHE.fetch_req.addr);

    @(posedge clk);
    #0.1;
    flagged = `PUFFIN_ICACHE.u_tag_hold.error === 1'b1;
    if (`PUFFIN_ICACHE.u_tag_hold.q[8] !== 1'b0) puffin_tb.fail($sformatf("the refill's clear did not remove %s", what));
    $display("the refill's clear removed the upset at the edge after it");
    flag_and_recovery(flagged, "tag hold", earlier, what);
  endtask

  // Valid set in the restart fetch of a recovery that starts with no refill near. The restart reads
  // the tag array whatever the flag says, and its read loads the register at the edge.
  task automatic restart_valid_upset();
    logic [31:0] earlier;
    request_t request;
    logic [3:0] enabled;
    bit recovered;
    bit found;
    bit flagged;
    string what;

    puffin_tb.spi_read(REG_RECOVERY, earlier);
    found = 0;
    for (int i = 0; i < UPSET_LIMIT && !found; i++) begin
      next_cycle();
      request = history[0];
      found = request.fetch && request.address == HEAD_START && `PUFFIN_ICACHE.busy === 1'b0;
    end
    if (!found) search_failed($sformatf("fetch of %05h with the I-cache idle", HEAD_START));
    start_recovery($sformatf("in the fetch of %05h", HEAD_START));

    recovered = 0;
    found = 0;
    for (int i = 0; i < 8 && !found; i++) begin
      next_cycle();
      request = history[0];
      found = recovered && request.fetch && `PUFFIN_ICACHE.u_tag_hold.q[8] === 1'b0;
      recovered = recovered || `PUFFIN_ICACHE.recover === 1'b1;
    end
    if (!found) puffin_tb.fail("no restart fetch in lookup after the recovery");
    what = $sformatf("an upset of %s in the restart fetch of %05h", puffin_tb.upset_field, request.address);

    force_tag_hold(`PUFFIN_ICACHE.u_tag_hold.q ^ {1'b1, request.address[11:4]});
    #0.05;
    enabled = enables();
    if (`PUFFIN_ICACHE.fetch_req.tag_hold !== 1'b0 || enabled[0] !== 1'b1)
      puffin_tb.fail($sformatf("after %s the restart fetch does not read the tag array", what));
    release_tag_hold();
    $display("%0.1f ns: %s, which still reads the tag array", $realtime, what);

    @(posedge clk);
    #0.1;
    flagged = `PUFFIN_ICACHE.u_tag_hold.error === 1'b1;
    if (`PUFFIN_ICACHE.u_tag_hold.q !== {1'b1, request.address[11:4]})
      puffin_tb.fail($sformatf("after %s the tag read did not load the tag hold", what));
    $display("the restart's tag read loaded the tag hold afresh at the edge after it");
    flag_and_recovery(flagged, "tag hold", earlier + 1, what);
  endtask

`undef PUFFIN_ICACHE

endmodule

bind puffin_tb puffin_tb_upset_memo u_memo_probe (.clk(clk));
