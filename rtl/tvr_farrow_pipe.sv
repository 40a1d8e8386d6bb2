// Farrow lane control pipeline

module tvr_farrow_pipe (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        running,
  input  logic        tap_valid,
  input  logic [7:0]  tap_mu,
  output logic [12:0] code_coefficients,
  output logic [12:0] code_second,
  output logic [12:0] code_third,
  output logic        lane_valid,
  output logic        lane_enable
);

  logic        valid_coefficients;
  logic        valid_second;
  logic        valid_third;
  logic [8:0]  phase_bits;
  logic [12:0] phase_code;

  // Track which lane stages hold a word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_coefficients <= 1'b0;
      valid_second <= 1'b0;
      valid_third <= 1'b0;
      lane_valid <= 1'b0;
    end else if (flush) begin
      valid_coefficients <= 1'b0;
      valid_second <= 1'b0;
      valid_third <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      valid_coefficients <= tap_valid;
      valid_second <= valid_coefficients;
      valid_third <= valid_second;
      lane_valid <= valid_third;
    end
  end

  // Recode the phase into radix-4 Booth digits once for all eight lanes.
  // Digit i reads bits 2i+1, 2i and 2i-1 of the unsigned phase. Its sign is
  // bit 2i+1, since a negated zero still adds up to zero.
  assign phase_bits = {tap_mu, 1'b0};

  for (genvar i = 0; i < 4; i++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high = phase_bits[2*i+2];
    assign middle = phase_bits[2*i+1];
    assign low = phase_bits[2*i];
    assign phase_code[i] = middle ^ low;
    assign phase_code[4+i] = (high && !middle && !low) || (!high && middle && low);
    assign phase_code[8+i] = high;
  end

  assign phase_code[12] = tap_mu[7];

  always_ff @(posedge gclk) begin
    code_coefficients <= phase_code;
    code_second <= code_coefficients;
    code_third <= code_second;
  end

  // Clock the lanes while the read side runs or a word is still in them
  assign lane_enable = running || tap_valid || valid_coefficients || valid_second || valid_third;

endmodule
