// Fit lane normalized adder

module tvr_fit_adder (
  input  logic              clk,
  input  logic signed [31:0] x_mantissa,
  input  logic signed [9:0]  x_exponent,
  input  logic signed [31:0] y_mantissa,
  input  logic signed [9:0]  y_exponent,
  input  logic              y_zero,
  input  logic              negate_x,
  input  logic              negate_y,
  input  logic              twice_y,
  output logic signed [31:0] sum_mantissa,
  output logic signed [9:0]  sum_exponent
);

  // Negate before alignment, so the floor of the shifted operand stays exact
  logic              x_zero;
  logic signed [32:0] x_signed;
  logic signed [32:0] y_signed;
  logic signed [10:0] x_scale;
  logic signed [10:0] y_scale;
  logic signed [11:0] difference;

  assign x_zero = (x_mantissa == '0);
  assign x_signed = negate_x ? -33'(x_mantissa) : 33'(x_mantissa);
  assign y_signed = negate_y ? -33'(y_mantissa) : 33'(y_mantissa);
  assign x_scale = 11'(x_exponent);
  assign y_scale = 11'(y_exponent) + 11'(twice_y);
  assign difference = 12'(x_scale) - 12'(y_scale);

  // Stage 1: negated operands, which one is greater and how far apart they
  // are; a zero operand is never the greater, so the other passes unchanged
  logic signed [32:0] x_held;
  logic signed [32:0] y_held;
  logic               y_greater;
  logic        [6:0]  distance;
  logic signed [10:0] scale;

  always_ff @(posedge clk) begin
    x_held <= x_signed;
    y_held <= y_signed;
    y_greater <= !y_zero && (x_zero || (difference < 0));
    if (difference >= 0) begin
      distance <= (difference > 64) ? 7'd64 : difference[6:0];
    end else begin
      distance <= (difference < -64) ? 7'd64 : 7'(-difference);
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

  always_ff @(posedge clk) begin
    total <= {upper, aligned[31:0]};
    total_scale <= aligned_scale;
  end

  // Stage 4: normalize, the result is read at the next edge
  logic [31:0] normalized;
  logic [6:0]  shift;
  logic        total_zero;

  tvr_fit_normalize #(
    .WIDTH(66)
  ) u_normalize (
    .value(total),
    .mantissa(normalized),
    .shift(shift),
    .zero(total_zero)
  );

  assign sum_mantissa = total_zero ? '0 : normalized;
  assign sum_exponent = total_zero ? '0 : 10'(total_scale + 11'sd2 - $signed({4'd0, shift}));

endmodule
