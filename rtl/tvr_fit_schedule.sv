// Fit lane schedule

module tvr_fit_schedule
  import tvr_fit_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [5:0] step_next,
  output logic       read_on_x_next,
  output sum_t       read_index_next,
  output control_t   control
);

  control_t decoded;

  // Decode the step that holds after the next edge, so every control line
  // leaves a register. The entry for step k sets up the work of edge k+1.
  // Results follow their entry by these steps: 3 for a product, 4 for a
  // sum of the adder, 2 for an updated window sum and 18 for the
  // reciprocal. A sum that an update keeps, or that a read takes, is
  // normalized one step after it is held. The new stamp's u is ready in
  // step 3 (X) and 4 (Y), the leaving stamp's terms in step 5, and the new
  // stamp's y and the stamp count in step 10.
  always_comb begin
    decoded = '0;
    decoded.a_source = A_NONE;
    decoded.b_source = B_NONE;
    decoded.sum_select = SUM_S1;
    decoded.term_source = T_LOW;
    decoded.write_target = R_NONE;
    decoded.write_source = W_ADDER;
    decoded.finish = (step_next == 6'd63);

    case (step_next)
      // Integer terms of the new stamp and the leaving one
      6'd3: begin
        decoded.a_load = 1'b1;
        decoded.b_load = 1'b1;
        decoded.a_source = A_U_X;
        decoded.b_source = B_U_X;
        decoded.update = 1'b1;
        decoded.on_x = 1'b1;
        decoded.sum_select = SUM_S1;
        decoded.term_source = T_U_X;
      end

      6'd5: begin
        decoded.a_load = 1'b1;
        decoded.b_load = 1'b1;
        decoded.a_source = A_U_LEAVE;
        decoded.b_source = B_U_LEAVE;
        decoded.update = 1'b1;
        decoded.on_x = 1'b1;
        decoded.sum_select = SUM_S1;
        decoded.update_subtract = 1'b1;
        decoded.term_source = T_U_LEAVE;
        decoded.keep_last = 1'b1;
      end

      6'd6: begin
        decoded.a_load = 1'b1;
        decoded.b_load = 1'b1;
        decoded.a_source = A_PRODUCT;
        decoded.b_source = B_PRODUCT;
        decoded.update = 1'b1;
        decoded.on_x = 1'b1;
        decoded.sum_select = SUM_S2;
        decoded.term_source = T_LOW;
      end

      6'd7: begin
        decoded.a_load = 1'b1;
        decoded.a_source = A_U_X;
        decoded.update = 1'b1;
        decoded.on_x = 1'b1;
        decoded.sum_select = SUM_P0;
        decoded.update_subtract = 1'b1;
        decoded.term_source = T_Y_LEAVE;
      end

      6'd8: begin
        decoded.a_load = 1'b1;
        decoded.b_load = 1'b1;
        decoded.a_source = A_PRODUCT;
        decoded.b_source = B_PRODUCT;
        decoded.update = 1'b1;
        decoded.on_x = 1'b1;
        decoded.sum_select = SUM_S2;
        decoded.update_subtract = 1'b1;
        decoded.term_source = T_LOW;
        decoded.keep_last = 1'b1;
        decoded.write_target = R_BANK_A0;
        decoded.write_source = W_NORM;
      end

      6'd9: begin
        decoded.a_load = 1'b1;
        decoded.a_source = A_U_LEAVE;
        decoded.update = 1'b1;
        decoded.on_x = 1'b1;
        decoded.sum_select = SUM_S4;
        decoded.term_source = T_SHIFT24;
        decoded.write_target = R_BANK_B2;
        decoded.write_source = W_NORM;
      end

      6'd10: begin
        decoded.a_load = 1'b1;
        decoded.a_source = A_Y_LEAVE;
        decoded.update = 1'b1;
        decoded.on_x = 1'b1;
        decoded.sum_select = SUM_S3;
        decoded.term_source = T_SHIFT8;
      end

      6'd11: begin
        decoded.a_load = 1'b1;
        decoded.b_load = 1'b1;
        decoded.a_source = A_BANK0;
        decoded.b_source = B_BANK2;
        decoded.update = 1'b1;
        decoded.on_x = 1'b1;
        decoded.sum_select = SUM_S4;
        decoded.update_subtract = 1'b1;
        decoded.term_source = T_SHIFT24;
        decoded.keep_last = 1'b1;
        decoded.write_target = R_BANK_B0;
        decoded.write_source = W_NORM;
      end

      6'd12: begin
        decoded.a_load = 1'b1;
        decoded.b_load = 1'b1;
        decoded.a_source = A_NORM;
        decoded.b_source = B_NORM;
        decoded.update = 1'b1;
        decoded.on_x = 1'b1;
        decoded.sum_select = SUM_S3;
        decoded.update_subtract = 1'b1;
        decoded.term_source = T_SHIFT8;
        decoded.keep_last = 1'b1;
        decoded.write_target = R_BANK_A1;
        decoded.write_source = W_NORM;
      end

      6'd13: begin
        decoded.a_load = 1'b1;
        decoded.b_load = 1'b1;
        decoded.a_source = A_COUNT;
        decoded.b_source = B_NORM;
        decoded.update = 1'b1;
        decoded.on_x = 1'b1;
        decoded.sum_select = SUM_P2;
        decoded.update_subtract = 1'b1;
        decoded.term_source = T_SHIFT8;
      end

      // Cofactors
      6'd14: begin
        decoded.a_load = 1'b1;
        decoded.b_load = 1'b1;
        decoded.a_source = A_BANK0;
        decoded.b_source = B_NORM;
        decoded.update = 1'b1;
        decoded.on_x = 1'b1;
        decoded.sum_select = SUM_P0;
        decoded.term_source = T_Y_X;
        decoded.hold_load = 1'b1;
        decoded.write_target = R_BANK_B1;
        decoded.write_source = W_NORM;
      end

      6'd15: begin
        decoded.a_load = 1'b1;
        decoded.b_load = 1'b1;
        decoded.a_source = A_NORM;
        decoded.b_source = B_BANK0;
        decoded.write_target = R_G;
        decoded.write_source = W_PRODUCT;
      end

      6'd16: begin
        decoded.a_load = 1'b1;
        decoded.b_load = 1'b1;
        decoded.a_source = A_NORM;
        decoded.b_source = B_NORM;
        decoded.negate_x = 1'b1;
      end

      6'd17: begin
        decoded.a_load = 1'b1;
        decoded.b_load = 1'b1;
        decoded.a_source = A_BANK1;
        decoded.b_source = B_BANK1;
        decoded.hold_load = 1'b1;
      end

      6'd18: begin
        decoded.a_load = 1'b1;
        decoded.b_load = 1'b1;
        decoded.a_source = A_BANK0;
        decoded.b_source = B_NORM;
        decoded.negate_x = 1'b1;
      end

      6'd19: begin
        decoded.a_load = 1'b1;
        decoded.b_load = 1'b1;
        decoded.a_source = A_COUNT;
        decoded.b_source = B_BANK1;
        decoded.hold_load = 1'b1;
      end

      6'd20: begin
        decoded.a_load = 1'b1;
        decoded.b_load = 1'b1;
        decoded.a_source = A_COUNT;
        decoded.b_source = B_NORM;
        decoded.negate_x = 1'b1;
        decoded.write_target = R_BANK_A1;
        decoded.write_source = W_ADDER;
      end

      6'd21: begin
        decoded.a_load = 1'b1;
        decoded.b_load = 1'b1;
        decoded.a_source = A_Y_LEAVE;
        decoded.b_source = B_U_LEAVE;
        decoded.adder_from_g = 1'b1;
        decoded.negate_x = 1'b1;
      end

      6'd22: begin
        decoded.a_load = 1'b1;
        decoded.b_load = 1'b1;
        decoded.a_source = A_BANK0;
        decoded.b_source = B_BANK0;
        decoded.adder_from_g = 1'b1;
        decoded.negate_x = 1'b1;
        decoded.write_target = R_BANK_B2;
        decoded.write_source = W_ADDER;
      end

      6'd23: begin
        decoded.a_load = 1'b1;
        decoded.b_load = 1'b1;
        decoded.a_source = A_BANK0;
        decoded.b_source = B_BANK2;
        decoded.hold_load = 1'b1;
      end

      6'd24: begin
        decoded.a_load = 1'b1;
        decoded.b_load = 1'b1;
        decoded.a_source = A_Y_X;
        decoded.b_source = B_U_X;
        decoded.update = 1'b1;
        decoded.on_x = 1'b1;
        decoded.sum_select = SUM_P1;
        decoded.update_subtract = 1'b1;
        decoded.term_source = T_LOW;
        decoded.write_target = R_BANK_B1;
        decoded.write_source = W_ADDER;
      end

      6'd25: begin
        decoded.a_load = 1'b1;
        decoded.b_load = 1'b1;
        decoded.a_source = A_COUNT;
        decoded.b_source = B_BANK1;
        decoded.negate_x = 1'b1;
        decoded.write_target = R_BANK_A0;
        decoded.write_source = W_ADDER;
      end

      6'd26: begin
        decoded.hold_load = 1'b1;
        decoded.write_target = R_BANK_B1;
        decoded.write_source = W_ADDER;
      end

      6'd27: begin
        decoded.a_load = 1'b1;
        decoded.b_load = 1'b1;
        decoded.a_source = A_PRODUCT;
        decoded.b_source = B_U_X;
        decoded.update = 1'b1;
        decoded.on_x = 1'b1;
        decoded.sum_select = SUM_P1;
        decoded.term_source = T_LOW;
      end

      // Determinant
      6'd28: begin
      end

      6'd29: begin
        decoded.a_load = 1'b1;
        decoded.b_load = 1'b1;
        decoded.a_source = A_BANK0;
        decoded.b_source = B_BANK0;
        decoded.norm_read = 1'b1;
        decoded.on_x = 1'b1;
        decoded.sum_select = SUM_P0;
        decoded.write_target = R_BANK_B0;
        decoded.write_source = W_ADDER;
      end

      6'd30: begin
        decoded.update = 1'b1;
        decoded.on_x = 1'b1;
        decoded.sum_select = SUM_P2;
        decoded.term_source = T_SHIFT8;
      end

      // Numerators
      6'd31: begin
        decoded.a_load = 1'b1;
        decoded.b_load = 1'b1;
        decoded.a_source = A_NORM;
        decoded.b_source = B_BANK2;
        decoded.norm_read = 1'b1;
        decoded.on_x = 1'b1;
        decoded.sum_select = SUM_P1;
      end

      6'd32: begin
        decoded.a_load = 1'b1;
        decoded.b_load = 1'b1;
        decoded.a_source = A_BANK0;
        decoded.b_source = B_NORM;
        decoded.adder_from_sum = 1'b1;
      end

      6'd33: begin
        decoded.a_load = 1'b1;
        decoded.b_load = 1'b1;
        decoded.a_source = A_NORM;
        decoded.b_source = B_BANK1;
      end

      6'd34: begin
        decoded.a_load = 1'b1;
        decoded.b_load = 1'b1;
        decoded.a_source = A_NORM;
        decoded.b_source = B_BANK0;
        decoded.hold_load = 1'b1;
      end

      6'd35: begin
        decoded.norm_read = 1'b1;
        decoded.on_x = 1'b1;
        decoded.sum_select = SUM_P2;
        decoded.write_target = R_G;
        decoded.write_source = W_PRODUCT;
      end

      6'd36: begin
        decoded.divide_start = 1'b1;
      end

      6'd37: begin
        decoded.a_load = 1'b1;
        decoded.b_load = 1'b1;
        decoded.a_source = A_NORM;
        decoded.b_source = B_BANK0;
        decoded.adder_from_g = 1'b1;
      end

      6'd38: begin
        decoded.a_load = 1'b1;
        decoded.b_load = 1'b1;
        decoded.a_source = A_BANK1;
        decoded.b_source = B_NORM;
      end

      // Young set terms
      6'd39: begin
        decoded.a_load = 1'b1;
        decoded.b_load = 1'b1;
        decoded.a_source = A_U_Y;
        decoded.b_source = B_U_Y;
        decoded.update = 1'b1;
        decoded.on_x = 1'b0;
        decoded.sum_select = SUM_S1;
        decoded.term_source = T_U_Y;
      end

      6'd40: begin
        decoded.a_load = 1'b1;
        decoded.b_load = 1'b1;
        decoded.a_source = A_Y_Y;
        decoded.b_source = B_U_Y;
        decoded.adder_from_sum = 1'b1;
      end

      6'd41: begin
        decoded.update = 1'b1;
        decoded.on_x = 1'b0;
        decoded.sum_select = SUM_P0;
        decoded.term_source = T_Y_Y;
        decoded.adder_from_sum = 1'b1;
      end

      6'd42: begin
        decoded.a_load = 1'b1;
        decoded.b_load = 1'b1;
        decoded.a_source = A_PRODUCT;
        decoded.b_source = B_PRODUCT;
        decoded.update = 1'b1;
        decoded.on_x = 1'b0;
        decoded.sum_select = SUM_S2;
        decoded.term_source = T_LOW;
      end

      6'd43: begin
        decoded.a_load = 1'b1;
        decoded.a_source = A_U_Y;
        decoded.update = 1'b1;
        decoded.on_x = 1'b0;
        decoded.sum_select = SUM_P1;
        decoded.term_source = T_LOW;
      end

      6'd44: begin
        decoded.a_load = 1'b1;
        decoded.a_source = A_Y_Y;
        decoded.norm_read = 1'b1;
        decoded.on_x = 1'b1;
        decoded.sum_select = SUM_U;
        decoded.write_target = R_G;
        decoded.write_source = W_ADDER;
      end

      6'd45: begin
        decoded.update = 1'b1;
        decoded.on_x = 1'b0;
        decoded.sum_select = SUM_S4;
        decoded.term_source = T_SHIFT24;
        decoded.write_target = R_BANK_A1;
        decoded.write_source = W_ADDER;
      end

      // Velocity numerator
      6'd46: begin
        decoded.a_load = 1'b1;
        decoded.b_load = 1'b1;
        decoded.a_source = A_BANK1;
        decoded.b_source = B_NORM;
        decoded.update = 1'b1;
        decoded.on_x = 1'b0;
        decoded.sum_select = SUM_S3;
        decoded.term_source = T_SHIFT8;
      end

      6'd47: begin
        decoded.update = 1'b1;
        decoded.on_x = 1'b0;
        decoded.sum_select = SUM_P2;
        decoded.term_source = T_SHIFT8;
      end

      6'd49: begin
        decoded.adder_from_g = 1'b1;
      end

      6'd53: begin
        decoded.write_target = R_BANK_A0;
        decoded.write_source = W_ADDER;
      end

      // Fit products
      6'd54: begin
        decoded.a_load = 1'b1;
        decoded.b_load = 1'b1;
        decoded.a_source = A_BANK1;
        decoded.b_source = B_RECIP;
      end

      6'd55: begin
        decoded.a_load = 1'b1;
        decoded.b_load = 1'b1;
        decoded.a_source = A_BANK0;
        decoded.b_source = B_RECIP;
      end

      6'd57: begin
        decoded.fix_acceleration = 1'b1;
      end

      6'd58: begin
        decoded.fix_velocity = 1'b1;
      end

      default: begin
      end
    endcase
  end

  // The sums register their read select from the next step's entry
  assign read_on_x_next = decoded.on_x;
  assign read_index_next = decoded.sum_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= '0;
    end else begin
      control <= decoded;
    end
  end

endmodule
