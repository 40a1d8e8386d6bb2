// Fit lane multiplier

module tvr_fit_multiplier (
  input  logic               clk,
  input  logic               test_enable,
  input  logic               busy,
  input  logic               a_load,
  input  logic               b_load,
  input  logic signed [32:0] a_next,
  input  logic signed [32:0] b_next,
  input  logic signed [9:0]  a_exponent_next,
  input  logic signed [9:0]  b_exponent_next,
  output logic        [63:0] product,
  output logic signed [31:0] product_mantissa,
  output logic signed [9:0]  product_exponent,
  output logic               product_zero
);

  localparam int ROWS = 17;

  // Sum of -2^(33+2j) over the rows, modulo 2^64
  function automatic logic [63:0] sign_correction();
    logic [63:0] total;
    total = '0;
    for (int j = 0; j < ROWS; j++) begin
      total = total - (64'd1 << (33 + 2 * j));
    end
    return total;
  endfunction

  localparam logic [63:0] SIGN_CORRECTION = sign_correction();

  // Carry-save adder on whole rows: {sum, carry}
  function automatic logic [127:0] compress(logic [63:0] x, logic [63:0] y, logic [63:0] z);
    return {x ^ y ^ z, ((x & y) | (z & (x | y))) << 1};
  endfunction

  // Booth digits of the next b, radix 4
  logic [34:0]     b_padded;
  logic [ROWS-1:0] one_next;
  logic [ROWS-1:0] two_next;
  logic [ROWS-1:0] negative_next;

  assign b_padded = {b_next[32], b_next, 1'b0};

  for (genvar j = 0; j < ROWS; j++) begin : g_digits
    logic [2:0] group;

    assign group = b_padded[2*j+2 -: 3];
    assign one_next[j] = group[1] ^ group[0];
    assign two_next[j] = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
    assign negative_next[j] = group[2] & (one_next[j] | two_next[j]);
  end

  // Operand registers; b is held as its digits, so that no decoding gate
  // drives a digit's select to a whole row
  logic               a_clock;
  logic               b_clock;
  logic signed [32:0] a;
  logic [ROWS-1:0]    digit_one;
  logic [ROWS-1:0]    digit_two;
  logic [ROWS-1:0]    digit_negative;
  logic signed [9:0]  a_exponent;
  logic signed [9:0]  b_exponent;

  tvr_clock_gate u_a_gate (
    .clk(clk),
    .enable(a_load),
    .test_enable(test_enable),
    .gclk(a_clock)
  );

  tvr_clock_gate u_b_gate (
    .clk(clk),
    .enable(b_load),
    .test_enable(test_enable),
    .gclk(b_clock)
  );

  always_ff @(posedge a_clock) begin
    a <= a_next;
    a_exponent <= a_exponent_next;
  end

  always_ff @(posedge b_clock) begin
    digit_one <= one_next;
    digit_two <= two_next;
    digit_negative <= negative_next;
    b_exponent <= b_exponent_next;
  end

  // One row per Booth digit
  logic [63:0] row [ROWS+2];

  for (genvar j = 0; j < ROWS; j++) begin : g_rows
    logic [33:0] magnitude;
    logic [33:0] selected;

    // Select |digit| * a and complement it for a negative digit
    assign magnitude = ({a[32], a} & {34{digit_one[j]}}) | ({a, 1'b0} & {34{digit_two[j]}});
    assign selected = magnitude ^ {34{digit_negative[j]}};
    assign row[j] = 64'({~selected[33], selected[32:0]}) << (2 * j);

    // Add the one that completes each negation
    assign row[ROWS][2*j] = digit_negative[j];
    assign row[ROWS][2*j+1] = 1'b0;
  end

  assign row[ROWS][63:2*ROWS] = '0;
  assign row[ROWS+1] = SIGN_CORRECTION;

  // Reduce 19 rows to 2
  logic [63:0] level1 [13];
  logic [63:0] level2 [9];
  logic [63:0] level3 [6];
  logic [63:0] level4 [4];
  logic [63:0] level5 [3];
  logic [63:0] level6 [2];

  for (genvar i = 0; i < 6; i++) begin : g_level1
    assign {level1[2*i], level1[2*i+1]} = compress(row[3*i], row[3*i+1], row[3*i+2]);
  end
  assign level1[12] = row[18];

  for (genvar i = 0; i < 4; i++) begin : g_level2
    assign {level2[2*i], level2[2*i+1]} = compress(level1[3*i], level1[3*i+1], level1[3*i+2]);
  end
  assign level2[8] = level1[12];

  for (genvar i = 0; i < 3; i++) begin : g_level3
    assign {level3[2*i], level3[2*i+1]} = compress(level2[3*i], level2[3*i+1], level2[3*i+2]);
  end

  for (genvar i = 0; i < 2; i++) begin : g_level4
    assign {level4[2*i], level4[2*i+1]} = compress(level3[3*i], level3[3*i+1], level3[3*i+2]);
  end

  assign {level5[0], level5[1]} = compress(level4[0], level4[1], level4[2]);
  assign level5[2] = level4[3];

  assign {level6[0], level6[1]} = compress(level5[0], level5[1], level5[2]);

  // Register the carry-save pair, then resolve the carries
  logic        pipe_clock;
  logic [63:0] partial_sum;
  logic [63:0] partial_carry;

  tvr_clock_gate u_pipe_gate (
    .clk(clk),
    .enable(busy),
    .test_enable(test_enable),
    .gclk(pipe_clock)
  );

  logic signed [10:0] partial_exponent;
  logic               partial_zero;
  logic signed [9:0]  exponent_62;
  logic signed [9:0]  exponent_63;
  logic signed [9:0]  exponent_64;

  always_ff @(posedge pipe_clock) begin
    partial_sum <= level6[0];
    partial_carry <= level6[1];
    partial_exponent <= 11'(a_exponent) + 11'(b_exponent);
    partial_zero <= (a == '0) || ((digit_one | digit_two) == '0);
  end

  // Resolve the carries, and pick the normalized window of the product
  // beside them: a product of two normalized mantissas is 62 to 64 bits wide
  logic [63:0] product_next;
  logic        window_64;
  logic        window_63;
  logic        window_62;

  assign product_next = partial_sum + partial_carry;

  always_ff @(posedge pipe_clock) begin
    product <= product_next;
    window_64 <= !partial_zero && (product_next[63] != product_next[62]);
    window_63 <= !partial_zero && (product_next[63] == product_next[62]) && (product_next[62] != product_next[61]);
    window_62 <= !partial_zero && (product_next[63] == product_next[62]) && (product_next[62] == product_next[61]);
    exponent_62 <= 10'(partial_exponent + 11'sd30);
    exponent_63 <= 10'(partial_exponent + 11'sd31);
    exponent_64 <= 10'(partial_exponent + 11'sd32);
    product_zero <= partial_zero;
  end

  assign product_mantissa = ({32{window_64}} & product[63:32])
                          | ({32{window_63}} & product[62:31])
                          | ({32{window_62}} & product[61:30]);
  assign product_exponent = ({10{window_64}} & exponent_64)
                          | ({10{window_63}} & exponent_63)
                          | ({10{window_62}} & exponent_62);

endmodule
