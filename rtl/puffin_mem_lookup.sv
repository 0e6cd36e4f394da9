module puffin_mem_lookup (
  input  logic [20:0] tag_word,
  input  logic [7:0]  tag,
  input  logic [31:0] data0,
  input  logic [31:0] data1,
  input  logic [3:0]  parity0,
  input  logic [3:0]  parity1,
  output logic [1:0]  hit,
  output logic [1:0]  tag_error,
  output logic        hit_way,
  output logic [31:0] data,
  output logic        data_error,
  output logic        data_marked,
  output logic        victim_way
);

  logic [1:0]  valid;
  logic [3:0]  stored_parity;
  logic [3:0]  byte_parity;

  // per way, tag in bits 7:0, valid in 8, even parity over both in 9
  for (genvar way = 0; way < 2; way++) begin : g_way
    assign valid[way] = tag_word[10 * way + 8];
    assign tag_error[way] = ^tag_word[10 * way +: 10];
    assign hit[way] = valid[way] && (tag_word[10 * way +: 8] == tag) && !tag_error[way];
  end

  assign hit_way = !hit[0];
  assign data = hit_way ? data1 : data0;
  assign stored_parity = hit_way ? parity1 : parity0;

  for (genvar index = 0; index < 4; index++) begin : g_byte
    assign byte_parity[index] = ^data[8 * index +: 8];
  end

  assign data_error = |(byte_parity ^ stored_parity);

  // every byte wrong is the mark of an uncorrectable fill word, not an upset
  assign data_marked = &(byte_parity ^ stored_parity);

  // fill an empty way first, otherwise the way named by the set's round-robin bit
  assign victim_way = !valid[0] ? 1'b0 : (!valid[1] ? 1'b1 : tag_word[20]);

endmodule
