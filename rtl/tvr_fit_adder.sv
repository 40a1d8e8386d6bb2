// Fit lane normalized adder

module tvr_fit_adder (
  input  logic               clk,
  input  logic signed [31:0] x_mantissa,
  input  logic signed [9:0]  x_exponent,
  input  logic signed [31:0] y_mantissa,
  input  logic signed [9:0]  y_exponent,
  input  logic               y_zero,
  input  logic               negate_x,
  output logic signed [31:0] sum_mantissa,
  output logic signed [9:0]  sum_exponent
);

  // Negate x before alignment, so the floor of the shifted operand stays
  // exact. The sum is the same with the operands swapped, so the schedule
  // places every negated operand on x.
  logic               x_zero;
  logic signed [32:0] x_wide;
  logic signed [32:0] x_signed;
  logic signed [10:0] x_scale;
  logic signed [10:0] y_scale;
  logic signed [11:0] difference;
  logic signed [11:0] reverse;

  assign x_zero = (x_mantissa == '0);
  assign x_wide = 33'(x_mantissa);

  // Negation flips each bit above the lowest one set. The prefix OR is
  // built as a tree whose levels are kept, because area-oriented mapping
  // otherwise folds it into a ripple chain.
  (* keep *) logic [32:0] x_below [7];

  always_comb begin
    x_below[0] = x_wide;
    for (int level = 0; level < 6; level++) begin
      x_below[level+1] = x_below[level] | (x_below[level] << (1 << level));
    end
  end

  assign x_signed = x_wide ^ ((x_below[6] << 1) & {33{negate_x}});
  assign x_scale = 11'(x_exponent);
  assign y_scale = 11'(y_exponent);
  assign difference = 12'(x_scale) - 12'(y_scale);
  assign reverse = 12'(y_scale) - 12'(x_scale);

  // Stage 1: negated operands, which one is greater and how far apart they
  // are; a zero operand is never the greater, so the other passes unchanged
  logic signed [32:0] x_held;
  logic signed [32:0] y_held;
  logic               y_greater;
  logic        [6:0]  distance;
  logic signed [10:0] scale;

  always_ff @(posedge clk) begin
    x_held <= x_signed;
    y_held <= 33'(y_mantissa);
    y_greater <= !y_zero && (x_zero || (difference < 0));
    if (difference >= 0) begin
      distance <= (difference > 64) ? 7'd64 : difference[6:0];
    end else begin
      distance <= (reverse > 64) ? 7'd64 : reverse[6:0];
    end
    if (y_zero) begin
      scale <= x_zero ? '0 : x_scale;
    end else if (x_zero || (difference < 0)) begin
      scale <= y_scale;
    end else begin
      scale <= x_scale;
    end
  end

  // Stage 2: align the lesser operand
  logic signed [32:0] greater;
  logic signed [32:0] lesser;
  logic signed [32:0] greater_held;
  logic signed [64:0] aligned;
  logic signed [10:0] aligned_scale;

  assign greater = y_greater ? y_held : x_held;
  assign lesser = y_greater ? x_held : y_held;

  always_ff @(posedge clk) begin
    greater_held <= greater;
    aligned <= $signed({lesser, 32'd0}) >>> distance;
    aligned_scale <= scale;
  end

  // Stage 3: add; the low word of greater * 2^32 is zero
  logic signed [33:0] upper;
  logic        [65:0] total;
  logic signed [10:0] total_scale;

  assign upper = 34'(greater_held) + 34'($signed(aligned[64:32]));

  // The top 32 of the 66 bits carry the greater exponent plus 2
  always_ff @(posedge clk) begin
    total <= {upper, aligned[31:0]};
    total_scale <= aligned_scale + 11'sd2;
  end

  // Stage 4: normalize into the output register
  logic [31:0]       normalized;
  logic signed [9:0] normalized_exponent;

  tvr_fit_normalize #(
    .WIDTH(66)
  ) u_normalize (
    .value(total),
    .scale(total_scale),
    .mantissa(normalized),
    .exponent(normalized_exponent)
  );

  always_ff @(posedge clk) begin
    sum_mantissa <= normalized;
    sum_exponent <= normalized_exponent;
  end

endmodule
