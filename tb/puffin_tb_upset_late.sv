`timescale 1ns/1ps

// Bound into puffin_tb by the upset bench for the runs of the late pin reset register. As for the
// store runs, the main bench starts a host test, and this module puts the program named by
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

  // a pin that the chip drives changes within this much of a core edge
  localparam realtime EDGE_TOLERANCE_NS = 0.02;

`define PUFFIN_LATE puffin_tb.dut.u_core.u_resets.u_root_late

  string program_name;
  logic [31:0] program_words [16384];
  logic [13:0] last_note;
  int unsigned notes_seen;
  bit work_done;
  int unsigned passes;

  // the upset, from +upset=: late_[reset_](copyN|copiesNM)_bitB
  bit in_reset;
  logic [2:0] copies;
  int bit_index;

  // pin monitor state
  bit pins_armed;
  realtime bus_rise;
  int unsigned bus_rises;
  string quiet;

  initial begin
    last_note = '0;
    notes_seen = 0;
    work_done = 0;
    passes = 0;
    pins_armed = 0;
    bus_rise = 0;
    bus_rises = 0;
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

  function automatic void parse_upset();
    string field;
    string rest;
    int split;
    field = puffin_tb.upset_field;
    rest = "";
    if (field.len() > 5 && field.substr(0, 4) == "late_") rest = field.substr(5, field.len() - 1);
    in_reset = rest.len() > 6 && rest.substr(0, 5) == "reset_";
    if (in_reset) rest = rest.substr(6, rest.len() - 1);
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
    if (copies == '0 || split < 0 || rest.len() != split + 5 || bit_index > 2)
      puffin_tb.fail($sformatf("unknown upset field %s", field));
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
  // While armed, the address, data and check pins change only at the pin edge, one core period
  // after a bus_clk rise, or at the times at which the SRAM model drives a read. The strobes, and
  // bus_clk while rst_n is high, are left to the SRAM model's protocol checks and the main bench's
  // period check. +late_quiet= names checks to leave out (address, data, count), so that the
  // bad-input runs can show each check failing in turn.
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

  always @(posedge bus_clk) begin
    bus_rise = $realtime;
    bus_rises++;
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

  // a write on the pins, in the core cycle after the pin edge that put it there
  function automatic bit write_on_pins();
    return puffin_tb.bus_cs_n === 1'b0 && puffin_tb.bus_we_n === 1'b0 && in_ring(puffin_tb.bus_addr) &&
           near($realtime - bus_rise, 1.5 * puffin_tb.period_ns);
  endfunction

  // upsets, forced in the middle of a cycle and released just before the edge that ends it
  logic [2:0] copy_value [3];

  task automatic force_copies(input realtime hold_ns);
    for (int copy = 0; copy < 3; copy++) begin
      copy_value[copy] = late_copy(copy) & ~(3'b001 << bit_index);
      if (copies[copy] && copy_value[copy] == late_copy(copy))
        puffin_tb.fail($sformatf("bit %0d of copy %0d was not 1 before its upset", bit_index, copy));
    end
    if (copies[0]) force `PUFFIN_LATE.copy0_q = copy_value[0];
    if (copies[1]) force `PUFFIN_LATE.copy1_q = copy_value[1];
    if (copies[2]) force `PUFFIN_LATE.copy2_q = copy_value[2];
    #(hold_ns);
    if (copies[0]) release `PUFFIN_LATE.copy0_q;
    if (copies[1]) release `PUFFIN_LATE.copy1_q;
    if (copies[2]) release `PUFFIN_LATE.copy2_q;
  endtask

  function automatic logic [2:0] late_copy(input int copy);
    case (copy)
      0: return `PUFFIN_LATE.copy0_q;
      1: return `PUFFIN_LATE.copy1_q;
      default: return `PUFFIN_LATE.copy2_q;
    endcase
  endfunction

  function automatic string copies_line();
    return $sformatf("copies %03b %03b %03b, vote %03b", `PUFFIN_LATE.copy0_q, `PUFFIN_LATE.copy1_q,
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
  // bus_clk, the program's writes and the registers must go on as if nothing had happened.
  task automatic traffic_upset();
    logic [31:0] earlier [REGISTERS];
    logic [31:0] later [REGISTERS];
    logic [17:0] word;
    logic [38:0] value;

    wait_passes(WARM_PASSES);
    read_registers(earlier);
    $display("%0.1f ns: before the upset:%s", $realtime, register_line(earlier));
    pins_armed = 1;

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
    $display("%0.1f ns: after the upset:%s", $realtime, register_line(later));
    for (int i = 0; i < REGISTERS; i++) begin
      if (later[i] !== earlier[i])
        puffin_tb.fail($sformatf("%s went from %08h to %08h over %s", REGISTER_NAME[i], earlier[i], later[i],
                                 upset_text()));
    end
    $display("%0d passes wrote and read back their words after the upset, and no register changed", CHECKED_PASSES);
  endtask

  // An upset to 0 in the first core cycle after rst_n falls on a write. The write keeps its
  // address, data and drive on the pins through the bus_clk rise two core edges later, and they
  // are cleared at the pin edge after it, three core edges after the fall. The program restarts
  // once rst_n rises.
  task automatic reset_upset();
    logic [17:0] word;
    logic [38:0] value;
    realtime pin_time;
    int unsigned rises;

    wait_passes(WARM_PASSES);
    pins_armed = 1;
    find_write(word, value);
    pin_time = bus_rise + puffin_tb.period_ns;
    #0.05;
    puffin_tb.rst_n = 0;
    puffin_tb.expect_idle = 1;
    puffin_tb.idle_reason = "rst_n is low";
    rises = bus_rises;
    #0.05;
    $display("%0.1f ns: rst_n falls on the write of %010h to word %05h, then %s, %s", $realtime, value, word,
             upset_text(), copies_line());
    force_copies(puffin_tb.period_ns / 2.0 - 0.25);
    #0.05;
    $display("%0.1f ns: before the edge, %s", $realtime, copies_line());

    // the write stays on the pins until the pin edge three core periods after the last one
    #(pin_time + 3.0 * puffin_tb.period_ns - 2.0 * EDGE_TOLERANCE_NS - $realtime);
    if (checked("count") && bus_rises != rises + 1)
      puffin_tb.fail($sformatf("bus_clk rose %0d times between the fall of rst_n and the pin edge, once expected, after %s",
                               bus_rises - rises, upset_text()));
    if (puffin_tb.bus_addr !== word || {puffin_tb.bus_ecc, puffin_tb.bus_data} !== value)
      puffin_tb.fail($sformatf("the pins hold %02h %08h at word %05h before the pin edge, the write was %010h to word %05h, after %s",
                               puffin_tb.bus_ecc, puffin_tb.bus_data, puffin_tb.bus_addr, value, word, upset_text()));
    #(4.0 * EDGE_TOLERANCE_NS);
    $display("%0.1f ns: after the pin edge the pins hold %02h %08h at word %05h, %s", $realtime, puffin_tb.bus_ecc,
             puffin_tb.bus_data, puffin_tb.bus_addr, copies_line());

    // nothing moves until rst_n rises
    #(RESET_NS);
    @(posedge clk);
    #(puffin_tb.period_ns * 0.41);
    pins_armed = 0;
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

endmodule

bind puffin_tb puffin_tb_upset_late u_late_probe (.clk(clk), .bus_clk(bus_clk));
