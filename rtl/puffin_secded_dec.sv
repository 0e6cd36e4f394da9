module puffin_secded_dec (
  input  logic [31:0] data,
  input  logic [6:0]  check,
  output logic [31:0] corrected,
  output logic        single_error,
  output logic        double_error
);

  logic [6:0] expected;
  logic [5:0] syndrome;
  logic       overall;

  puffin_secded_enc u_enc (
    .data  (data),
    .check (expected)
  );

  assign syndrome = expected[5:0] ^ check[5:0];
  assign overall = ^{data, check};

  // flip the data bit whose position the syndrome names
  always_comb begin
    corrected = data;
    for (int data_index = 0; data_index < 32; data_index++) begin
      if (overall && (syndrome == 6'(puffin_pkg::secded_position(data_index)))) begin
        corrected[data_index] = ~data[data_index];
      end
    end
  end

  // a syndrome past position 38 cannot come from one flipped bit
  assign single_error = overall && (syndrome <= 6'd38);
  assign double_error = (!overall && (syndrome != '0)) || (overall && (syndrome > 6'd38));

endmodule
