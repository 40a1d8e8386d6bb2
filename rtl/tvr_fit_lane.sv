// Fit solver lane

module tvr_fit_lane
  import tvr_fit_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stamp_valid,
  input  logic [63:0] stamp_data,
  input  logic        svo_reset,
  input  logic [3:0]  cfg_scale,
  input  logic [23:0] cfg_timeout,
  output logic        sram_enable,
  output logic        sram_write,
  output logic [5:0]  sram_address,
  output logic [63:0] sram_write_data,
  input  logic [63:0] sram_read_data,
  output logic        done,
  output logic [31:0] result_vel,
  output logic [31:0] result_acc,
  output logic [39:0] result_tref,
  output logic        lane_clear,
  output logic        lane_drop,
  output logic [6:0]  lane_count
);

  // Sequencer: step k is held between edges k and k+1 after the capture edge
  logic [5:0] step;
  logic [5:0] step_next;
  logic       busy;
  logic       start;

  assign busy = (step != '0);
  assign start = stamp_valid && !busy;
  assign step_next = start ? 6'd1 : (busy ? step + 6'd1 : 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      lane_drop <= 1'b0;
    end else begin
      step <= step_next;
      lane_drop <= stamp_valid && busy;
    end
  end

  // Control word of the current step
  logic     read_on_x_next;
  sum_t     read_index_next;
  control_t control;

  tvr_fit_schedule u_schedule (
    .clk(clk),
    .rst_n(rst_n),
    .step_next(step_next),
    .read_on_x_next(read_on_x_next),
    .read_index_next(read_index_next),
    .control(control)
  );

  // Window state and the stamp's terms
  logic        x_set;
  logic [15:0] u_x;
  logic [15:0] u_y;
  logic [15:0] u_leave;
  logic [9:0]  y_x;
  logic [9:0]  y_y;
  logic [9:0]  y_leave;
  logic        restart_x;
  logic        restart_y;
  logic        restart_now;
  logic        solve_enable;
  logic [6:0]  solve_count;
  logic [3:0]  scale;

  tvr_fit_window u_window (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .start(start),
    .step(step),
    .step_next(step_next),
    .stamp_time(stamp_data[63:24]),
    .stamp_stripe(stamp_data[23:0]),
    .svo_reset(svo_reset),
    .cfg_scale(cfg_scale),
    .cfg_timeout(cfg_timeout),
    .sram_read_data(sram_read_data),
    .sram_enable(sram_enable),
    .sram_write(sram_write),
    .sram_address(sram_address),
    .sram_write_data(sram_write_data),
    .x_set(x_set),
    .u_x(u_x),
    .u_y(u_y),
    .u_leave(u_leave),
    .y_x(y_x),
    .y_y(y_y),
    .y_leave(y_leave),
    .restart_x(restart_x),
    .restart_y(restart_y),
    .restart_now(restart_now),
    .solve_enable(solve_enable),
    .solve_count(solve_count),
    .scale(scale),
    .last_time(result_tref),
    .count(lane_count),
    .clear(lane_clear)
  );

  // Product register and its normalized value
  logic signed [32:0] a_next;
  logic signed [32:0] b_next;
  logic signed [9:0]  a_exponent_next;
  logic signed [9:0]  b_exponent_next;
  logic        [63:0] product;
  logic signed [31:0] product_mantissa;
  logic signed [9:0]  product_exponent;
  logic               product_zero;

  tvr_fit_multiplier u_multiplier (
    .clk(clk),
    .test_enable(scan_en),
    .busy(busy),
    .a_load(control.a_load),
    .b_load(control.b_load),
    .a_next(a_next),
    .b_next(b_next),
    .a_exponent_next(a_exponent_next),
    .b_exponent_next(b_exponent_next),
    .product(product),
    .product_mantissa(product_mantissa),
    .product_exponent(product_exponent),
    .product_zero(product_zero)
  );

  // Window sums
  logic [45:0] term;
  logic [45:0] held_sum;
  logic [2:0]  held_kind;
  logic        held_new;

  always_comb begin
    case (control.term_source)
      T_U_X: term = 46'(u_x);
      T_U_Y: term = 46'(u_y);
      T_U_LEAVE: term = 46'(u_leave);
      T_Y_X: term = 46'(y_x);
      T_Y_Y: term = 46'(y_y);
      T_Y_LEAVE: term = 46'(y_leave);
      T_SHIFT8: term = 46'(product[47:8]);
      T_SHIFT24: term = 46'(product[63:24]);
      default: term = 46'(product[31:0]);
    endcase
  end

  tvr_fit_sums u_sums (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .x_set(x_set),
    .read_on_x_next(read_on_x_next),
    .read_index_next(read_index_next),
    .read_on_x(control.on_x),
    .read_index(control.sum_select),
    .update(control.update),
    .update_subtract(control.update_subtract),
    .term(term),
    .keep_last(control.keep_last),
    .hold_read(control.norm_read),
    .u_value(u_x),
    .restart_x(restart_x),
    .restart_y(restart_y),
    .clear_x(restart_now),
    .held_value(held_sum),
    .held_kind(held_kind),
    .held_new(held_new)
  );

  // Normalize the held sum, or u of the new stamp, with its scale, into a
  // register one edge after it is held. u enters the solve only as
  // twice(mul(ref, n2)), which equals mul(twice(ref), n2), so u is
  // normalized at -15 instead of -16 and the adder needs no doubling.
  logic [31:0]        norm_mantissa;
  logic signed [9:0]  norm_exponent;
  logic signed [9:0]  norm_base;
  logic               norm_clock;
  logic signed [31:0] norm_held_mantissa;
  logic signed [9:0]  norm_held_exponent;

  always_comb begin
    case (held_kind)
      SUM_S2: norm_base = -10'sd32;
      SUM_S3: norm_base = -10'sd40;
      SUM_S4: norm_base = -10'sd40;
      SUM_P0: norm_base = 10'sd0;
      SUM_P2: norm_base = -10'sd24;
      SUM_U: norm_base = -10'sd15;
      default: norm_base = -10'sd16;
    endcase
  end

  tvr_fit_normalize #(
    .WIDTH(47)
  ) u_normalize_sum (
    .value({1'b0, held_sum}),
    .scale(11'(norm_base) + 11'sd15),
    .mantissa(norm_mantissa),
    .exponent(norm_exponent)
  );

  tvr_clock_gate u_norm_gate (
    .clk(clk),
    .enable(held_new),
    .test_enable(scan_en),
    .gclk(norm_clock)
  );

  always_ff @(posedge norm_clock) begin
    norm_held_mantissa <= norm_mantissa;
    norm_held_exponent <= norm_exponent;
  end

  // Stamp count as a normalized number
  logic [31:0]        count_mantissa;
  logic signed [9:0]  count_exponent;

  tvr_fit_normalize #(
    .WIDTH(8)
  ) u_normalize_count (
    .value({1'b0, solve_count}),
    .scale(-11'sd24),
    .mantissa(count_mantissa),
    .exponent(count_exponent)
  );

  // Register file: bank A feeds operand a, bank B operand b, G and H the adder
  logic signed [31:0] bank_a_mantissa [2];
  logic signed [9:0]  bank_a_exponent [2];
  logic signed [31:0] bank_b_mantissa [3];
  logic signed [9:0]  bank_b_exponent [3];
  logic signed [31:0] g_mantissa;
  logic signed [9:0]  g_exponent;
  logic signed [31:0] h_mantissa;
  logic signed [9:0]  h_exponent;
  logic signed [31:0] sum_mantissa;
  logic signed [9:0]  sum_exponent;
  logic signed [31:0] write_mantissa;
  logic signed [9:0]  write_exponent;

  always_comb begin
    case (control.write_source)
      W_NORM: begin
        write_mantissa = norm_held_mantissa;
        write_exponent = norm_held_exponent;
      end
      W_PRODUCT: begin
        write_mantissa = product_mantissa;
        write_exponent = product_exponent;
      end
      default: begin
        write_mantissa = sum_mantissa;
        write_exponent = sum_exponent;
      end
    endcase
  end

  for (genvar i = 0; i < 2; i++) begin : g_bank_a
    logic               bank_clock;
    logic signed [31:0] mantissa;
    logic signed [9:0]  exponent;

    tvr_clock_gate u_gate (
      .clk(clk),
      .enable(control.write_target == register_t'(3'(R_BANK_A0) + 3'(i))),
      .test_enable(scan_en),
      .gclk(bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      mantissa <= write_mantissa;
      exponent <= write_exponent;
    end

    assign bank_a_mantissa[i] = mantissa;
    assign bank_a_exponent[i] = exponent;
  end

  for (genvar i = 0; i < 3; i++) begin : g_bank_b
    logic               bank_clock;
    logic signed [31:0] mantissa;
    logic signed [9:0]  exponent;

    tvr_clock_gate u_gate (
      .clk(clk),
      .enable(control.write_target == register_t'(3'(R_BANK_B0) + 3'(i))),
      .test_enable(scan_en),
      .gclk(bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      mantissa <= write_mantissa;
      exponent <= write_exponent;
    end

    assign bank_b_mantissa[i] = mantissa;
    assign bank_b_exponent[i] = exponent;
  end

  logic g_clock;
  logic h_clock;

  tvr_clock_gate u_g_gate (
    .clk(clk),
    .enable(control.write_target == R_G),
    .test_enable(scan_en),
    .gclk(g_clock)
  );

  always_ff @(posedge g_clock) begin
    g_mantissa <= write_mantissa;
    g_exponent <= write_exponent;
  end

  tvr_clock_gate u_h_gate (
    .clk(clk),
    .enable(control.hold_load || control.fix_velocity || control.fix_acceleration),
    .test_enable(scan_en),
    .gclk(h_clock)
  );

  always_ff @(posedge h_clock) begin
    h_mantissa <= product_mantissa;
    h_exponent <= product_exponent;
  end

  // Reciprocal of the determinant, taken from the adder's output register
  logic               det_positive;
  logic signed [31:0] recip_mantissa;
  logic signed [9:0]  recip_exponent;

  tvr_fit_divider u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .start(control.divide_start),
    .det_mantissa(sum_mantissa),
    .det_exponent(sum_exponent),
    .det_positive(det_positive),
    .recip_mantissa(recip_mantissa),
    .recip_exponent(recip_exponent)
  );

  // Multiplier operands; integer terms are unsigned
  always_comb begin
    a_exponent_next = '0;
    case (control.a_source)
      A_U_X: a_next = 33'(u_x);
      A_U_Y: a_next = 33'(u_y);
      A_U_LEAVE: a_next = 33'(u_leave);
      A_Y_X: a_next = 33'(y_x);
      A_Y_Y: a_next = 33'(y_y);
      A_Y_LEAVE: a_next = 33'(y_leave);
      A_PRODUCT: a_next = 33'(product[31:0]);
      A_NORM: begin
        a_next = 33'(norm_held_mantissa);
        a_exponent_next = norm_held_exponent;
      end
      A_COUNT: begin
        a_next = 33'($signed(count_mantissa));
        a_exponent_next = count_exponent;
      end
      A_BANK0: begin
        a_next = 33'(bank_a_mantissa[0]);
        a_exponent_next = bank_a_exponent[0];
      end
      A_BANK1: begin
        a_next = 33'(bank_a_mantissa[1]);
        a_exponent_next = bank_a_exponent[1];
      end
      default: a_next = '0;
    endcase
  end

  always_comb begin
    b_exponent_next = '0;
    case (control.b_source)
      B_U_X: b_next = 33'(u_x);
      B_U_Y: b_next = 33'(u_y);
      B_U_LEAVE: b_next = 33'(u_leave);
      B_PRODUCT: b_next = 33'(product[31:0]);
      B_NORM: begin
        b_next = 33'(norm_held_mantissa);
        b_exponent_next = norm_held_exponent;
      end
      B_BANK0: begin
        b_next = 33'(bank_b_mantissa[0]);
        b_exponent_next = bank_b_exponent[0];
      end
      B_BANK1: begin
        b_next = 33'(bank_b_mantissa[1]);
        b_exponent_next = bank_b_exponent[1];
      end
      B_BANK2: begin
        b_next = 33'(bank_b_mantissa[2]);
        b_exponent_next = bank_b_exponent[2];
      end
      B_RECIP: begin
        b_next = 33'(recip_mantissa);
        b_exponent_next = recip_exponent;
      end
      default: b_next = '0;
    endcase
  end

  // Normalized adder; its pipeline runs while the lane is busy, and its
  // first operand is G, H or its own last sum
  logic               adder_clock;
  logic signed [31:0] x_mantissa;
  logic signed [9:0]  x_exponent;

  always_comb begin
    if (control.adder_from_sum) begin
      x_mantissa = sum_mantissa;
      x_exponent = sum_exponent;
    end else if (control.adder_from_g) begin
      x_mantissa = g_mantissa;
      x_exponent = g_exponent;
    end else begin
      x_mantissa = h_mantissa;
      x_exponent = h_exponent;
    end
  end

  tvr_clock_gate u_adder_gate (
    .clk(clk),
    .enable(busy),
    .test_enable(scan_en),
    .gclk(adder_clock)
  );

  tvr_fit_adder u_adder (
    .clk(adder_clock),
    .x_mantissa(x_mantissa),
    .x_exponent(x_exponent),
    .y_mantissa(product_mantissa),
    .y_exponent(product_exponent),
    .y_zero(product_zero),
    .negate_x(control.negate_x),
    .sum_mantissa(sum_mantissa),
    .sum_exponent(sum_exponent)
  );

  // Fixed-point velocity and acceleration in two edges: the first holds the
  // product in H and decodes its shift, the second shifts
  logic signed [10:0] fix_shift;
  logic               fix_clock;
  logic [4:0]         fix_amount;
  logic               fix_high;
  logic               fix_one;
  logic               fix_range;
  logic               velocity_now;
  logic               acceleration_now;

  assign fix_shift = 11'(product_exponent) + (control.fix_velocity ? (11'sd20 - 11'($signed({1'b0, scale}))) : (11'sd25 - 11'($signed({1'b0, scale, 1'b0}))));

  tvr_clock_gate u_fix_gate (
    .clk(clk),
    .enable(control.fix_velocity || control.fix_acceleration),
    .test_enable(scan_en),
    .gclk(fix_clock)
  );

  always_ff @(posedge fix_clock) begin
    fix_amount <= (fix_shift < -11'sd31) ? 5'd31 : 5'(-fix_shift);
    fix_high <= (fix_shift >= 11'sd1);
    fix_one <= (fix_shift == 11'sd1);
    fix_range <= (fix_shift <= 11'sd1) && (fix_shift >= -11'sd30);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      velocity_now <= 1'b0;
      acceleration_now <= 1'b0;
    end else begin
      velocity_now <= control.fix_velocity;
      acceleration_now <= control.fix_acceleration;
    end
  end

  // A normalized mantissa is zero exactly when its top two bits agree
  logic               h_zero;
  logic signed [31:0] fix_shifted;
  logic               velocity_ok;
  logic [31:0]        velocity;
  logic [31:0]        acceleration;

  assign h_zero = (h_mantissa[31] == h_mantissa[30]);
  assign fix_shifted = h_mantissa >>> fix_amount;
  assign velocity_ok = !h_zero && !h_mantissa[31] && fix_range;
  assign velocity = fix_one ? {h_mantissa[30:0], 1'b0} : fix_shifted;

  always_comb begin
    if (h_zero) begin
      acceleration = '0;
    end else if (fix_high) begin
      acceleration = h_mantissa[31] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end else begin
      acceleration = fix_shifted;
    end
  end

  logic velocity_clock;
  logic acceleration_clock;
  logic result_ok;

  tvr_clock_gate u_velocity_gate (
    .clk(clk),
    .enable(velocity_now),
    .test_enable(scan_en),
    .gclk(velocity_clock)
  );

  always_ff @(posedge velocity_clock) begin
    result_vel <= velocity;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_ok <= 1'b0;
    end else if (velocity_now) begin
      result_ok <= velocity_ok;
    end
  end

  tvr_clock_gate u_acceleration_gate (
    .clk(clk),
    .enable(acceleration_now),
    .test_enable(scan_en),
    .gclk(acceleration_clock)
  );

  always_ff @(posedge acceleration_clock) begin
    result_acc <= acceleration;
  end

  // Drop the result of a solve that meets the servo reset status
  logic aborted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aborted <= 1'b0;
    end else if (start) begin
      aborted <= svo_reset;
    end else if (busy) begin
      aborted <= aborted || svo_reset;
    end
  end

  // Result, exactly LANE_LATENCY edges after the capture edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= control.finish && solve_enable && det_positive && result_ok && !aborted && !svo_reset;
    end
  end

endmodule
