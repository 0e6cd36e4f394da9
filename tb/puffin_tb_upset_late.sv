`timescale 1ns/1ps

// Bound into puffin_tb by the upset bench for the runs of the timed reset chain, u_root_late. As
// for the store runs, the main bench starts a host test, and this module puts the program named by
// +program= in its place while rst_n is low and renames the test after it.
module puffin_tb_upset_late (
  input logic clk,
  input logic bus_clk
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
  localparam int SCRUB_CYCLES = 12;
  localparam realtime RESET_NS = 150.0;

  // chain and bus timing after a fall of rst_n, in core edges E1, E2, ... from the fall
  localparam int CHAIN_BITS = 5;
  localparam int STOP_EDGE = 3;
  localparam int LAST_RISE_EDGE = 5;

  // a pin that the chip drives changes within this much of a core edge
  localparam realtime EDGE_TOLERANCE_NS = 0.02;

`define PUFFIN_RESETS puffin_tb.dut.u_core.u_resets
`define PUFFIN_LATE puffin_tb.dut.u_core.u_resets.u_root_late

  string program_name;
  logic [31:0] program_words [16384];
  logic [13:0] last_note;
  int unsigned notes_seen;
  bit work_done;
  int unsigned passes;

  // the upset, from +upset=: late_[reset_|set_](copyN|copiesNM)_bitB
  bit in_reset;
  bit to_one;
  logic [2:0] copies;
  int bit_index;
  int fall_cycle;

  // pin and reset monitor state
  bit pins_armed;
  bit reset_armed;
  realtime bus_rise;
  int unsigned bus_rises;
  realtime fall_time;
  realtime last_rise_time;
  string quiet;

  initial begin
    last_note = '0;
    notes_seen = 0;
    work_done = 0;
    passes = 0;
    pins_armed = 0;
    reset_armed = 0;
    bus_rise = 0;
    bus_rises = 0;
    fall_time = 0;
    last_rise_time = 0;
    if (!$value$plusargs("late_quiet=%s", quiet)) quiet = "";
    if ($value$plusargs("program=%s", program_name)) begin
      @(negedge puffin_tb.rst_n);
      load_program();
      parse_upset();
      wait_note(LOOP_BEGUN);
      if (in_reset) reset_upset();
      else traffic_upset();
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

  // rst_n falls in the first, second or third core cycle of the write for copy 0, 1 or 2, the
  // lowest copy upset, unless +late_cycle= gives the cycle
  function automatic void parse_upset();
    string field;
    string rest;
    int split;
    field = puffin_tb.upset_field;
    rest = "";
    if (field.len() > 5 && field.substr(0, 4) == "late_") rest = field.substr(5, field.len() - 1);
    in_reset = 0;
    to_one = 0;
    if (rest.len() > 6 && rest.substr(0, 5) == "reset_") begin
      in_reset = 1;
      rest = rest.substr(6, rest.len() - 1);
    end else if (rest.len() > 4 && rest.substr(0, 3) == "set_") begin
      in_reset = 1;
      to_one = 1;
      rest = rest.substr(4, rest.len() - 1);
    end
    copies = '0;
    bit_index = 0;
    split = -1;
    for (int i = 0; i + 4 < rest.len(); i++) begin
      if (split < 0 && rest.substr(i, i + 3) == "_bit") split = i;
    end
    if (split == 5 && rest.substr(0, 3) == "copy") begin
      copies[rest.substr(4, 4).atoi()] = 1'b1;
    end else if (split == 8 && rest.substr(0, 5) == "copies") begin
      copies[rest.substr(6, 6).atoi()] = 1'b1;
      copies[rest.substr(7, 7).atoi()] = 1'b1;
    end
    if (split > 0) bit_index = rest.substr(split + 4, rest.len() - 1).atoi();
    if (copies == '0 || split < 0 || rest.len() != split + 5 || bit_index >= CHAIN_BITS)
      puffin_tb.fail($sformatf("unknown upset field %s", field));
    fall_cycle = copies[0] ? 1 : copies[1] ? 2 : 3;
    void'($value$plusargs("late_cycle=%d", fall_cycle));
    if (fall_cycle < 1 || fall_cycle > 3) puffin_tb.fail($sformatf("late_cycle=%0d is not a core cycle of a write", fall_cycle));
  endfunction

  function automatic bit in_ring(input logic [17:0] word);
    return word >= RING_WORD && word < RING_WORD + 18'(RING_WORDS);
  endfunction

  // notes of the program, which the main bench takes as no action, and passes of the ring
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
  end

  task automatic wait_note(input logic [13:0] note);
    wait (notes_seen > 0 && last_note == note);
  endtask

  task automatic wait_passes(input int unsigned count);
    int unsigned limit;
    limit = passes + count;
    wait (passes >= limit);
  endtask

  // pins
  // While armed, every bus pin the chip drives changes only at the pin edge, one core period after
  // a bus_clk rise, and the data and check pins also at the times at which the SRAM model drives a
  // read. +late_quiet= names checks to leave out (address, data, strobes, reset, hold, count, idle,
  // stop), so that the bad-input runs can show each check failing in turn.
  function automatic bit checked(input string name);
    for (int i = 0; i + name.len() <= quiet.len(); i++) begin
      if (quiet.substr(i, i + name.len() - 1) == name) return 0;
    end
    return 1;
  endfunction

  function automatic bit near(input realtime time_ns, input realtime target_ns);
    return time_ns > target_ns - EDGE_TOLERANCE_NS && time_ns < target_ns + EDGE_TOLERANCE_NS;
  endfunction

  function automatic string upset_text();
    return $sformatf("the upset of %s", puffin_tb.upset_field);
  endfunction

  function automatic real cycles_since_fall();
    return ($realtime - fall_time) / puffin_tb.period_ns;
  endfunction

  // bus_clk stops after E5 while rst_n is low
  always @(posedge bus_clk) begin
    bus_rise = $realtime;
    bus_rises++;
    if (last_rise_time > 0 && puffin_tb.rst_n === 1'b0 && checked("stop") &&
        $realtime > last_rise_time + EDGE_TOLERANCE_NS)
      puffin_tb.fail($sformatf("bus_clk rose %0.2f core clock cycles after the fall of rst_n, after E%0d, around %s",
                               cycles_since_fall(), LAST_RISE_EDGE, upset_text()));
  end

  function automatic bit pin_edge();
    return bus_rises > 0 && near($realtime - bus_rise, puffin_tb.period_ns);
  endfunction

  always @(puffin_tb.bus_addr) begin
    if (pins_armed && checked("address") && !pin_edge())
      puffin_tb.fail($sformatf("bus_addr changed to %05h %0.3f ns after the bus clock edge, around %s",
                               puffin_tb.bus_addr, $realtime - bus_rise, upset_text()));
  end

  always @(puffin_tb.bus_data or puffin_tb.bus_ecc) begin
    if (pins_armed && checked("data") && !pin_edge() && !near($realtime - bus_rise, puffin_tb.sram.HOLD_NS) &&
        !near($realtime - bus_rise, puffin_tb.sram.DATA_VALID_NS))
      puffin_tb.fail($sformatf("data pins changed to %02h %08h %0.3f ns after the bus clock edge, around %s",
                               puffin_tb.bus_ecc, puffin_tb.bus_data, $realtime - bus_rise, upset_text()));
  end

  always @(puffin_tb.bus_cs_n or puffin_tb.bus_we_n or puffin_tb.bus_oe_n) begin
    if (pins_armed && checked("strobes") && !pin_edge())
      puffin_tb.fail($sformatf("strobes changed to %b%b%b %0.3f ns after the bus clock edge, around %s",
                               puffin_tb.bus_cs_n, puffin_tb.bus_we_n, puffin_tb.bus_oe_n, $realtime - bus_rise,
                               upset_text()));
  end

  // no reset while the chip runs
  always @(`PUFFIN_RESETS.bus_stop or `PUFFIN_RESETS.chain_rst_n) begin
    if (reset_armed && checked("reset") && puffin_tb.rst_n === 1'b1 &&
        (`PUFFIN_RESETS.bus_stop !== 1'b0 || `PUFFIN_RESETS.chain_rst_n !== 1'b1))
      puffin_tb.fail($sformatf("bus_stop %b and chain_rst_n %b while rst_n is high, %s, around %s",
                               `PUFFIN_RESETS.bus_stop, `PUFFIN_RESETS.chain_rst_n, copies_line(), upset_text()));
  end

  // a write on the pins, in the core cycle after the pin edge that put it there
  function automatic bit write_on_pins();
    return puffin_tb.bus_cs_n === 1'b0 && puffin_tb.bus_we_n === 1'b0 && in_ring(puffin_tb.bus_addr) &&
           near($realtime - bus_rise, 1.5 * puffin_tb.period_ns);
  endfunction

  function automatic bit pins_idle();
    return {puffin_tb.bus_cs_n, puffin_tb.bus_we_n, puffin_tb.bus_oe_n} === 3'b111 && puffin_tb.bus_addr === '0 &&
           (!puffin_tb.four_state || (puffin_tb.bus_data === 32'bz && puffin_tb.bus_ecc === 7'bz));
  endfunction

  function automatic string pins_line();
    return $sformatf("strobes %b%b%b, %02h %08h at word %05h", puffin_tb.bus_cs_n, puffin_tb.bus_we_n,
                     puffin_tb.bus_oe_n, puffin_tb.bus_ecc, puffin_tb.bus_data, puffin_tb.bus_addr);
  endfunction

  // upsets, forced in the middle of a cycle and released just before the edge that ends it
  logic [CHAIN_BITS-1:0] copy_value [3];

  task automatic force_copies(input realtime hold_ns);
    logic [CHAIN_BITS-1:0] mask;
    mask = CHAIN_BITS'(1) << bit_index;
    for (int copy = 0; copy < 3; copy++) begin
      copy_value[copy] = to_one ? late_copy(copy) | mask : late_copy(copy) & ~mask;
      if (copies[copy] && copy_value[copy] == late_copy(copy))
        puffin_tb.fail($sformatf("bit %0d of copy %0d was not %0d before its upset", bit_index, copy, !to_one));
    end
    if (copies[0]) force `PUFFIN_LATE.copy0_q = copy_value[0];
    if (copies[1]) force `PUFFIN_LATE.copy1_q = copy_value[1];
    if (copies[2]) force `PUFFIN_LATE.copy2_q = copy_value[2];
    #(hold_ns);
    if (copies[0]) release `PUFFIN_LATE.copy0_q;
    if (copies[1]) release `PUFFIN_LATE.copy1_q;
    if (copies[2]) release `PUFFIN_LATE.copy2_q;
  endtask

  function automatic logic [CHAIN_BITS-1:0] late_copy(input int copy);
    case (copy)
      0: return `PUFFIN_LATE.copy0_q;
      1: return `PUFFIN_LATE.copy1_q;
      default: return `PUFFIN_LATE.copy2_q;
    endcase
  endfunction

  function automatic string copies_line();
    return $sformatf("copies %05b %05b %05b, vote %05b", `PUFFIN_LATE.copy0_q, `PUFFIN_LATE.copy1_q,
                     `PUFFIN_LATE.copy2_q, `PUFFIN_LATE.q);
  endfunction

  task automatic find_write(output logic [17:0] word, output logic [38:0] value);
    bit found;
    found = 0;
    for (int i = 0; i < UPSET_LIMIT && !found; i++) begin
      @(negedge clk);
      found = write_on_pins();
    end
    if (!found) puffin_tb.fail($sformatf("no write to the ring on the pins in %0d cycles", UPSET_LIMIT));
    word = puffin_tb.bus_addr;
    value = {puffin_tb.bus_ecc, puffin_tb.bus_data};
  endtask

  task automatic read_registers(output logic [31:0] values [REGISTERS]);
    for (int i = 0; i < REGISTERS; i++) puffin_tb.spi_read(REGISTER_LIST[i], values[i]);
  endtask

  function automatic string register_line(input logic [31:0] values [REGISTERS]);
    string line;
    line = "";
    for (int i = 0; i < REGISTERS; i++) line = {line, $sformatf(" %s %0h", REGISTER_NAME[i], values[i])};
    return line;
  endfunction

  // An upset to 0 while the chip runs, in the cycle after a write reached the pins. The pins,
  // bus_clk, the program's writes and the registers must go on as if nothing had happened, and
  // the chain must neither stop the pins nor clear the chip.
  task automatic traffic_upset();
    logic [31:0] earlier [REGISTERS];
    logic [31:0] later [REGISTERS];
    logic [17:0] word;
    logic [38:0] value;

    wait_passes(WARM_PASSES);
    read_registers(earlier);
    $display("%0.1f ns: before the upset:%s", $realtime, register_line(earlier));
    pins_armed = 1;
    reset_armed = 1;

    find_write(word, value);
    $display("%0.1f ns: %s during the write of %010h to word %05h, %s", $realtime, upset_text(), value, word,
             copies_line());
    force_copies(puffin_tb.period_ns / 2.0 - 0.1);
    #0.05;
    $display("%0.1f ns: before the edge, %s", $realtime, copies_line());
    repeat (SCRUB_CYCLES) @(posedge clk);
    #0.1;
    $display("%0.1f ns: %0d cycles on, %s", $realtime, SCRUB_CYCLES, copies_line());

    wait_passes(CHECKED_PASSES);
    read_registers(later);
    pins_armed = 0;
    reset_armed = 0;
    $display("%0.1f ns: after the upset:%s", $realtime, register_line(later));
    for (int i = 0; i < REGISTERS; i++) begin
      if (later[i] !== earlier[i])
        puffin_tb.fail($sformatf("%s went from %08h to %08h over %s", REGISTER_NAME[i], earlier[i], later[i],
                                 upset_text()));
    end
    $display("%0d passes wrote and read back their words after the upset, and no register changed", CHECKED_PASSES);
  endtask

  // An upset in reset, during a write on the pins. rst_n falls in core cycle fall_cycle of the
  // write, and edge Ek is the k-th core edge after the fall. An upset to 0 is made in the cycle of
  // the fall, while every bit of the chain is still 1. An upset to 1 of bit B is made in the cycle
  // after E(B+1), the edge at which bit B takes the 0. The write stays on the pins until its pin
  // edge, and a transfer that starts at a pin edge before E3 stays until the next one. The pins go
  // idle at the first pin edge from E3 on, E5 at the latest, which is within six core clock cycles
  // of the fall, and stay idle. bus_clk rises once for every bus cycle on the pins before that edge,
  // and never after E5 while rst_n is low. The program restarts once rst_n rises.
  task automatic reset_upset();
    logic [17:0] word;
    logic [38:0] value;
    realtime write_edge;
    realtime first_edge;
    realtime idle_time;
    int idle_edge;
    int expected_rises;
    int unsigned rises;

    wait_passes(WARM_PASSES);
    pins_armed = 1;
    find_write(word, value);
    write_edge = bus_rise + puffin_tb.period_ns;
    repeat (fall_cycle - 1) @(negedge clk);
    #0.05;
    puffin_tb.rst_n = 0;
    puffin_tb.expect_idle = 1;
    puffin_tb.idle_reason = "rst_n is low";
    fall_time = $realtime;
    rises = bus_rises;

    // core edges counted from the write's pin edge: bus_clk rises at 2 and 5, pin edges at 3 and 6
    first_edge = write_edge + fall_cycle * puffin_tb.period_ns;
    last_rise_time = first_edge + (LAST_RISE_EDGE - 1) * puffin_tb.period_ns;
    idle_edge = ((fall_cycle + STOP_EDGE + 1) / 3) * 3;
    idle_time = write_edge + idle_edge * puffin_tb.period_ns;
    expected_rises = 0;
    for (int rise_edge = 2; rise_edge < idle_edge; rise_edge += 3) begin
      if (rise_edge >= fall_cycle) expected_rises++;
    end
    #0.05;
    $display("%0.1f ns: rst_n falls in core cycle %0d of the write of %010h to word %05h, then %s, %s", $realtime,
             fall_cycle, value, word, upset_text(), copies_line());

    fork
      begin
        if (to_one) begin
          #(first_edge + (bit_index + 0.5) * puffin_tb.period_ns + 0.05 - $realtime);
          $display("%0.1f ns: %s, %s", $realtime, upset_text(), copies_line());
          force_copies(puffin_tb.period_ns / 2.0 - 0.15);
        end else begin
          force_copies(first_edge - 0.1 - $realtime);
        end
        #0.05;
        $display("%0.1f ns: after the upset, %s", $realtime, copies_line());
      end
      begin
        #(write_edge + 3.0 * puffin_tb.period_ns - 2.0 * EDGE_TOLERANCE_NS - $realtime);
        if (checked("hold") && (puffin_tb.bus_addr !== word || {puffin_tb.bus_ecc, puffin_tb.bus_data} !== value ||
            {puffin_tb.bus_cs_n, puffin_tb.bus_we_n, puffin_tb.bus_oe_n} !== 3'b001))
          puffin_tb.fail($sformatf("the pins hold %s before the pin edge that ends the write of %010h to word %05h, after %s",
                                   pins_line(), value, word, upset_text()));

        #(idle_time - 2.0 * EDGE_TOLERANCE_NS - $realtime);
        if (checked("count") && bus_rises - rises != expected_rises)
          puffin_tb.fail($sformatf("bus_clk rose %0d times between the fall of rst_n and the pin edge at E%0d, %0d expected, after %s",
                                   bus_rises - rises, idle_edge - fall_cycle + 1, expected_rises, upset_text()));
        #(4.0 * EDGE_TOLERANCE_NS);
        if (checked("idle") && !pins_idle())
          puffin_tb.fail($sformatf("the pins hold %s after the pin edge at E%0d, %0.2f core clock cycles after the fall of rst_n, not idle, after %s",
                                   pins_line(), idle_edge - fall_cycle + 1, cycles_since_fall(), upset_text()));
        $display("%0.1f ns: after the pin edge at E%0d the pins hold %s, %s", $realtime, idle_edge - fall_cycle + 1,
                 pins_line(), copies_line());
      end
    join

    // nothing moves until rst_n rises
    #(RESET_NS);
    @(posedge clk);
    #(puffin_tb.period_ns * 0.41);
    if (checked("idle") && !pins_idle())
      puffin_tb.fail($sformatf("the pins hold %s before rst_n rises, not idle, after %s", pins_line(), upset_text()));
    pins_armed = 0;
    last_rise_time = 0;
    notes_seen = 0;
    puffin_tb.rst_n = 1;
    puffin_tb.expect_idle = 0;
    puffin_tb.restart_reference();
    puffin_tb.bus_reads_single = 0;
    puffin_tb.bus_reads_double = 0;
    puffin_tb.restart_seen = 0;
    puffin_tb.restart_watch = 1;
    $display("%0.1f ns: rst_n rises, %s, word %05h holds %010h", $realtime, copies_line(), word, puffin_tb.sram.peek(word));

    wait_note(LOOP_BEGUN);
    puffin_tb.restart_watch = 0;
    $display("%0.1f ns: the program restarted, and runs to its end against the reference model", $realtime);
  endtask

`undef PUFFIN_LATE
`undef PUFFIN_RESETS

endmodule

bind puffin_tb puffin_tb_upset_late u_late_probe (.clk(clk), .bus_clk(bus_clk));
