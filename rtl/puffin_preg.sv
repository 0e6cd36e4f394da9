module puffin_preg #(
  parameter int WIDTH = 32,
  parameter int ID = 0,
  parameter bit CARRY = 1'b0,
  localparam int GROUPS = (WIDTH + puffin_pkg::PARITY_GROUP - 1) / puffin_pkg::PARITY_GROUP
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         flush,
  input  logic                         enable,
  input  logic [WIDTH-1:0]             d,
  input  logic [GROUPS-1:0]            d_parity,
  input  puffin_pkg::inject_t          inject,
  output logic [WIDTH-1:0]             q,
  output logic [GROUPS-1:0]            q_parity,
  output logic                         error
);

  localparam int G = puffin_pkg::PARITY_GROUP;

  logic [GROUPS-1:0] predicted;
  logic [GROUPS-1:0] observed;
  logic [GROUPS-1:0] next_parity;
  logic [GROUPS-1:0] flush_parity;
  logic              inject_match;
  logic              inject_here;
  logic              inject_kept;

  // parity by group of G bits
  always_comb begin
    predicted = '0;
    observed = '0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      predicted[bit_index / G] = predicted[bit_index / G] ^ d[bit_index];
      observed[bit_index / G] = observed[bit_index / G] ^ q[bit_index];
    end
  end

  assign inject_match = inject.group_id == puffin_pkg::INJECT_ID_BITS'(ID);
  assign inject_here = inject.group_valid && inject_match;
  assign inject_kept = (inject.group_valid || inject.group_held) && inject_match;

  always_comb begin
    next_parity = q_parity;
    if (enable) begin
      next_parity = CARRY ? d_parity : predicted;
    end
    next_parity[0] = next_parity[0] ^ inject_here;
  end

  // a flush leaves the injected parity of a zeroed group until the error flop has taken it
  assign flush_parity = GROUPS'(inject_kept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= '0;
      q_parity <= '0;
      error <= 1'b0;
    end else if (flush) begin
      q <= '0;
      q_parity <= flush_parity;
      error <= 1'b0;
    end else begin
      if (enable) begin
        q <= d;
      end
      q_parity <= next_parity;
      error <= |(observed ^ q_parity);
    end
  end

endmodule
