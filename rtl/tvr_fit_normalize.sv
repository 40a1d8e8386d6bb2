// Leading sign normalizer

module tvr_fit_normalize #(
  parameter int WIDTH = 66,
  parameter int SHIFT_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]   value,
  input  logic signed [10:0] scale,
  output logic [31:0]        mantissa,
  output logic signed [9:0]  exponent
);

  localparam int SPAN = 1 << SHIFT_BITS;

  // Mark each bit that differs from the one above it; a marker just below
  // the value ends the search for a value of equal bits at WIDTH - 1
  logic [SPAN-1:0] change;

  always_comb begin
    change = '0;
    change[SPAN-1 -: WIDTH-1] = value[WIDTH-1:1] ^ value[WIDTH-2:0];
    change[SPAN-WIDTH] = 1'b1;
  end

  // Count the leading zeros of the markers as a tree: each level merges two
  // neighbouring groups, the upper one first
  logic [SPAN-1:0]       found [SHIFT_BITS+1];
  logic [SHIFT_BITS-1:0] count [SHIFT_BITS+1][SPAN];
  logic [SHIFT_BITS-1:0] shift;

  always_comb begin
    found[0] = change;
    for (int group = 0; group < SPAN; group++) begin
      count[0][group] = '0;
    end
    for (int level = 1; level <= SHIFT_BITS; level++) begin
      found[level] = '0;
      for (int group = 0; group < SPAN; group++) begin
        count[level][group] = '0;
      end
      for (int group = 0; group < (SPAN >> level); group++) begin
        found[level][group] = found[level-1][2*group+1] | found[level-1][2*group];
        if (found[level-1][2*group+1]) begin
          count[level][group] = count[level-1][2*group+1];
        end else begin
          count[level][group] = count[level-1][2*group] | SHIFT_BITS'(1 << (level - 1));
        end
      end
    end
  end

  assign shift = count[SHIFT_BITS][0];

  // The scale is the exponent of the value's top 32 bits as they stand; a
  // zero value gives (0, 0)
  assign exponent = (value == '0) ? '0 : 10'(scale - 11'(shift));

  // Shift left in one stage of 2:1 multiplexers per bit of the count, the
  // upper bits first because the tree settles them first
  logic [WIDTH-1:0] stage [SHIFT_BITS+1];

  always_comb begin
    stage[0] = value;
    for (int index = 0; index < SHIFT_BITS; index++) begin
      if (shift[SHIFT_BITS-1-index]) begin
        stage[index+1] = stage[index] << (1 << (SHIFT_BITS - 1 - index));
      end else begin
        stage[index+1] = stage[index];
      end
    end
  end

  if (WIDTH >= 32) begin : g_wide
    assign mantissa = stage[SHIFT_BITS][WIDTH-1 -: 32];
  end else begin : g_narrow
    assign mantissa = {stage[SHIFT_BITS], {(32 - WIDTH){1'b0}}};
  end

endmodule
