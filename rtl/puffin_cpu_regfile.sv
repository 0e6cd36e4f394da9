module puffin_cpu_regfile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        inject,
  input  logic [4:0]  inject_index,

  input  logic        write,
  input  logic [4:0]  write_index,
  input  logic [31:0] write_data,

  input  logic [4:0]  read_index_a,
  input  logic [4:0]  read_index_b,
  output logic [31:0] read_data_a,
  output logic [31:0] read_data_b,
  output logic        read_bad_a,
  output logic        read_bad_b,

  output logic [31:1] bad
);

  logic [31:0] words [1:31];
  logic [31:1] parity;
  logic        write_parity;
  logic [31:1] word_write;
  logic [31:1] word_clk;

  assign write_parity = ^write_data;

  // words, each clocked only in a cycle that writes it
  for (genvar index = 1; index < 32; index++) begin : g_word
    assign word_write[index] = write && (write_index == 5'(index));

    puffin_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_write[index]),
      .test_enable (test_mode),
      .gated_clk   (word_clk[index])
    );

    always_ff @(posedge word_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        words[index] <= '0;
      end else begin
        words[index] <= write_data;
      end
    end
  end

  // parity bits, clocked every cycle for injection
  // an injection inverts the parity after any write of the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= '0;
    end else begin
      for (int index = 1; index < 32; index++) begin
        if (word_write[index]) begin
          parity[index] <= write_parity ^ (inject && (inject_index == 5'(index)));
        end else if (inject && (inject_index == 5'(index))) begin
          parity[index] <= !parity[index];
        end
      end
    end
  end

  // every word is checked all the time, for the two reads in ID and for the recovery scan
  always_comb begin
    bad = '0;
    for (int index = 1; index < 32; index++) begin
      bad[index] = ^{words[index], parity[index]};
    end
  end

  assign read_data_a = (read_index_a == 5'd0) ? 32'd0 : words[read_index_a];
  assign read_data_b = (read_index_b == 5'd0) ? 32'd0 : words[read_index_b];
  assign read_bad_a = (read_index_a != 5'd0) && bad[read_index_a];
  assign read_bad_b = (read_index_b != 5'd0) && bad[read_index_b];

endmodule
