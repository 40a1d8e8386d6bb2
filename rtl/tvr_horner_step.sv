// Horner step with a Booth-coded phase

module tvr_horner_step #(
  parameter int CW = 12,
  parameter int HW = 11,
  parameter int SHIFT = 4,
  parameter int OW = 16
) (
  input  logic signed [CW-1:0] coefficient,
  input  logic signed [HW-1:0] value,
  input  logic [12:0]          phase_code,
  output logic signed [OW-1:0] result
);

  // The sum is kept modulo 2^W. The result always fits OW bits, so every
  // wrap below cancels out.
  localparam int W = OW + SHIFT;

  logic [3:0]          select_one;
  logic [3:0]          select_two;
  logic [3:0]          negative;
  logic                top;
  logic signed [W-1:0] value_wide;
  logic signed [W-1:0] magnitude [4];
  logic signed [W-1:0] partial [5];
  logic [W-1:0]        base;
  logic signed [W-1:0] total;

  // Unpack the radix-4 digits of the phase, the top digit is 0 or 1
  assign select_one = phase_code[3:0];
  assign select_two = phase_code[7:4];
  assign negative = phase_code[11:8];
  assign top = phase_code[12];

  assign value_wide = W'(value);

  // Form the partial products in one's complement
  for (genvar i = 0; i < 4; i++) begin : g_digit
    assign magnitude[i] = select_one[i] ? value_wide : (select_two[i] ? (value_wide <<< 1) : '0);
    assign partial[i] = (magnitude[i] ^ {W{negative[i]}}) <<< (2 * i);
  end

  assign partial[4] = top ? (value_wide <<< 8) : '0;

  // Put the coefficient above the product and the two's complement carries
  // of the negative digits into its empty low bits
  always_comb begin
    base = W'(coefficient) << (4 + SHIFT);
    for (int i = 0; i < 4; i++) begin
      base[2*i] = negative[i];
    end
  end

  assign total = base + partial[0] + partial[1] + partial[2] + partial[3] + partial[4];
  assign result = OW'(total >>> SHIFT);

endmodule
