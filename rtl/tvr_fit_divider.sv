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

  // Subtract each multiple of m from 4r. Carries ripple inside blocks of
  // six bits, and the block carries come from a prefix tree whose levels
  // are kept, because area-oriented mapping otherwise folds every carry
  // chain of this step into a ripple.
  localparam int BITS = 34;
  localparam int BLOCK = 6;
  localparam int BLOCKS = (BITS + BLOCK - 1) / BLOCK;
  localparam int LEVELS = $clog2(BLOCKS);

  logic [32:0]       shifted;
  logic [BITS-1:0]   multiple [3];
  logic [BITS-1:0]   less [3];
  (* keep *) logic [BLOCKS-1:0] block_generate [3][LEVELS+1];
  (* keep *) logic [BLOCKS-1:0] block_propagate [3][LEVELS+1];

  assign shifted = {remainder, 2'b00};
  assign multiple[0] = {3'b000, divisor};
  assign multiple[1] = {2'b00, divisor, 1'b0};
  assign multiple[2] = {1'b0, divisor_triple};

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [BITS-1:0] propagate;
      logic [BITS-1:0] generate_bit;
      logic [BITS-1:0] carry;
      logic            group_generate;
      logic            group_propagate;

      // Add the complement and a carry-in of one, folded into bit 0
      propagate = {1'b0, shifted} ^ ~multiple[k];
      generate_bit = {1'b0, shifted} & ~multiple[k];
      generate_bit[0] = generate_bit[0] | propagate[0];

      for (int block = 0; block < BLOCKS; block++) begin
        group_generate = 1'b0;
        group_propagate = 1'b1;
        for (int i = block * BLOCK; i < (block + 1) * BLOCK && i < BITS; i++) begin
          group_generate = generate_bit[i] | (propagate[i] & group_generate);
          group_propagate = group_propagate & propagate[i];
        end
        block_generate[k][0][block] = group_generate;
        block_propagate[k][0][block] = group_propagate;
      end

      for (int level = 0; level < LEVELS; level++) begin
        for (int block = 0; block < BLOCKS; block++) begin
          if (block >= (1 << level)) begin
            block_generate[k][level+1][block] = block_generate[k][level][block] | (block_propagate[k][level][block] & block_generate[k][level][block - (1 << level)]);
            block_propagate[k][level+1][block] = block_propagate[k][level][block] & block_propagate[k][level][block - (1 << level)];
          end else begin
            block_generate[k][level+1][block] = block_generate[k][level][block];
            block_propagate[k][level+1][block] = block_propagate[k][level][block];
          end
        end
      end

      for (int block = 0; block < BLOCKS; block++) begin
        carry[block * BLOCK] = (block == 0) ? 1'b1 : block_generate[k][LEVELS][block-1];
        for (int i = block * BLOCK + 1; i < (block + 1) * BLOCK && i < BITS; i++) begin
          carry[i] = generate_bit[i-1] | (propagate[i-1] & carry[i-1]);
        end
      end
      less[k] = propagate ^ carry;
    end
  end

  // Pick the largest digit whose multiple of m fits under 4r
  logic [1:0]  digit;
  logic [30:0] remainder_next;

  always_comb begin
    if (!less[2][BITS-1]) begin
      digit = 2'd3;
      remainder_next = less[2][30:0];
    end else if (!less[1][BITS-1]) begin
      digit = 2'd2;
      remainder_next = less[1][30:0];
    end else if (!less[0][BITS-1]) begin
      digit = 2'd1;
      remainder_next = less[0][30:0];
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
