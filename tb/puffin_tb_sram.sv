`timescale 1ns/1ps

module puffin_tb_sram (
  input  logic        rst_n,
  input  logic        bus_clk,
  input  logic        bus_cs_n,
  input  logic        bus_we_n,
  input  logic        bus_oe_n,
  input  logic [17:0] bus_addr,
  inout  wire  [31:0] bus_data,
  inout  wire  [6:0]  bus_ecc,
  output logic        transfer_write,
  output logic [17:0] transfer_word,
  output logic [31:0] transfer_data,
  output logic [6:0]  transfer_check,
  output realtime     transfer_time
);

  localparam int unsigned WORDS = 262144;
  localparam realtime SETUP_NS = 11.0;
  localparam realtime DATA_VALID_NS = 11.0;
  localparam realtime HOLD_NS = 1.0;

  logic [38:0] array [WORDS];

  // pins as they were just before each edge
  wire #(HOLD_NS) cs_n_before = bus_cs_n;
  wire #(HOLD_NS) we_n_before = bus_we_n;
  wire #(HOLD_NS) oe_n_before = bus_oe_n;
  wire [17:0] #(HOLD_NS) addr_before = bus_addr;
  wire [31:0] #(HOLD_NS) data_before = bus_data;
  wire [6:0] #(HOLD_NS) ecc_before = bus_ecc;

  logic drive;
  logic [38:0] drive_value;
  logic data_phase;
  logic [17:0] read_word;
  logic [38:0] read_value;
  realtime control_changed;
  realtime control_changed_before;
  realtime data_changed;
  realtime data_changed_before;
  realtime period;
  int unsigned rises;
  realtime last_rise;
  bit checks_on;
  bit four_state;
  bit tracing;
  event transfer_done;

  assign bus_data = (drive && !bus_oe_n) ? drive_value[31:0] : 32'bz;
  assign bus_ecc = (drive && !bus_oe_n) ? drive_value[38:32] : 7'bz;

  initial begin
    logic probe;
    probe = 1'bx;
    four_state = (probe === 1'bx);
    tracing = $test$plusargs("trace_bus");
    drive = 0;
    drive_value = '0;
    data_phase = 0;
    read_word = '0;
    read_value = '0;
    control_changed = 0;
    control_changed_before = 0;
    data_changed = 0;
    data_changed_before = 0;
    period = 0;
    rises = 0;
    last_rise = 0;
    checks_on = 0;
    transfer_write = 0;
    transfer_word = '0;
    transfer_data = '0;
    transfer_check = '0;
    transfer_time = 0;
  end

  function automatic void clear();
    for (int unsigned i = 0; i < WORDS; i++) array[i] = '0;
  endfunction

  function automatic void write_word(input int unsigned word, input logic [31:0] data);
    array[word % WORDS] = {puffin_ref_pkg::secded_check(data), data};
  endfunction

  function automatic void flip(input int unsigned word, input logic [38:0] mask);
    array[word % WORDS] ^= mask;
  endfunction

  function automatic logic [38:0] peek(input int unsigned word);
    return array[word % WORDS];
  endfunction

  function automatic void protocol_error(input string text);
    $display("BENCH FAIL bus protocol at %0.1f ns: %s", $realtime, text);
    $finish;
  endfunction

  // strobes and address change a core period after a bus clock edge, never while bus_clk is high
  always @(bus_cs_n or bus_we_n or bus_oe_n or bus_addr) begin
    if (tracing) $display("%0.3f ns: cs_n %b we_n %b oe_n %b addr %05h", $realtime, bus_cs_n, bus_we_n, bus_oe_n, bus_addr);
    if (control_changed != $realtime) control_changed_before = control_changed;
    control_changed = $realtime;
    if (checks_on && rst_n && bus_clk === 1'b1)
      protocol_error("strobe or address changed while bus_clk is high, inside the hold time of the edge");
    if (checks_on && rst_n && $realtime - last_rise > period - SETUP_NS &&
        ({bus_we_n, bus_oe_n} != {we_n_before, oe_n_before} || bus_cs_n != cs_n_before || bus_cs_n !== 1'b1))
      protocol_error($sformatf("strobe or address changed %0.3f ns after the bus clock edge", $realtime - last_rise));
  end

  always @(bus_data or bus_ecc) begin
    if (data_changed != $realtime) data_changed_before = data_changed;
    data_changed = $realtime;
  end

  always @(negedge rst_n) begin
    checks_on = 0;
    rises = 0;
    data_phase = 0;
  end

  always @(posedge bus_clk) begin
    realtime stable_since;
    if (tracing) $display("%0.3f ns: bus_clk rises", $realtime);

    if (rises > 0) period = $realtime - last_rise;
    last_rise = $realtime;
    rises++;
    if (rst_n && rises > 2) checks_on = 1;

    // end of a read's data phase
    if (data_phase) begin
      if (oe_n_before !== 1'b0)
        protocol_error("bus_oe_n not low in the data cycle of a read");
      if ({ecc_before, data_before} !== read_value)
        protocol_error($sformatf("read data of word %05h disturbed on the pins (%010h, driven %010h)", read_word, {ecc_before, data_before}, read_value));
    end
    data_phase = 0;

    if (checks_on) begin
      stable_since = (control_changed == $realtime) ? control_changed_before : control_changed;
      if (cs_n_before === 1'b0 && $realtime - stable_since < SETUP_NS)
        protocol_error($sformatf("strobes valid only %0.3f ns before the edge", $realtime - stable_since));
      if ($isunknown({cs_n_before, we_n_before, oe_n_before}))
        protocol_error("a strobe is unknown");
    end

    if (rst_n && rises > 1 && cs_n_before === 1'b0) begin
      if ($isunknown(addr_before))
        protocol_error("address unknown in a transfer");
      if (we_n_before === 1'b0) begin
        if (oe_n_before !== 1'b1)
          protocol_error($sformatf("write to %05h in a cycle with bus_oe_n low", addr_before));
        if ($isunknown({ecc_before, data_before}))
          protocol_error($sformatf("write data to %05h unknown", addr_before));
        stable_since = (data_changed == $realtime) ? data_changed_before : data_changed;
        if (checks_on && $realtime - stable_since < SETUP_NS)
          protocol_error($sformatf("write data to %05h valid only %0.3f ns before the edge", addr_before, $realtime - stable_since));
        array[addr_before] = {ecc_before, data_before};
        transfer_write = 1;
        transfer_word = addr_before;
        transfer_data = data_before;
        transfer_check = ecc_before;
      end else begin
        data_phase = 1;
        read_word = addr_before;
        read_value = array[addr_before];
        transfer_write = 0;
        transfer_word = addr_before;
        transfer_data = read_value[31:0];
        transfer_check = read_value[38:32];
      end
      transfer_time = $realtime;
      -> transfer_done;
    end
  end

  // read data: unknown until DATA_VALID_NS after the edge, held HOLD_NS past the next one
  always @(posedge bus_clk) begin
    #(HOLD_NS);
    drive = data_phase;
    drive_value = four_state ? 'x : read_value;
    #(DATA_VALID_NS - HOLD_NS);
    drive_value = read_value;
  end

endmodule
