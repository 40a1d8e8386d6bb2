// Leading sign normalizer

module tvr_fit_normalize #(
  parameter int WIDTH = 66,
  parameter int SHIFT_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      value,
  output logic [31:0]           mantissa,
  output logic [SHIFT_BITS-1:0] shift,
  output logic                  zero
);

  // Count the redundant sign bits in parallel, then shift once
  logic [WIDTH-2:0] change;

  assign change = value[WIDTH-1:1] ^ value[WIDTH-2:0];

  always_comb begin
    shift = SHIFT_BITS'(WIDTH - 1);
    for (int i = 0; i < WIDTH - 1; i++) begin
      if (change[i]) begin
        shift = SHIFT_BITS'(WIDTH - 2 - i);
      end
    end
  end

  assign zero = ~(|value);

  if (WIDTH >= 32) begin : g_wide
    assign mantissa = 32'((value << shift) >> (WIDTH - 32));
  end else begin : g_narrow
    logic [WIDTH-1:0] shifted;
    assign shifted = value << shift;
    assign mantissa = {shifted, {(32 - WIDTH){1'b0}}};
  end

endmodule
