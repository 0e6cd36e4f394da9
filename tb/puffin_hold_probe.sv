`timescale 1ns/1ps

// Bound into puffin_hold_tb outside the sign-off, which must not reach inside the design. It
// watches the I-cache arrays at the pins of their macro models and the hold register (pipeline
// register 663, u_hold, whose q is {valid, index}). A fetch is a cycle with the I-cache in lookup
// (lookup_port) and a valid request (fetch_req), and a fetch that must read whatever is held is one
// with the fetch unit not running (a restart) or redirected (running, redirect). These are the
// RTL's own names.
module puffin_hold_probe (
  input logic clk
);

`define HOLD_ICACHE puffin_hold_tb.dut.u_core.u_memsys.u_icache
`define HOLD_WAY0 `HOLD_ICACHE.u_way0.g_512x64.u_macro
`define HOLD_WAY1 `HOLD_ICACHE.u_way1.g_512x64.u_macro
`define HOLD_PARITY `HOLD_ICACHE.u_parity.g_512x16.u_macro
`define HOLD_TAG `HOLD_ICACHE.u_tag.g_256x32.u_macro
`define HOLD_FETCH puffin_hold_tb.dut.u_core.u_cpu.u_fetch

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

  bit in_pass;
  realtime pass_start;
  int unsigned pass_fetches;
  int unsigned pass_reads;

  initial begin
    puffin_hold_tb.probe_present = 1;
    puffin_hold_tb.probe_fetches = 0;
    puffin_hold_tb.probe_reads = 0;
    puffin_hold_tb.probe_held = 0;
    puffin_hold_tb.probe_off_fetches = 0;
    puffin_hold_tb.probe_fill_writes = 0;
    puffin_hold_tb.probe_tag_writes = 0;
    puffin_hold_tb.probe_bist_cycles = 0;
    puffin_hold_tb.probe_flushes = 0;
    puffin_hold_tb.probe_held_parity = 0;
    puffin_hold_tb.probe_clears_checked = 0;
    puffin_hold_tb.probe_held_after_flush = 0;
    for (int i = 0; i < 4; i++) begin
      last_read[i] = 0;
      last_valid[i] = 0;
      last_address[i] = '0;
    end
    clear_due = 0;
    read_due = 0;
    err_seen = 0;
    in_pass = 0;
    pass_start = 0;
    pass_fetches = 0;
    pass_reads = 0;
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

  function automatic logic [10:0] hold_register();
    return {1'b0, `HOLD_ICACHE.u_hold.q};
  endfunction

  // A held fetch takes its word from outputs that no access has changed since a read of the
  // fetch's own index, and those outputs are what the arrays hold there now.
  function automatic void held_fetch(input logic [19:0] address);
    logic [9:0] hold;
    logic [8:0] index;
    logic [63:0] way_word [2];
    logic [15:0] parity_word;
    logic [31:0] tag_word;
    logic [31:0] word;
    logic [3:0] parity;
    int way;
    hold = hold_register();
    index = address[11:3];
    if (hold[9] !== 1'b1) puffin_hold_tb.fail($sformatf("fetch of %05h held with the held-valid flag clear", address));
    if (hold[8:0] !== index)
      puffin_hold_tb.fail($sformatf("fetch of %05h held, index %03h, while the hold register holds index %03h", address,
                                    index, hold[8:0]));
    for (int i = 0; i < 4; i++) begin
      if (!last_valid[i] || !last_read[i] || last_address[i] !== (i == 3 ? {1'b0, index[8:1]} : index))
        puffin_hold_tb.fail($sformatf("fetch of %05h held, but array %0d was last %s at %03h", address, i,
                                      !last_valid[i] ? "driven by BIST or reset" : (last_read[i] ? "read" : "written"),
                                      last_address[i]));
    end
    way_word[0] = `HOLD_WAY0.i_SRAM_1P_behavioral_bm_bist.dr_r;
    way_word[1] = `HOLD_WAY1.i_SRAM_1P_behavioral_bm_bist.dr_r;
    parity_word = `HOLD_PARITY.i_SRAM_1P_behavioral_bm_bist.dr_r;
    tag_word = `HOLD_TAG.i_SRAM_1P_behavioral_bm_bist.dr_r;
    if (way_word[0] !== `HOLD_WAY0.i_SRAM_1P_behavioral_bm_bist.memory[index] ||
        way_word[1] !== `HOLD_WAY1.i_SRAM_1P_behavioral_bm_bist.memory[index] ||
        parity_word !== `HOLD_PARITY.i_SRAM_1P_behavioral_bm_bist.memory[index] ||
        tag_word !== `HOLD_TAG.i_SRAM_1P_behavioral_bm_bist.memory[index[8:1]])
      puffin_hold_tb.fail($sformatf("fetch of %05h held from stale outputs: the arrays hold other words at index %03h",
                                    address, index));

    // the way that hits, and the parity of the word that ID takes from it
    way = -1;
    if (tag_word[8] && tag_word[7:0] == address[19:12]) way = 0;
    else if (tag_word[18] && tag_word[17:10] == address[19:12]) way = 1;
    if (way >= 0) begin
      word = way_word[way][32 * address[2] +: 32];
      parity = parity_word[8 * way + 4 * address[2] +: 4];
      if (parity !== {^word[31:24], ^word[23:16], ^word[15:8], ^word[7:0]}) begin
        puffin_hold_tb.probe_held_parity++;
        $display("%0.1f ns: held fetch of %05h finds parity %b for word %08h", $realtime, address, parity, word);
      end
    end
  endfunction

  // array enables and the fetch, sampled in the middle of the cycle for the edge that ends it
  always @(negedge clk) begin
    bit fetch;
    logic [3:0] enabled;
    logic [3:0] written;
    logic [3:0] bist;
    logic [19:0] address;
    logic [9:0] hold;

    if (puffin_hold_tb.rst_n === 1'b1) begin
      fetch = fetching();
      enabled = enables();
      written = write_enables() & enabled;
      bist = bist_enables();
      address = fetch_address();
      hold = hold_register();

      // the edge after an array write or a BIST cycle leaves the flag clear
      if (clear_due && hold[9] !== 1'b0)
        puffin_hold_tb.fail($sformatf("held-valid flag set after %s", clear_event));
      clear_due = 0;

      // the flush of a recovery clears the flag at the edge at which err rises
      if (puffin_hold_tb.err === 1'b1 && !err_seen) begin
        puffin_hold_tb.probe_flushes++;
        puffin_hold_tb.probe_held_after_flush = 0;
        if (hold[9] !== 1'b0) puffin_hold_tb.fail("held-valid flag set after the flush of a recovery");
        read_due = 1;
        read_event = "a recovery";
      end
      err_seen = (puffin_hold_tb.err === 1'b1);

      if (fetch) begin
        puffin_hold_tb.probe_fetches++;
        if (enabled === 4'b1111) puffin_hold_tb.probe_reads++;
        else if (enabled !== 4'b0000)
          puffin_hold_tb.fail($sformatf("fetch of %05h enabled the I-cache arrays %b, not all or none", address, enabled));
        if (puffin_hold_tb.hold_mode == 1) puffin_hold_tb.probe_off_fetches++;
        if (puffin_hold_tb.hold_mode == 1 && enabled !== 4'b1111)
          puffin_hold_tb.fail($sformatf("fetch of %05h read no I-cache array with HOLD_OFF set", address));
        if (read_due) begin
          if (enabled !== 4'b1111)
            puffin_hold_tb.fail($sformatf("first fetch after %s, of %05h, did not read the arrays", read_event, address));
          puffin_hold_tb.probe_clears_checked++;
          read_due = 0;
        end
        // a fetch of the held index that is no restart or redirect takes the held word
        if (enabled === 4'b1111 && hold[9] === 1'b1 && hold[8:0] === address[11:3] && !redirected())
          puffin_hold_tb.fail($sformatf("fetch of %05h read the I-cache arrays, though they hold its index", address));
        if (enabled === 4'b0000) begin
          puffin_hold_tb.probe_held++;
          puffin_hold_tb.probe_held_after_flush++;
          held_fetch(address);
        end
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
      end
      if (in_pass && fetch) begin
        if (address >= BODY_START && address < BODY_END) begin
          pass_fetches++;
          if (enabled === 4'b1111) pass_reads++;
        end else begin
          in_pass = 0;
          puffin_hold_tb.probe_pass_start.push_back(pass_start);
          puffin_hold_tb.probe_pass_end.push_back($realtime);
          puffin_hold_tb.probe_pass_fetches.push_back(pass_fetches);
          puffin_hold_tb.probe_pass_reads.push_back(pass_reads);
        end
      end
    end else begin
      for (int i = 0; i < 4; i++) last_valid[i] = 0;
      clear_due = 0;
      read_due = 0;
      in_pass = 0;
    end
  end

`undef HOLD_FETCH
`undef HOLD_TAG
`undef HOLD_PARITY
`undef HOLD_WAY1
`undef HOLD_WAY0
`undef HOLD_ICACHE

endmodule

bind puffin_hold_tb puffin_hold_probe u_hold_probe (.clk(clk));
