module puffin_cpu_parity #(
  parameter int WIDTH = 32,
  localparam int GROUPS = (WIDTH + puffin_pkg::PARITY_GROUP - 1) / puffin_pkg::PARITY_GROUP
) (
  input  logic [WIDTH-1:0]  data,
  output logic [GROUPS-1:0] parity
);

  // same grouping as puffin_preg, for fields that choose between carried and fresh parity
  always_comb begin
    parity = '0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      parity[bit_index / puffin_pkg::PARITY_GROUP] = parity[bit_index / puffin_pkg::PARITY_GROUP] ^ data[bit_index];
    end
  end

endmodule
