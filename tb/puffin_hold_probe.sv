`timescale 1ns/1ps

// Bound into puffin_hold_tb outside the sign-off, which must not reach inside the design. It
// watches the I-cache arrays at the pins of their macro models and the hold registers: u_hold
// (pipeline register 663, {valid, index}), u_tag_hold (664, {valid, set}) and u_ways (665,
// {memo_valid, held_ways, id_ways, if_ways}). A fetch is a cycle with the I-cache in lookup
// (lookup_port) and a valid request (fetch_req). A fetch must read every array when the fetch unit
// is not running (a restart), is redirected (running, redirect) or repeats a hit in a way that was
// not read (fetch_rsp.retry with id_miss). These are the RTL's own names. The probe also puts the
// tag parity errors of hold_tags into the tag array, where the bench asks for them, and watches the
// fetch clock (u_clocks.clk_fetch) against the sleep state and the I-cache's busy output.
module puffin_hold_probe (
  input logic clk
);

`define HOLD_ICACHE puffin_hold_tb.dut.u_core.u_memsys.u_icache
`define HOLD_WAY0 `HOLD_ICACHE.u_way0.g_512x64.u_macro
`define HOLD_WAY1 `HOLD_ICACHE.u_way1.g_512x64.u_macro
`define HOLD_PARITY `HOLD_ICACHE.u_parity.g_512x16.u_macro
`define HOLD_TAG `HOLD_ICACHE.u_tag.g_256x32.u_macro
`define HOLD_FETCH puffin_hold_tb.dut.u_core.u_cpu.u_fetch
`define HOLD_CLOCKS puffin_hold_tb.dut.u_core.u_clocks

  // the body of tests/hold/hold_loop.s
  localparam logic [19:0] BODY_START = 20'h00800;
  localparam logic [19:0] BODY_END = 20'h00920;

  // last access of each array on its own port, way 0, way 1, parity, tag
  bit last_read [4];
  bit last_valid [4];
  logic [8:0] last_address [4];

  bit clear_due;
  string clear_event;
  bit read_due;
  string read_event;
  bit err_seen;
  bit tracing;
  longint unsigned edges;

  // fetches whose hit way does not hold their entry, to be followed into ID
  longint unsigned unread_due [$];
  logic [19:0] unread_address [$];
  int unread_way [$];

  bit in_pass;
  realtime pass_start;
  int unsigned pass_fetches;
  int unsigned pass_reads;
  int unsigned pass_tag_reads;
  int unsigned pass_one_way;

  // fetch clock edges, what the sleep state asks of the gate at the next one, and the cycles of
  // the current sleep that the gate was closed or open for a refill
  longint unsigned fetch_clock_edges;
  longint unsigned fetch_clock_seen;
  bit gate_judged;
  bit gate_open_due;
  bit gate_refill;
  bit asleep;
  int unsigned sleep_closed;
  int unsigned sleep_refill;

  initial begin
    puffin_hold_tb.probe_present = 1;
    for (int i = 0; i < 4; i++) begin
      last_read[i] = 0;
      last_valid[i] = 0;
      last_address[i] = '0;
    end
    clear_due = 0;
    read_due = 0;
    err_seen = 0;
    tracing = $test$plusargs("trace_fetch");
    edges = 0;
    in_pass = 0;
    pass_start = 0;
    pass_fetches = 0;
    pass_reads = 0;
    pass_tag_reads = 0;
    pass_one_way = 0;
    fetch_clock_edges = 0;
    fetch_clock_seen = 0;
    gate_judged = 0;
    gate_open_due = 1;
    gate_refill = 0;
    asleep = 0;
    sleep_closed = 0;
    sleep_refill = 0;
  end

  function automatic bit fetching();
    return `HOLD_ICACHE.lookup_port === 1'b1 && `HOLD_ICACHE.fetch_req.valid === 1'b1;
  endfunction

  function automatic logic [19:0] fetch_address();
    return `HOLD_ICACHE.fetch_req.addr;
  endfunction

  function automatic bit redirected();
    return `HOLD_FETCH.running !== 1'b1 || `HOLD_FETCH.redirect === 1'b1;
  endfunction

  function automatic bit retried();
    return `HOLD_ICACHE.fetch_rsp.retry === 1'b1;
  endfunction

  // a retry that the fetch unit takes, rather than one for a word that ID no longer waits for
  function automatic bit repeated();
    return retried() && `HOLD_FETCH.id_miss === 1'b1;
  endfunction

  function automatic logic [3:0] enables();
    return {`HOLD_TAG.A_MEN, `HOLD_PARITY.A_MEN, `HOLD_WAY1.A_MEN, `HOLD_WAY0.A_MEN};
  endfunction

  function automatic logic [3:0] write_enables();
    return {`HOLD_TAG.A_WEN, `HOLD_PARITY.A_WEN, `HOLD_WAY1.A_WEN, `HOLD_WAY0.A_WEN};
  endfunction

  function automatic logic [3:0] read_enables();
    return {`HOLD_TAG.A_REN, `HOLD_PARITY.A_REN, `HOLD_WAY1.A_REN, `HOLD_WAY0.A_REN};
  endfunction

  function automatic logic [3:0] bist_enables();
    return {`HOLD_TAG.A_BIST_EN, `HOLD_PARITY.A_BIST_EN, `HOLD_WAY1.A_BIST_EN, `HOLD_WAY0.A_BIST_EN};
  endfunction

  function automatic logic [8:0] array_address(input int array);
    case (array)
      0: return `HOLD_WAY0.A_ADDR;
      1: return `HOLD_WAY1.A_ADDR;
      2: return `HOLD_PARITY.A_ADDR;
      default: return {1'b0, `HOLD_TAG.A_ADDR};
    endcase
  endfunction

  function automatic logic [9:0] hold_register();
    return `HOLD_ICACHE.u_hold.q;
  endfunction

  function automatic logic [8:0] tag_hold_register();
    return `HOLD_ICACHE.u_tag_hold.q;
  endfunction

  function automatic logic memo_flag();
    return `HOLD_ICACHE.u_ways.q[6];
  endfunction

  // array contents and outputs
  function automatic logic [63:0] way_output(input int way);
    return way == 0 ? `HOLD_WAY0.i_SRAM_1P_behavioral_bm_bist.dr_r : `HOLD_WAY1.i_SRAM_1P_behavioral_bm_bist.dr_r;
  endfunction

  function automatic logic [63:0] way_stored(input int way, input logic [8:0] index);
    return way == 0 ? `HOLD_WAY0.i_SRAM_1P_behavioral_bm_bist.memory[index] :
                      `HOLD_WAY1.i_SRAM_1P_behavioral_bm_bist.memory[index];
  endfunction

  function automatic logic [31:0] tag_stored(input logic [7:0] set);
    return `HOLD_TAG.i_SRAM_1P_behavioral_bm_bist.memory[set];
  endfunction

  // ways that hit for an address by what the tag array holds now, as ID compares them
  function automatic logic [1:0] stored_hits(input logic [19:0] address, output logic [1:0] tag_error);
    logic [31:0] tag_word;
    logic [1:0] hit;
    tag_word = tag_stored(address[11:4]);
    for (int way = 0; way < 2; way++) begin
      tag_error[way] = ^tag_word[10 * way +: 10];
      hit[way] = tag_word[10 * way + 8] === 1'b1 && tag_word[10 * way +: 8] === address[19:12] && tag_error[way] === 1'b0;
    end
    return hit;
  endfunction

  function automatic string last_access(input int array);
    if (!last_valid[array]) return "driven by BIST or reset";
    return $sformatf("%s at %03h", last_read[array] ? "read" : "written", last_address[array]);
  endfunction

  // A skipped tag read relies on the tag array output from an earlier read of the same set, which
  // must be what a read of that set would return now.
  function automatic void skipped_tag(input logic [19:0] address);
    logic [8:0] tag_hold;
    logic [7:0] set;
    logic [31:0] tag_word;
    tag_hold = tag_hold_register();
    set = address[11:4];
    if (tag_hold[8] !== 1'b1 || tag_hold[7:0] !== set)
      puffin_hold_tb.fail($sformatf("tag read of %05h skipped, set %02h, while u_tag_hold holds %03h", address, set,
                                    tag_hold));
    if (!last_valid[3] || !last_read[3] || last_address[3] !== {1'b0, set})
      puffin_hold_tb.fail($sformatf("tag read of %05h skipped, but the tag array was last %s", address, last_access(3)));
    tag_word = `HOLD_TAG.i_SRAM_1P_behavioral_bm_bist.dr_r;
    if (tag_word !== tag_stored(set))
      puffin_hold_tb.fail($sformatf("tag read of %05h skipped: the tag array output is %08h, a read of set %02h gives %08h",
                                    address, tag_word, set, tag_stored(set)));
  endfunction

  // A held fetch takes its word from outputs that no access has changed since a read of the
  // fetch's own index, and those outputs are what the arrays hold there now. Returns the ways whose
  // outputs hold the entry.
  function automatic logic [1:0] held_fetch(input logic [19:0] address);
    logic [9:0] hold;
    logic [8:0] index;
    logic [1:0] holding;
    hold = hold_register();
    index = address[11:3];
    if (hold[9] !== 1'b1) puffin_hold_tb.fail($sformatf("fetch of %05h held with the held-valid flag clear", address));
    if (hold[8:0] !== index)
      puffin_hold_tb.fail($sformatf("fetch of %05h held, index %03h, while the hold register holds index %03h", address,
                                    index, hold[8:0]));
    if (!last_valid[2] || !last_read[2] || last_address[2] !== index)
      puffin_hold_tb.fail($sformatf("fetch of %05h held, but the parity array was last %s", address, last_access(2)));
    if (`HOLD_PARITY.i_SRAM_1P_behavioral_bm_bist.dr_r !== `HOLD_PARITY.i_SRAM_1P_behavioral_bm_bist.memory[index])
      puffin_hold_tb.fail($sformatf("fetch of %05h held from a stale parity output at index %03h", address, index));
    holding = 2'b00;
    for (int way = 0; way < 2; way++) begin
      if (last_valid[way] && last_read[way] && last_address[way] === index) begin
        holding[way] = 1'b1;
        if (way_output(way) !== way_stored(way, index))
          puffin_hold_tb.fail($sformatf("fetch of %05h held from a stale output of way %0d: it holds other words at index %03h",
                                        address, way, index));
      end
    end
    if (holding == 2'b00) puffin_hold_tb.fail($sformatf("fetch of %05h held, but neither way was last read at index %03h",
                                                        address, index));
    return holding;
  endfunction

  // parity of the word that ID takes from the way that hits
  function automatic void held_parity(input logic [19:0] address, input int way);
    logic [31:0] word;
    logic [3:0] parity;
    word = way_output(way) >> (32 * address[2]);
    parity = `HOLD_PARITY.i_SRAM_1P_behavioral_bm_bist.dr_r >> (8 * way + 4 * address[2]);
    if (parity !== {^word[31:24], ^word[23:16], ^word[15:8], ^word[7:0]}) begin
      puffin_hold_tb.probe_held_parity++;
      $display("%0.1f ns: held fetch of %05h finds parity %b for word %08h", $realtime, address, parity, word);
    end
  endfunction

  // a tag parity error put into the set of a fetch by the bench, in the array and in its output
  function automatic void tag_upset(input logic [19:0] address);
    logic [1:0] hit;
    logic [1:0] tag_error;
    logic [7:0] set;
    int way;
    set = address[11:4];
    hit = stored_hits(address, tag_error);
    way = hit[1] ? 1 : 0;
    `HOLD_TAG.i_SRAM_1P_behavioral_bm_bist.memory[set][10 * way + 9] = !`HOLD_TAG.i_SRAM_1P_behavioral_bm_bist.memory[set][10 * way + 9];
    if (last_valid[3] && last_read[3] && last_address[3] === {1'b0, set})
      `HOLD_TAG.i_SRAM_1P_behavioral_bm_bist.dr_r = `HOLD_TAG.i_SRAM_1P_behavioral_bm_bist.memory[set];
    puffin_hold_tb.tag_upset_armed = 0;
    puffin_hold_tb.tag_upset_done++;
    $display("%0.1f ns: tag parity of way %0d in set %02h inverted at the fetch of %05h", $realtime, way, set, address);
  endfunction

  // array enables and the fetch, sampled in the middle of the cycle for the edge that ends it
  always @(negedge clk) begin
    bit fetch;
    bit forced;
    logic [3:0] enabled;
    logic [3:0] written;
    logic [3:0] bist;
    logic [19:0] address;
    logic [9:0] hold;
    logic [8:0] tag_hold;
    logic [1:0] holding;
    logic [1:0] hit;
    logic [1:0] tag_error;
    int hit_way;

    edges++;
    if (puffin_hold_tb.rst_n === 1'b1) begin
      fetch = fetching();
      enabled = enables();
      written = write_enables() & enabled;
      bist = bist_enables();
      address = fetch_address();
      hold = hold_register();
      tag_hold = tag_hold_register();

      // the edge after an array write or a BIST cycle leaves every hold flag clear
      if (clear_due && (hold[9] !== 1'b0 || tag_hold[8] !== 1'b0 || memo_flag() !== 1'b0))
        puffin_hold_tb.fail($sformatf("hold flags set after %s: held word %b, held set %b, memo %b", clear_event, hold[9],
                                      tag_hold[8], memo_flag()));
      clear_due = 0;

      // the flush of a recovery clears the flags at the edge at which err rises
      if (puffin_hold_tb.err === 1'b1 && !err_seen) begin
        puffin_hold_tb.probe_flushes++;
        puffin_hold_tb.probe_held_after_flush = 0;
        if (hold[9] !== 1'b0 || tag_hold[8] !== 1'b0 || memo_flag() !== 1'b0)
          puffin_hold_tb.fail($sformatf("hold flags set after the flush of a recovery: held word %b, held set %b, memo %b",
                                        hold[9], tag_hold[8], memo_flag()));
        read_due = 1;
        read_event = "a recovery";
      end
      err_seen = (puffin_hold_tb.err === 1'b1);

      // ID after a fetch whose hit way did not hold its entry: nothing of that way may be used
      while (unread_due.size() > 0 && unread_due[0] <= edges) begin
        if (unread_due[0] == edges && `HOLD_ICACHE.id_read === 1'b1 && `HOLD_ICACHE.id_addr === unread_address[0][19:2] &&
            (`HOLD_ICACHE.fetch_rsp.ready !== 1'b0 || `HOLD_ICACHE.fetch_rsp.retry !== 1'b1))
          puffin_hold_tb.fail($sformatf("ID took the fetch of %05h from way %0d, whose output holds another entry",
                                        unread_address[0], unread_way[0]));
        void'(unread_due.pop_front());
        void'(unread_address.pop_front());
        void'(unread_way.pop_front());
      end
      if (retried()) begin
        puffin_hold_tb.probe_retries++;
        if (tracing) $display("%0.1f ns: ID repeats the fetch of %05h", $realtime, {`HOLD_ICACHE.id_addr, 2'b00});
      end

      if (fetch) begin
        forced = redirected() || repeated();
        puffin_hold_tb.probe_fetches++;
        if (tracing)
          $display("%0.1f ns: fetch of %05h enables %b (tag, parity, way 1, way 0), held %b %03h, held set %b %02h, memo %b%s",
                   $realtime, address, enabled, hold[9], hold[8:0], tag_hold[8], tag_hold[7:0], memo_flag(),
                   forced ? ", all arrays due" : "");
        if (!(enabled inside {4'b0000, 4'b1000, 4'b0101, 4'b0110, 4'b1101, 4'b1110, 4'b0111, 4'b1111}))
          puffin_hold_tb.fail($sformatf("fetch of %05h enabled the I-cache arrays %b (tag, parity, way 1, way 0), no legal pattern",
                                        address, enabled));
        if (forced && enabled !== 4'b1111)
          puffin_hold_tb.fail($sformatf("fetch of %05h after a %s enabled the I-cache arrays %b, not all four", address,
                                        repeated() ? "retry" : "restart or redirect", enabled));
        if (puffin_hold_tb.hold_mode == 1) puffin_hold_tb.probe_off_fetches++;
        if (puffin_hold_tb.hold_mode == 1 && enabled !== 4'b1111)
          puffin_hold_tb.fail($sformatf("fetch of %05h enabled the I-cache arrays %b with HOLD_OFF set", address, enabled));
        if (read_due) begin
          if (enabled !== 4'b1111)
            puffin_hold_tb.fail($sformatf("first fetch after %s, of %05h, enabled the I-cache arrays %b, not all four",
                                          read_event, address, enabled));
          puffin_hold_tb.probe_clears_checked++;
          read_due = 0;
        end

        // tag array
        if (enabled[3]) begin
          puffin_hold_tb.probe_tag_reads++;
          if (tag_hold[8] === 1'b1 && tag_hold[7:0] === address[11:4] && !forced)
            puffin_hold_tb.fail($sformatf("fetch of %05h read the tag array, though it holds set %02h", address, address[11:4]));
        end else begin
          puffin_hold_tb.probe_tag_skips++;
          skipped_tag(address);
        end

        // data arrays
        hit = stored_hits(address, tag_error);
        hit_way = hit[0] ? 0 : 1;
        holding = enabled[1:0];
        case (enabled[1:0])
          2'b00: begin
            puffin_hold_tb.probe_held++;
            puffin_hold_tb.probe_held_after_flush++;
            if (enabled[3]) puffin_hold_tb.probe_tag_only++;
            holding = held_fetch(address);
            if (hit != 2'b00 && holding[hit_way]) held_parity(address, hit_way);
          end
          2'b01, 2'b10: begin
            if (enabled[0]) puffin_hold_tb.probe_way0_reads++;
            else puffin_hold_tb.probe_way1_reads++;
            if (!hit[enabled[1]]) begin
              puffin_hold_tb.probe_wrong_way++;
              $display("%0.1f ns: fetch of %05h read way %0d alone, which does not hit there (tag word %08h)", $realtime,
                       address, enabled[1], tag_stored(address[11:4]));
            end
            if (tag_error != 2'b00)
              puffin_hold_tb.fail($sformatf("fetch of %05h read way %0d alone with a tag parity error in set %02h (%08h)",
                                            address, enabled[1], address[11:4], tag_stored(address[11:4])));
          end
          default: begin
            puffin_hold_tb.probe_both_reads++;
            if (!forced && enabled[3] === 1'b0 && memo_flag() === 1'b1 && (hit == 2'b01 || hit == 2'b10) &&
                tag_error == 2'b00)
              puffin_hold_tb.fail($sformatf("fetch of %05h read both ways, though the held tags of set %02h hit way %0d alone",
                                            address, address[11:4], hit_way));
          end
        endcase
        if (enabled[1:0] != 2'b00) begin
          puffin_hold_tb.probe_reads++;
          if (hold[9] === 1'b1 && hold[8:0] === address[11:3] && !forced)
            puffin_hold_tb.fail($sformatf("fetch of %05h read the data arrays, though they hold its index", address));
        end
        if (hit != 2'b00 && !holding[hit_way]) begin
          puffin_hold_tb.probe_unread_hits++;
          unread_due.push_back(edges + 2);
          unread_address.push_back(address);
          unread_way.push_back(hit_way);
        end

        if (puffin_hold_tb.tag_upset_armed && address === puffin_hold_tb.tag_upset_address) tag_upset(address);
      end

      // clearing events at the arrays' pins
      if (|written === 1'b1 && |bist === 1'b0) begin
        if (fetch) puffin_hold_tb.fail($sformatf("I-cache array written (%b) in a fetch cycle", written));
        if (written[1:0] !== 2'b00) begin
          puffin_hold_tb.probe_fill_writes++;
          clear_event = "a write of the data arrays";
        end else begin
          if (written[3]) puffin_hold_tb.probe_tag_writes++;
          clear_event = "a write of the tag or parity array alone";
        end
        clear_due = 1;
        read_due = 1;
        read_event = clear_event;
      end
      if (|bist === 1'b1) begin
        puffin_hold_tb.probe_bist_cycles++;
        clear_due = 1;
        clear_event = "a BIST cycle";
        read_due = 1;
        read_event = clear_event;
      end

      for (int i = 0; i < 4; i++) begin
        if (bist[i]) last_valid[i] = 0;
        else if (enabled[i]) begin
          last_valid[i] = 1;
          last_read[i] = read_enables()[i] && !write_enables()[i];
          last_address[i] = array_address(i);
        end
      end

      // passes of the loop body
      if (fetch && address == BODY_START && !in_pass) begin
        in_pass = 1;
        pass_start = $realtime;
        pass_fetches = 0;
        pass_reads = 0;
        pass_tag_reads = 0;
        pass_one_way = 0;
      end
      if (in_pass && fetch) begin
        if (address >= BODY_START && address < BODY_END) begin
          pass_fetches++;
          if (enabled[1:0] != 2'b00) pass_reads++;
          if (enabled[3]) pass_tag_reads++;
          if (enabled[1:0] inside {2'b01, 2'b10}) pass_one_way++;
        end else begin
          in_pass = 0;
          puffin_hold_tb.probe_pass_start.push_back(pass_start);
          puffin_hold_tb.probe_pass_end.push_back($realtime);
          puffin_hold_tb.probe_pass_fetches.push_back(pass_fetches);
          puffin_hold_tb.probe_pass_reads.push_back(pass_reads);
          puffin_hold_tb.probe_pass_tag_reads.push_back(pass_tag_reads);
          puffin_hold_tb.probe_pass_one_way.push_back(pass_one_way);
        end
      end
    end else begin
      for (int i = 0; i < 4; i++) last_valid[i] = 0;
      clear_due = 0;
      read_due = 0;
      in_pass = 0;
      unread_due.delete();
      unread_address.delete();
      unread_way.delete();
    end
  end

  // Fetch is idle while the core sleeps and no I-cache refill is busy. The fetch clock gate must be
  // closed in exactly those cycles and open in every other, a stall with a held fetch included. The
  // gate latches its enable while clk is low, so the state in the middle of a cycle decides the
  // pulse at the edge that ends it, which the next falling edge judges.
  always @(posedge `HOLD_CLOCKS.clk_fetch) fetch_clock_edges++;

  always @(negedge clk) begin
    bit pulsed;
    bit sleeping;
    bit refill_busy;

    pulsed = fetch_clock_edges != fetch_clock_seen;
    fetch_clock_seen = fetch_clock_edges;
    if (puffin_hold_tb.rst_n === 1'b1) begin
      if (gate_judged) begin
        if (gate_open_due && !pulsed)
          puffin_hold_tb.fail($sformatf("fetch clock stopped at the edge before %0.1f ns, while %s", $realtime,
                                        gate_refill ? "an I-cache refill was busy in sleep" : "the core was awake"));
        if (!gate_open_due && pulsed)
          puffin_hold_tb.fail($sformatf("fetch clock pulsed at the edge before %0.1f ns, while the core slept with no I-cache refill busy",
                                        $realtime));
        if (!gate_open_due && !pulsed) begin
          puffin_hold_tb.probe_gate_closed++;
          sleep_closed++;
        end
        if (gate_refill) begin
          puffin_hold_tb.probe_gate_refill++;
          sleep_refill++;
        end
      end

      sleeping = `HOLD_CLOCKS.sleeping === 1'b1;
      refill_busy = `HOLD_ICACHE.busy === 1'b1;
      if (asleep && !sleeping) begin
        puffin_hold_tb.probe_sleeps++;
        $display("%0.1f ns: the core wakes after a sleep in which the fetch clock gate was closed %0d cycles and open %0d for an I-cache refill",
                 $realtime, sleep_closed, sleep_refill);
      end
      if (sleeping && !asleep) begin
        sleep_closed = 0;
        sleep_refill = 0;
      end
      asleep = sleeping;
      gate_open_due = !sleeping || refill_busy;
      gate_refill = sleeping && refill_busy;
      gate_judged = 1;
    end else begin
      gate_judged = 0;
      asleep = 0;
    end
  end

`undef HOLD_CLOCKS
`undef HOLD_FETCH
`undef HOLD_TAG
`undef HOLD_PARITY
`undef HOLD_WAY1
`undef HOLD_WAY0
`undef HOLD_ICACHE

endmodule

bind puffin_hold_tb puffin_hold_probe u_hold_probe (.clk(clk));
