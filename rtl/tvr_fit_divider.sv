// Fit lane reciprocal

module tvr_fit_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               start,
  input  logic signed [31:0] det_mantissa,
  input  logic signed [9:0]  det_exponent,
  output logic               det_positive,
  output logic signed [31:0] recip_mantissa,
  output logic signed [9:0]  recip_exponent
);

  // floor(2^62 / m), radix 4; m is normalized, so 2^30 <= m < 2^31
  localparam int STEPS = 17;

  logic [4:0] steps_left;
  logic       running;

  assign running = (steps_left != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_left <= '0;
    end else if (start) begin
      steps_left <= 5'(STEPS);
    end else if (running) begin
      steps_left <= steps_left - 5'd1;
    end
  end

  logic divide_clock;

  tvr_clock_gate u_gate (
    .clk(clk),
    .enable(start | running),
    .test_enable(test_enable),
    .gclk(divide_clock)
  );

  logic        [30:0] divisor;
  logic        [32:0] divisor_triple;
  logic        [30:0] remainder;
  logic        [33:0] quotient;
  logic signed [9:0]  scale;

  // Pick the largest digit whose multiple of m fits under 4r
  logic        [32:0] shifted;
  logic signed [33:0] less_one;
  logic signed [33:0] less_two;
  logic signed [33:0] less_three;
  logic        [1:0]  digit;
  logic        [30:0] remainder_next;

  assign shifted = {remainder, 2'b00};
  assign less_one = $signed({1'b0, shifted}) - $signed({3'b000, divisor});
  assign less_two = $signed({1'b0, shifted}) - $signed({2'b00, divisor, 1'b0});
  assign less_three = $signed({1'b0, shifted}) - $signed({1'b0, divisor_triple});

  always_comb begin
    if (less_three >= 0) begin
      digit = 2'd3;
      remainder_next = less_three[30:0];
    end else if (less_two >= 0) begin
      digit = 2'd2;
      remainder_next = less_two[30:0];
    end else if (less_one >= 0) begin
      digit = 2'd1;
      remainder_next = less_one[30:0];
    end else begin
      digit = 2'd0;
      remainder_next = shifted[30:0];
    end
  end

  always_ff @(posedge divide_clock) begin
    if (start) begin
      divisor <= det_mantissa[30:0];
      divisor_triple <= 33'(det_mantissa[30:0]) + 33'({det_mantissa[30:0], 1'b0});
      remainder <= 31'd1 << 28;
      quotient <= '0;
      scale <= det_exponent;
    end else begin
      remainder <= remainder_next;
      quotient <= {quotient[31:0], digit};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_positive <= 1'b0;
    end else if (start) begin
      det_positive <= !det_mantissa[31] && (det_mantissa != '0);
    end
  end

  // Normalize the quotient: it lies in (2^31, 2^32]
  assign recip_mantissa = quotient[32] ? quotient[33:2] : quotient[32:1];
  assign recip_exponent = quotient[32] ? (-10'sd60 - scale) : (-10'sd61 - scale);

endmodule
