`timescale 1ns/1ps

module puffin_check_memory #(
  parameter int WORDS = 1024
) (
  input  logic        bus_clk,
  input  logic        bus_cs_n,
  input  logic        bus_we_n,
  input  logic [17:0] bus_addr,
  inout  wire  [31:0] bus_data,
  inout  wire  [6:0]  bus_ecc
);

  logic [38:0] words [WORDS];

  // pins as they were just before each edge, since the chip changes them right after it
  wire #(1.0) cs_n_before = bus_cs_n;
  wire #(1.0) we_n_before = bus_we_n;
  wire [17:0] #(1.0) addr_before = bus_addr;
  wire [31:0] #(1.0) data_before = bus_data;
  wire [6:0] #(1.0) ecc_before = bus_ecc;

  logic driving;
  logic [38:0] read_value;

  assign bus_data = driving ? read_value[31:0] : 32'bz;
  assign bus_ecc = driving ? read_value[38:32] : 7'bz;

  // check bits of the bus code: data bit i takes the i-th codeword position from 3 up that is no
  // power of two, check bit k covers the positions with bit k set, and check bit 6 covers all
  function automatic logic [6:0] check_bits(input logic [31:0] data);
    logic [6:0] check;
    int position;
    int index;
    check = '0;
    position = 3;
    index = 0;
    while (index < 32) begin
      if ((position & (position - 1)) != 0) begin
        for (int k = 0; k < 6; k++)
          if ((position >> k) & 1) check[k] ^= data[index];
        index++;
      end
      position++;
    end
    check[6] = ^{data, check[5:0]};
    return check;
  endfunction

  function automatic void load(input int unsigned word, input logic [31:0] data);
    words[word % WORDS] = {check_bits(data), data};
  endfunction

  initial begin
    driving = 0;
    read_value = '0;
    for (int word = 0; word < WORDS; word++) load(word, 32'h0);
  end

  // a read's address is taken at one edge and its data driven through the next
  always @(posedge bus_clk) begin
    logic read_now;
    read_now = (cs_n_before === 1'b0) && (we_n_before === 1'b1);
    if (cs_n_before === 1'b0 && we_n_before === 1'b0)
      words[addr_before % WORDS] = {ecc_before, data_before};
    #(1.0);
    driving = read_now;
    if (read_now) read_value = words[addr_before % WORDS];
  end

endmodule
