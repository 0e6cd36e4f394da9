module puffin_tmr_reg #(
  parameter int WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // three copies, kept apart by synthesis and by the floorplan
  (* keep *) logic [WIDTH-1:0] copy0_q;
  (* keep *) logic [WIDTH-1:0] copy1_q;
  (* keep *) logic [WIDTH-1:0] copy2_q;
  logic [WIDTH-1:0] next;

  assign q = (copy0_q & copy1_q) | (copy0_q & copy2_q) | (copy1_q & copy2_q);

  // an idle copy reloads the vote, so a single upset is scrubbed in one cycle
  assign next = enable ? d : q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy0_q <= RESET_VALUE;
      copy1_q <= RESET_VALUE;
      copy2_q <= RESET_VALUE;
    end else begin
      copy0_q <= next;
      copy1_q <= next;
      copy2_q <= next;
    end
  end

endmodule
