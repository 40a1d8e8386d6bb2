// Block step generator and velocity file

module tvr_step_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        take,
  input  logic [2:0]  take_entry,
  input  logic [39:0] stamp_time,
  input  logic        stamp_valid,
  input  logic        fit_valid,
  input  logic [31:0] fit_vel,
  input  logic [31:0] fit_acc,
  input  logic [39:0] fit_tref,
  input  logic [31:0] pitch,
  input  logic [17:0] nom_period,
  input  logic [2:0]  read_entry,
  output logic        entry_valid,
  output logic [27:0] entry_step,
  output logic [17:0] period
);

  typedef enum logic [2:0] {
    IDLE,
    MULTIPLY_ACC,
    EVALUATE,
    MULTIPLY_PERIOD,
    SCALE,
    DIVIDE,
    WRITE
  } phase_t;

  phase_t      phase;
  logic [4:0]  iteration;
  logic        anchor_known;
  logic [39:0] anchor;
  logic [7:0]  takes_since_anchor;
  logic [39:0] anchor_span;
  logic        anchor_load;
  logic [39:0] time_offset;
  logic [24:0] offset_clamped;
  logic        offset_high;
  logic        offset_low;
  logic [32:0] multiplicand;
  logic [35:0] product_high;
  logic [25:0] product_low;
  logic        booth_prev;
  logic [2:0]  booth_bits;
  logic        booth_double;
  logic        booth_single;
  logic        booth_negate;
  logic [35:0] booth_partial;
  logic [35:0] booth_sum;
  logic [41:0] acc_term;
  logic [42:0] velocity;
  logic [39:0] scaled_period;
  logic [40:0] remainder;
  logic [39:0] divisor;
  logic [28:0] quotient;
  logic [41:0] remainder_doubled;
  logic [41:0] remainder_difference;
  logic        quotient_bit;
  logic        take_ok;
  logic        velocity_ok;
  logic        scale_ok;
  logic [2:0]  write_entry;
  logic [7:0]  file_valid;
  logic [27:0] file_step [8];

  // Measure the sample period over 256 blocks
  assign anchor_span = stamp_time - anchor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period <= '0;
      anchor_known <= 1'b0;
      takes_since_anchor <= '0;
    end else if (clear) begin
      period <= nom_period;
      anchor_known <= 1'b0;
      takes_since_anchor <= '0;
    end else if (take) begin
      if (!anchor_known) begin
        if (stamp_valid) begin
          anchor_known <= 1'b1;
          takes_since_anchor <= '0;
        end
      end else if (takes_since_anchor == 8'd255) begin
        if (stamp_valid && (anchor_span[39:18] == '0)) begin
          period <= anchor_span[17:0];
        end
        takes_since_anchor <= '0;
      end else begin
        takes_since_anchor <= takes_since_anchor + 8'd1;
      end
    end
  end

  assign anchor_load = !clear && take && (anchor_known ? (takes_since_anchor == 8'd255) : stamp_valid);

  always_ff @(posedge clk) begin
    if (anchor_load) begin
      anchor <= stamp_time;
    end
  end

  // Clamp the offset of the block stamp from the fit time to 25 bits
  assign time_offset = stamp_time - fit_tref;
  assign offset_high = !time_offset[39] && (time_offset[38:24] != '0);
  assign offset_low = time_offset[39] && (time_offset[38:24] != '1);

  always_comb begin
    if (offset_high) begin
      offset_clamped = 25'h0FF_FFFF;
    end else if (offset_low) begin
      offset_clamped = 25'h100_0000;
    end else begin
      offset_clamped = time_offset[24:0];
    end
  end

  // Radix-4 Booth step shared by both products. The multiplier sits in the
  // low product bits and is shifted out as the product bits shift in.
  assign booth_bits = {product_low[1:0], booth_prev};
  assign booth_single = booth_bits[1] ^ booth_bits[0];
  assign booth_double = (booth_bits == 3'b011) || (booth_bits == 3'b100);
  assign booth_negate = booth_bits[2] && (booth_bits != 3'b111);

  always_comb begin
    if (booth_double) begin
      booth_partial = {{2{multiplicand[32]}}, multiplicand, 1'b0};
    end else if (booth_single) begin
      booth_partial = {{3{multiplicand[32]}}, multiplicand};
    end else begin
      booth_partial = '0;
    end
  end

  assign booth_sum = product_high + (booth_partial ^ {36{booth_negate}}) + {35'd0, booth_negate};

  // Evaluate the velocity at the block time (2^-36 stripes per core cycle)
  assign acc_term = {product_high, product_low[25:20]};
  assign velocity = {11'd0, remainder[31:0]} + {acc_term[41], acc_term};

  // Scale to stripes per sample (2^-40)
  assign scaled_period = {product_high[29:0], product_low[25:16]};

  // Divide one quotient bit per cycle
  assign remainder_doubled = {remainder, 1'b0};
  assign remainder_difference = remainder_doubled - {2'b00, divisor};
  assign quotient_bit = !remainder_difference[41];

  // Sequence the two products and the division after each take
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      iteration <= '0;
      take_ok <= 1'b0;
      velocity_ok <= 1'b0;
      scale_ok <= 1'b0;
      write_entry <= '0;
    end else if (clear) begin
      phase <= IDLE;
      iteration <= '0;
    end else if (take) begin
      phase <= MULTIPLY_ACC;
      iteration <= '0;
      take_ok <= stamp_valid && fit_valid;
      write_entry <= take_entry;
    end else begin
      case (phase)
        MULTIPLY_ACC: begin
          iteration <= iteration + 5'd1;
          if (iteration == 5'd12) begin
            phase <= EVALUATE;
          end
        end
        EVALUATE: begin
          velocity_ok <= (velocity[42:32] == '0) && (velocity[31:0] != '0);
          phase <= MULTIPLY_PERIOD;
          iteration <= '0;
        end
        MULTIPLY_PERIOD: begin
          iteration <= iteration + 5'd1;
          if (iteration == 5'd9) begin
            phase <= SCALE;
          end
        end
        SCALE: begin
          scale_ok <= scaled_period != '0;
          phase <= DIVIDE;
          iteration <= '0;
        end
        DIVIDE: begin
          iteration <= iteration + 5'd1;
          if (iteration == 5'd28) begin
            phase <= WRITE;
          end
        end
        WRITE: begin
          phase <= IDLE;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Load the arithmetic registers, which only a running sequence reads
  always_ff @(posedge clk) begin
    if (take) begin
      product_high <= '0;
      product_low <= {offset_clamped[24], offset_clamped};
      booth_prev <= 1'b0;
      multiplicand <= {fit_acc[31], fit_acc};
      remainder <= {9'd0, fit_vel};
      divisor <= {8'd0, pitch};
    end else begin
      case (phase)
        MULTIPLY_ACC, MULTIPLY_PERIOD: begin
          product_high <= {{2{booth_sum[35]}}, booth_sum[35:2]};
          product_low <= {booth_sum[1:0], product_low[25:2]};
          booth_prev <= product_low[1];
        end
        EVALUATE: begin
          product_high <= '0;
          product_low <= {8'd0, period};
          booth_prev <= 1'b0;
          multiplicand <= {1'b0, velocity[31:0]};
        end
        SCALE: begin
          divisor <= scaled_period;
          remainder <= {6'd0, divisor[31:0], 3'd0};
          quotient <= '0;
        end
        DIVIDE: begin
          if (quotient_bit) begin
            remainder <= remainder_difference[40:0];
          end else begin
            remainder <= remainder_doubled[40:0];
          end
          quotient <= {quotient[27:0], quotient_bit};
        end
        default: begin
        end
      endcase
    end
  end

  // Write the step of the block into the velocity file
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      file_valid <= '0;
    end else if (clear) begin
      file_valid <= '0;
    end else if (phase == WRITE) begin
      file_valid[write_entry] <= take_ok && velocity_ok && scale_ok && !quotient[28];
    end
  end

  always_ff @(posedge clk) begin
    if (phase == WRITE) begin
      file_step[write_entry] <= quotient[27:0];
    end
  end

  assign entry_valid = file_valid[read_entry];
  assign entry_step = file_step[read_entry];

endmodule
