module puffin_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  // Three two-stage synchronizer chains and a majority vote ahead of the reset net. The reset
  // clears every chain at once, so assertion stays asynchronous, and all three release on the
  // same edge, so the release takes two edges as with one chain. An upset of one flop to 0 leaves
  // two chains high, and the chain refills from d within two edges.
  // Bit 0 of each copy is the first stage and bit 1 the second.
  (* keep *) logic [1:0] copy0_q;
  (* keep *) logic [1:0] copy1_q;
  (* keep *) logic [1:0] copy2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy0_q <= 2'b00;
      copy1_q <= 2'b00;
      copy2_q <= 2'b00;
    end else begin
      copy0_q <= {copy0_q[0], d};
      copy1_q <= {copy1_q[0], d};
      copy2_q <= {copy2_q[0], d};
    end
  end

  assign q = (copy0_q[1] & copy1_q[1]) | (copy0_q[1] & copy2_q[1]) | (copy1_q[1] & copy2_q[1]);

endmodule
