// Farrow interpolator lane

module tvr_farrow_lane #(
  parameter int TAPS = 4
) (
  input  logic              gclk,
  input  logic [8*TAPS-1:0] taps,
  input  logic [12:0]       code_coefficients,
  input  logic [12:0]       code_second,
  input  logic [12:0]       code_third,
  output logic [7:0]        result
);

  // Horner guard bits and output scale
  localparam int GUARD = 4;
  localparam int SCALE = (TAPS == 4) ? 1 : 6;

  // Widths of the coefficients and of the Horner values. They hold the
  // extremes over every tap value and phase, found at the corners of the
  // tap range with two units of margin for the floors.
  localparam int C0W = (TAPS == 4) ? 9 : 15;
  localparam int C1W = (TAPS == 4) ? 9 : 15;
  localparam int C2W = (TAPS == 4) ? 12 : ((TAPS == 5) ? 14 : 13);
  localparam int C3W = (TAPS == 4) ? 11 : 13;
  localparam int H2W = (TAPS == 4) ? 16 : ((TAPS == 5) ? 18 : 17);
  localparam int H1W = (TAPS == 4) ? 15 : 19;
  localparam int H0W = (TAPS == 4) ? 14 : 19;
  localparam int OUTW = H0W - SCALE - GUARD;

  logic signed [15:0]      sample [TAPS];
  logic signed [C0W-1:0]   sum0;
  logic signed [C1W-1:0]   sum1;
  logic signed [C2W-1:0]   sum2;
  logic signed [C3W-1:0]   sum3;
  logic signed [C0W-1:0]   coefficient0;
  logic signed [C1W-1:0]   coefficient1;
  logic signed [C2W-1:0]   coefficient2;
  logic signed [C3W-1:0]   coefficient3;
  logic signed [H2W-1:0]   horner2_next;
  logic signed [H2W-1:0]   horner2;
  logic signed [C1W-1:0]   coefficient1_second;
  logic signed [C0W-1:0]   coefficient0_second;
  logic signed [H1W-1:0]   horner1_next;
  logic signed [H1W-1:0]   horner1;
  logic signed [C0W-1:0]   coefficient0_third;
  logic signed [H0W-1:0]   horner0;
  logic signed [OUTW-1:0]  scaled;
  logic [7:0]              saturated;

  for (genvar j = 0; j < TAPS; j++) begin : g_sample
    assign sample[j] = 16'($signed(taps[8*j +: 8]));
  end

  // Form the coefficients by constant shifts and adds. Coefficient 0 carries
  // the rounding offset of the final shift.
  if (TAPS == 4) begin : g_taps4
    logic signed [15:0] inner_difference;

    assign inner_difference = sample[1] - sample[2];
    assign sum0 = C0W'((sample[1] <<< 1) + 16'sd1);
    assign sum1 = C1W'(sample[2] - sample[0]);
    assign sum2 = C2W'((sample[0] <<< 1) - (sample[1] <<< 2) - sample[1] + (sample[2] <<< 2) - sample[3]);
    assign sum3 = C3W'((inner_difference <<< 1) + inner_difference + sample[3] - sample[0]);
  end else if (TAPS == 5) begin : g_taps5
    logic signed [15:0] outer_sum;
    logic signed [15:0] outer_difference;
    logic signed [15:0] inner_sum;
    logic signed [15:0] inner_difference;

    // The rows are symmetric or antisymmetric about the middle tap
    assign outer_sum = sample[0] + sample[4];
    assign outer_difference = sample[4] - sample[0];
    assign inner_sum = sample[1] + sample[3];
    assign inner_difference = sample[3] - sample[1];

    // 22, 30 and -5
    assign sum0 = C0W'((inner_sum <<< 4) + (inner_sum <<< 2) + (inner_sum <<< 1)
                     + (sample[2] <<< 5) - (sample[2] <<< 1)
                     - (outer_sum <<< 2) - outer_sum + 16'sd32);

    // 43 and -5
    assign sum1 = C1W'((inner_difference <<< 5) + (inner_difference <<< 3) + (inner_difference <<< 1)
                     + inner_difference - (outer_difference <<< 2) - outer_difference);

    // 9, -5 and -8
    assign sum2 = C2W'((outer_sum <<< 3) + outer_sum - (inner_sum <<< 2) - inner_sum - (sample[2] <<< 3));

    // 5 and -11
    assign sum3 = C3W'((outer_difference <<< 2) + outer_difference
                     - (inner_difference <<< 3) - (inner_difference <<< 1) - inner_difference);
  end else begin : g_taps6
    // -7, 26, 30, 16, 1, -2
    assign sum0 = C0W'(sample[0] - (sample[0] <<< 3)
                     + (sample[1] <<< 4) + (sample[1] <<< 3) + (sample[1] <<< 1)
                     + (sample[2] <<< 5) - (sample[2] <<< 1)
                     + (sample[3] <<< 4) + sample[4] - (sample[5] <<< 1) + 16'sd32);

    // -2, -22, -8, 17, 24, -9
    assign sum1 = C1W'((sample[3] <<< 4) + sample[3] + (sample[4] <<< 4) + (sample[4] <<< 3)
                     - (sample[0] <<< 1) - (sample[1] <<< 4) - (sample[1] <<< 2) - (sample[1] <<< 1)
                     - (sample[2] <<< 3) - (sample[5] <<< 3) - sample[5]);

    // 10, -7, -8, -1, 5, 1
    assign sum2 = C2W'((sample[0] <<< 3) + (sample[0] <<< 1) + sample[1] - (sample[1] <<< 3)
                     - (sample[2] <<< 3) - sample[3] + (sample[4] <<< 2) + sample[4] + sample[5]);

    // -3, 4, 2, -2, -4, 3
    assign sum3 = C3W'((sample[5] <<< 1) + sample[5] - (sample[0] <<< 1) - sample[0]
                     + (sample[1] <<< 2) - (sample[4] <<< 2) + (sample[2] <<< 1) - (sample[3] <<< 1));
  end

  always_ff @(posedge gclk) begin
    coefficient0 <= sum0;
    coefficient1 <= sum1;
    coefficient2 <= sum2;
    coefficient3 <= sum3;
  end

  // Evaluate the cubic by Horner's rule, one term per stage
  tvr_horner_step #(
    .CW(C2W),
    .HW(C3W),
    .SHIFT(8 - GUARD),
    .OW(H2W)
  ) u_horner2 (
    .coefficient(coefficient2),
    .value(coefficient3),
    .phase_code(code_coefficients),
    .result(horner2_next)
  );

  always_ff @(posedge gclk) begin
    horner2 <= horner2_next;
    coefficient1_second <= coefficient1;
    coefficient0_second <= coefficient0;
  end

  tvr_horner_step #(
    .CW(C1W),
    .HW(H2W),
    .SHIFT(8),
    .OW(H1W)
  ) u_horner1 (
    .coefficient(coefficient1_second),
    .value(horner2),
    .phase_code(code_second),
    .result(horner1_next)
  );

  always_ff @(posedge gclk) begin
    horner1 <= horner1_next;
    coefficient0_third <= coefficient0_second;
  end

  tvr_horner_step #(
    .CW(C0W),
    .HW(H1W),
    .SHIFT(8),
    .OW(H0W)
  ) u_horner0 (
    .coefficient(coefficient0_third),
    .value(horner1),
    .phase_code(code_third),
    .result(horner0)
  );

  // Round, scale and saturate to the 8-bit track
  assign scaled = OUTW'(horner0 >>> (SCALE + GUARD));

  always_comb begin
    if (scaled > OUTW'(127)) begin
      saturated = 8'h7F;
    end else if (scaled < -OUTW'(128)) begin
      saturated = 8'h80;
    end else begin
      saturated = scaled[7:0];
    end
  end

  always_ff @(posedge gclk) begin
    result <= saturated;
  end

endmodule
