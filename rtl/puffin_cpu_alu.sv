module puffin_cpu_alu (
  input  logic [3:0]  op,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result,
  output logic        less,
  output logic        equal
);

  logic [32:0] difference;
  logic [31:0] sum;
  logic [31:0] shift_left;
  logic [31:0] shift_right;
  logic        signed_compare;

  // one subtractor serves SUB, SLT and the branch compare
  assign signed_compare = !op[0];
  assign difference = {signed_compare && a[31], a} - {signed_compare && b[31], b};
  assign less = difference[32];
  assign equal = a == b;
  assign sum = a + b;

  assign shift_left = a << b[4:0];
  assign shift_right = 32'($signed({op[3] && a[31], a}) >>> b[4:0]);

  always_comb begin
    case (op[2:0])
      3'b000: result = op[3] ? difference[31:0] : sum;
      3'b001: result = shift_left;
      3'b010: result = {31'b0, less};
      3'b011: result = {31'b0, less};
      3'b100: result = a ^ b;
      3'b101: result = shift_right;
      3'b110: result = a | b;
      default: result = a & b;
    endcase
  end

endmodule
