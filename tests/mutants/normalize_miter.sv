// Normalized adder miter

module normalize_miter (
  input  logic               clk,
  input  logic signed [31:0] x_mantissa,
  input  logic signed [9:0]  x_exponent,
  input  logic signed [31:0] y_mantissa,
  input  logic signed [9:0]  y_exponent,
  input  logic               y_zero,
  input  logic               negate_x
);

  logic signed [31:0] gold_mantissa;
  logic signed [9:0]  gold_exponent;
  logic signed [31:0] mutant_mantissa;
  logic signed [9:0]  mutant_exponent;

  tvr_fit_adder u_gold (
    .clk(clk),
    .x_mantissa(x_mantissa),
    .x_exponent(x_exponent),
    .y_mantissa(y_mantissa),
    .y_exponent(y_exponent),
    .y_zero(y_zero),
    .negate_x(negate_x),
    .sum_mantissa(gold_mantissa),
    .sum_exponent(gold_exponent)
  );

  tvr_fit_adder u_mutant (
    .clk(clk),
    .x_mantissa(x_mantissa),
    .x_exponent(x_exponent),
    .y_mantissa(y_mantissa),
    .y_exponent(y_exponent),
    .y_zero(y_zero),
    .negate_x(negate_x),
    .sum_mantissa(mutant_mantissa),
    .sum_exponent(mutant_exponent)
  );

  // Take operands as the lane's normalizers and multiplier leave them: zero,
  // or with the top two bits unequal, and the product flagged zero exactly
  // when its mantissa is zero. The free task drops these, to show that the
  // proof rests on them.
`ifndef FREE_OPERANDS
  always_comb begin
    assume ((x_mantissa == '0) || (x_mantissa[31] != x_mantissa[30]));
    assume ((y_mantissa == '0) || (y_mantissa[31] != y_mantissa[30]));
    assume (y_zero == (y_mantissa == '0));
  end
`endif

  // Compare the sums once the four stages hold operands taken under the
  // assumptions
  logic [2:0] age;

  always_ff @(posedge clk) begin
    if (age != 3'd4) begin
      age <= age + 3'd1;
    end
  end

  always_comb begin
    if (age == 3'd4) begin
      sum_equal: assert ((mutant_mantissa == gold_mantissa) && (mutant_exponent == gold_exponent));
    end
  end

endmodule
