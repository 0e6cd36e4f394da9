module puffin_secded_enc (
  input  logic [31:0] data,
  output logic [6:0]  check
);

  // extended Hamming (39,32): check bit k covers codeword positions with bit k set
  always_comb begin
    check = '0;
    for (int data_index = 0; data_index < 32; data_index++) begin
      for (int k = 0; k < 6; k++) begin
        if (((puffin_pkg::secded_position(data_index) >> k) & 1) != 0) begin
          check[k] = check[k] ^ data[data_index];
        end
      end
    end
    check[6] = ^{data, check[5:0]};
  end

endmodule
