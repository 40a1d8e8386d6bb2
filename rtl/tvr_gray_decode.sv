// Gray to binary decoder

module tvr_gray_decode #(
  parameter int WIDTH = 10
) (
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] binary
);

  localparam int TOP = 2 ** ($clog2(WIDTH) - 1);

  // Each binary bit is the XOR of the Gray bits at and above it. The suffix
  // XOR is built as a Brent-Kung prefix tree so that the 40-bit time base
  // decodes within one sample period.
  always_comb begin
    logic [WIDTH-1:0] prefix;

    // Reverse the bit order so that the suffix becomes a prefix
    for (int p = 0; p < WIDTH; p++) begin
      prefix[p] = gray[WIDTH-1-p];
    end

    // Combine pairs going up
    for (int d = 1; d < WIDTH; d = d * 2) begin
      for (int p = 2 * d - 1; p < WIDTH; p = p + 2 * d) begin
        prefix[p] = prefix[p] ^ prefix[p-d];
      end
    end

    // Fill in the remaining prefixes going down
    for (int d = TOP; d >= 1; d = d / 2) begin
      for (int p = 3 * d - 1; p < WIDTH; p = p + 2 * d) begin
        prefix[p] = prefix[p] ^ prefix[p-d];
      end
    end

    for (int p = 0; p < WIDTH; p++) begin
      binary[WIDTH-1-p] = prefix[p];
    end
  end

endmodule
