// One dimension of one branch: clamped residual as a ones' complement magnitude
module jdm_trellis_residual (
  input  logic [14:0] partial,          // w - TA' - TB', signed
  input  logic [15:0] zero_operand,     // -Z as ones' complement plus zero_carry
  input  logic        zero_carry,
  input  logic [15:0] feedback_operand, // -F as ones' complement plus feedback_carry
  input  logic        feedback_carry,
  output logic [8:0]  magnitude,
  output logic        negative
);

  logic [15:0] partial_wide;
  logic [15:0] save_sum;
  logic [15:0] save_carry;
  logic [10:0] low_sum;
  logic [9:0]  low;
  logic        low_carry;
  logic        high_zero;
  logic        high_minus_one;
  logic        high_minus_two;
  logic        top_zero;
  logic        top_minus_one;
  logic        inside_positive;
  logic        inside_negative;

  // A + B == K checked bit by bit from the carry each position needs, so the
  // range test runs beside the low adder instead of after a full one
  function automatic logic sum_equals(input logic [5:0] x, input logic [5:0] y,
                                      input logic [5:0] k);
    logic result;
    logic carry;
    result = (x[0] ^ y[0]) == k[0];
    for (int i = 1; i < 6; i++) begin
      carry = (x[i-1] & y[i-1]) | ((x[i-1] | y[i-1]) & ~k[i-1]);
      result = result & ((x[i] ^ y[i] ^ k[i]) == carry);
    end
    return result;
  endfunction

  // carry-save of the three terms
  assign partial_wide = {partial[14], partial};
  assign save_sum = partial_wide ^ zero_operand ^ feedback_operand;
  assign save_carry = {(partial_wide[14:0] & zero_operand[14:0])
                       | (partial_wide[14:0] & feedback_operand[14:0])
                       | (zero_operand[14:0] & feedback_operand[14:0]),
                       feedback_carry};

  // low ten bits
  jdm_trellis_adder #(.WIDTH(11)) u_low (
    .a({1'b0, save_sum[9:0]}),
    .b({1'b0, save_carry[9:0]}),
    .carry_in(zero_carry),
    .sum(low_sum)
  );

  assign low = low_sum[9:0];
  assign low_carry = low_sum[10];

  // high six bits are 0 or -1 once the low carry is added
  assign high_zero = sum_equals(save_sum[15:10], save_carry[15:10], 6'd0);
  assign high_minus_one = sum_equals(save_sum[15:10], save_carry[15:10], 6'd63);
  assign high_minus_two = sum_equals(save_sum[15:10], save_carry[15:10], 6'd62);
  assign top_zero = low_carry ? high_minus_one : high_zero;
  assign top_minus_one = low_carry ? high_minus_two : high_minus_one;

  // clamp to 511
  assign inside_positive = top_zero & ~low[9];
  assign inside_negative = top_minus_one & low[9];

  always_comb begin
    if (inside_positive) begin
      magnitude = low[8:0];
    end else if (inside_negative) begin
      magnitude = ~low[8:0];
    end else begin
      magnitude = 9'h1ff;
    end
  end

  // -512 has a zero low part and clamps like the rest
  assign negative = inside_negative & (|low[8:0]);

endmodule
