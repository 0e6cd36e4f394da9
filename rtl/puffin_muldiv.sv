module puffin_muldiv
  import puffin_pkg::*;
#(
  parameter int ID_BASE = 600
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  inject_t     inject,
  input  logic        start,
  input  logic [2:0]  op,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic        busy,
  output logic        done,
  output logic [31:0] result,
  output logic        parity_error
);

  localparam int MUL_LAST = 3;
  localparam int DIV_LAST = 32;

  // registered state
  logic [32:0] operand_q;
  logic [32:0] accum_q;
  logic [31:0] shift_q;
  logic        active_q;
  logic [5:0]  count_q;
  logic        divide_q;
  logic        select_q;
  logic        sign_q;

  logic [32:0] operand_d;
  logic [32:0] accum_d;
  logic [31:0] shift_d;
  logic        active_d;
  logic [5:0]  count_d;
  logic        divide_d;
  logic        select_d;
  logic        sign_d;

  logic        step_enable;
  logic        last_cycle;
  logic [3:0]  error;

  // decode of funct3
  logic        start_divide;
  logic        mul_signed_a;
  logic        mul_signed_b;
  logic        mul_high;
  logic        div_signed;
  logic        div_remainder;

  assign start_divide = op[2];
  assign mul_signed_a = op[1] ^ op[0];
  assign mul_signed_b = (op[1:0] == 2'b01);
  assign mul_high = (op[1:0] != 2'b00);
  assign div_signed = !op[0];
  assign div_remainder = op[1];

  // multiply step
  // the multiplier is taken in digits of 11, 11 and 10 bits, in the start cycle and the two after
  // it, so the done cycle only reads registers; the last digit carries the multiplier's sign
  logic signed [32:0] mul_multiplicand;
  logic signed [11:0] mul_digit;
  logic signed [44:0] mul_accum;
  logic signed [44:0] mul_sum;
  logic               mul_last;

  assign mul_last = (count_q == 6'(MUL_LAST - 1));

  always_comb begin
    if (start) begin
      mul_multiplicand = $signed({mul_signed_a && operand_a[31], operand_a});
      mul_digit = $signed({1'b0, operand_b[10:0]});
      mul_accum = '0;
    end else begin
      mul_multiplicand = $signed(operand_q);
      if (mul_last) begin
        mul_digit = $signed({{2{sign_q && shift_q[9]}}, shift_q[9:0]});
      end else begin
        mul_digit = $signed({1'b0, shift_q[10:0]});
      end
      mul_accum = 45'(signed'(accum_q));
    end
  end

  assign mul_sum = mul_accum + (mul_multiplicand * mul_digit);

  // divide operands as magnitudes
  logic        a_negative;
  logic        b_negative;
  logic [31:0] a_magnitude;
  logic [31:0] b_magnitude;
  logic        b_zero;
  logic        b_unit;
  logic        first_quotient_bit;
  logic        first_remainder;

  assign a_negative = div_signed && operand_a[31];
  assign b_negative = div_signed && operand_b[31];
  assign a_magnitude = a_negative ? (~operand_a + 32'd1) : operand_a;
  assign b_magnitude = b_negative ? (~operand_b + 32'd1) : operand_b;
  assign b_zero = (operand_b == 32'd0);
  assign b_unit = (operand_b == 32'd1) || (b_negative && (operand_b == 32'hFFFF_FFFF));

  // the first restoring step only ever compares one bit against the divisor, so it is done
  // from the operands in the start cycle and leaves 31 steps for the cycles after it
  assign first_quotient_bit = b_zero || (a_magnitude[31] && b_unit);
  assign first_remainder = a_magnitude[31] && !b_unit;

  // restoring divide step
  logic [32:0] div_partial;
  logic [33:0] div_difference;
  logic        div_fits;

  assign div_partial = {accum_q[31:0], shift_q[31]};
  assign div_difference = {1'b0, div_partial} - {2'b00, operand_q[31:0]};
  assign div_fits = !div_difference[33];

  // next state
  assign last_cycle = active_q && (count_q == (divide_q ? 6'(DIV_LAST) : 6'(MUL_LAST)));
  assign step_enable = start || (active_q && !last_cycle);

  always_comb begin
    operand_d = operand_q;
    accum_d = accum_q;
    shift_d = shift_q;
    active_d = active_q && !last_cycle;
    count_d = count_q + 6'd1;
    divide_d = divide_q;
    select_d = select_q;
    sign_d = sign_q;

    if (start) begin
      active_d = 1'b1;
      count_d = 6'd1;
      divide_d = start_divide;
      if (start_divide) begin
        operand_d = {1'b0, b_magnitude};
        accum_d = {32'd0, first_remainder};
        shift_d = {a_magnitude[30:0], first_quotient_bit};
        select_d = div_remainder;
        if (div_remainder) begin
          sign_d = a_negative;
        end else begin
          sign_d = (a_negative ^ b_negative) && !b_zero;
        end
      end else begin
        operand_d = mul_multiplicand;
        accum_d = mul_sum[43:11];
        shift_d = {mul_sum[10:0], operand_b[31:11]};
        select_d = mul_high;
        sign_d = mul_signed_b;
      end
    end else if (divide_q) begin
      if (div_fits) begin
        accum_d = {1'b0, div_difference[31:0]};
      end else begin
        accum_d = {1'b0, div_partial[31:0]};
      end
      shift_d = {shift_q[30:0], div_fits};
    end else if (mul_last) begin
      accum_d = mul_sum[42:10];
      shift_d = {mul_sum[9:0], shift_q[31:10]};
    end else begin
      accum_d = mul_sum[43:11];
      shift_d = {mul_sum[10:0], shift_q[31:11]};
    end
  end

  // parity-group registers
  puffin_preg #(.WIDTH(33), .ID(ID_BASE)) u_operand (
    .clk      (clk),
    .rst_n    (rst_n),
    .flush    (flush),
    .enable   (start),
    .d        (operand_d),
    .d_parity ('0),
    .inject   (inject),
    .q        (operand_q),
    .q_parity (),
    .error    (error[0])
  );

  puffin_preg #(.WIDTH(33), .ID(ID_BASE + 1)) u_accum (
    .clk      (clk),
    .rst_n    (rst_n),
    .flush    (flush),
    .enable   (step_enable),
    .d        (accum_d),
    .d_parity ('0),
    .inject   (inject),
    .q        (accum_q),
    .q_parity (),
    .error    (error[1])
  );

  puffin_preg #(.WIDTH(32), .ID(ID_BASE + 2)) u_shift (
    .clk      (clk),
    .rst_n    (rst_n),
    .flush    (flush),
    .enable   (step_enable),
    .d        (shift_d),
    .d_parity ('0),
    .inject   (inject),
    .q        (shift_q),
    .q_parity (),
    .error    (error[2])
  );

  puffin_preg #(.WIDTH(10), .ID(ID_BASE + 3)) u_control (
    .clk      (clk),
    .rst_n    (rst_n),
    .flush    (flush),
    .enable   (start || active_q),
    .d        ({active_d, count_d, divide_d, select_d, sign_d}),
    .d_parity ('0),
    .inject   (inject),
    .q        ({active_q, count_q, divide_q, select_q, sign_q}),
    .q_parity (),
    .error    (error[3])
  );

  assign parity_error = |error;

  // result in the done cycle
  logic [31:0] mul_result;
  logic [31:0] div_value;
  logic [31:0] div_result;

  assign mul_result = select_q ? accum_q[31:0] : shift_q;
  assign div_value = select_q ? accum_q[31:0] : shift_q;
  assign div_result = sign_q ? (~div_value + 32'd1) : div_value;

  assign result = divide_q ? div_result : mul_result;
  assign done = last_cycle;
  assign busy = active_q;

endmodule
