// Lane position miter

module last_pos_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic [5:0]  step,
  input  logic [5:0]  step_next,
  input  logic [39:0] stamp_time,
  input  logic [23:0] stamp_stripe,
  input  logic        svo_reset,
  input  logic [3:0]  cfg_scale,
  input  logic [23:0] cfg_timeout,
  input  logic [63:0] read_data,
  input  logic [13:0] mutant_read_upper
);

  // Every output of the lane window, in one vector
  typedef struct packed {
    logic        sram_enable;
    logic        sram_write;
    logic [5:0]  sram_address;
    logic [63:0] sram_write_data;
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
    logic [39:0] last_time;
    logic [6:0]  count;
    logic        clear;
  } window_out_t;

  window_out_t gold;
  window_out_t mutant;
  logic [63:0] mutant_read_data;

  // The stamp SRAM of the mutant holds bits 23 to 10 of each word as the
  // mutant wrote them, so the mutant reads free values there
  assign mutant_read_data = {read_data[63:24], mutant_read_upper, read_data[9:0]};

  tvr_fit_window u_gold (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .start(start),
    .step(step),
    .step_next(step_next),
    .stamp_time(stamp_time),
    .stamp_stripe(stamp_stripe),
    .svo_reset(svo_reset),
    .cfg_scale(cfg_scale),
    .cfg_timeout(cfg_timeout),
    .sram_read_data(read_data),
    .sram_enable(gold.sram_enable),
    .sram_write(gold.sram_write),
    .sram_address(gold.sram_address),
    .sram_write_data(gold.sram_write_data),
    .x_set(gold.x_set),
    .u_x(gold.u_x),
    .u_y(gold.u_y),
    .u_leave(gold.u_leave),
    .y_x(gold.y_x),
    .y_y(gold.y_y),
    .y_leave(gold.y_leave),
    .restart_x(gold.restart_x),
    .restart_y(gold.restart_y),
    .restart_now(gold.restart_now),
    .solve_enable(gold.solve_enable),
    .solve_count(gold.solve_count),
    .scale(gold.scale),
    .last_time(gold.last_time),
    .count(gold.count),
    .clear(gold.clear)
  );

  tvr_fit_window u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .start(start),
    .step(step),
    .step_next(step_next),
    .stamp_time(stamp_time),
    .stamp_stripe(stamp_stripe),
    .svo_reset(svo_reset),
    .cfg_scale(cfg_scale),
    .cfg_timeout(cfg_timeout),
    .sram_read_data(mutant_read_data),
    .sram_enable(mutant.sram_enable),
    .sram_write(mutant.sram_write),
    .sram_address(mutant.sram_address),
    .sram_write_data(mutant.sram_write_data),
    .x_set(mutant.x_set),
    .u_x(mutant.u_x),
    .u_y(mutant.u_y),
    .u_leave(mutant.u_leave),
    .y_x(mutant.y_x),
    .y_y(mutant.y_y),
    .y_leave(mutant.y_leave),
    .restart_x(mutant.restart_x),
    .restart_y(mutant.restart_y),
    .restart_now(mutant.restart_now),
    .solve_enable(mutant.solve_enable),
    .solve_count(mutant.solve_count),
    .scale(mutant.scale),
    .last_time(mutant.last_time),
    .count(mutant.count),
    .clear(mutant.clear)
  );

  // Compare every output in every step, but for the written bits 23 to 10,
  // which no read uses
  window_out_t masked_gold;
  window_out_t masked_mutant;

  always_comb begin
    masked_gold = gold;
    masked_mutant = mutant;
    masked_gold.sram_write_data[23:10] = '0;
    masked_mutant.sram_write_data[23:10] = '0;
    outputs_equal: assert (masked_mutant == masked_gold);
  end

  // Hold the copies' registers and gate latches equal, so that the property
  // is inductive; the lane positions agree in bits 9 to 0
  always_comb begin
    assert (u_mutant.above_lower == u_gold.above_lower);
    assert (u_mutant.accept == u_gold.accept);
    assert (u_mutant.clear == u_gold.clear);
    assert (u_mutant.count == u_gold.count);
    assert (u_mutant.epoch_select == u_gold.epoch_select);
    assert (u_mutant.found == u_gold.found);
    assert (u_mutant.gap == u_gold.gap);
    assert (u_mutant.gap_large == u_gold.gap_large);
    assert (u_mutant.idle_cycles == u_gold.idle_cycles);
    assert (u_mutant.interval == u_gold.interval);
    assert (u_mutant.known == u_gold.known);
    assert (u_mutant.last_stripe == u_gold.last_stripe);
    assert (u_mutant.last_time == u_gold.last_time);
    assert (u_mutant.leave == u_gold.leave);
    assert (u_mutant.leave_pos == u_gold.leave_pos);
    assert (u_mutant.leave_scaled == u_gold.leave_scaled);
    assert (u_mutant.leave_terms == u_gold.leave_terms);
    assert (u_mutant.leave_time == u_gold.leave_time);
    assert (u_mutant.live == u_gold.live);
    assert (u_mutant.missed == u_gold.missed);
    assert (u_mutant.new_terms == u_gold.new_terms);
    assert (u_mutant.read_capture == u_gold.read_capture);
    assert (u_mutant.restart_now == u_gold.restart_now);
    assert (u_mutant.restart_x == u_gold.restart_x);
    assert (u_mutant.restart_y == u_gold.restart_y);
    assert (u_mutant.scale == u_gold.scale);
    assert (u_mutant.search == u_gold.search);
    assert (u_mutant.since_high == u_gold.since_high);
    assert (u_mutant.since_live == u_gold.since_live);
    assert (u_mutant.since_low == u_gold.since_low);
    assert (u_mutant.slot == u_gold.slot);
    assert (u_mutant.solve_count == u_gold.solve_count);
    assert (u_mutant.solve_enable == u_gold.solve_enable);
    assert (u_mutant.span_exceeded == u_gold.span_exceeded);
    assert (u_mutant.sram_enable == u_gold.sram_enable);
    assert (u_mutant.sram_write == u_gold.sram_write);
    assert (u_mutant.stripes == u_gold.stripes);
    assert (u_mutant.threshold == u_gold.threshold);
    assert (u_mutant.u_leave == u_gold.u_leave);
    assert (u_mutant.u_x == u_gold.u_x);
    assert (u_mutant.u_y == u_gold.u_y);
    assert (u_mutant.x_scaled == u_gold.x_scaled);
    assert (u_mutant.x_set == u_gold.x_set);
    assert (u_mutant.y_leave == u_gold.y_leave);
    assert (u_mutant.y_scaled == u_gold.y_scaled);
    assert (u_mutant.y_x == u_gold.y_x);
    assert (u_mutant.y_y == u_gold.y_y);
    assert (u_mutant.young_count == u_gold.young_count);
    assert (u_mutant.g_epoch[0].pos_value == u_gold.g_epoch[0].pos_value);
    assert (u_mutant.g_epoch[0].time_value == u_gold.g_epoch[0].time_value);
    assert (u_mutant.g_epoch[1].pos_value == u_gold.g_epoch[1].pos_value);
    assert (u_mutant.g_epoch[1].time_value == u_gold.g_epoch[1].time_value);
    assert (u_mutant.last_pos[9:0] == u_gold.last_pos[9:0]);

    assert (u_mutant.u_start_gate.u_cell.enable_latch == u_gold.u_start_gate.u_cell.enable_latch);
    assert (u_mutant.u_since_gate.u_cell.enable_latch == u_gold.u_since_gate.u_cell.enable_latch);
    assert (u_mutant.u_x_term_gate.u_cell.enable_latch == u_gold.u_x_term_gate.u_cell.enable_latch);
    assert (u_mutant.u_y_term_gate.u_cell.enable_latch == u_gold.u_y_term_gate.u_cell.enable_latch);
    assert (u_mutant.u_read_gate.u_cell.enable_latch == u_gold.u_read_gate.u_cell.enable_latch);
    assert (u_mutant.u_leave_gate.u_cell.enable_latch == u_gold.u_leave_gate.u_cell.enable_latch);
    assert (u_mutant.u_accept_gate.u_cell.enable_latch == u_gold.u_accept_gate.u_cell.enable_latch);
    assert (u_mutant.g_epoch[0].u_gate.u_cell.enable_latch == u_gold.g_epoch[0].u_gate.u_cell.enable_latch);
    assert (u_mutant.g_epoch[1].u_gate.u_cell.enable_latch == u_gold.g_epoch[1].u_gate.u_cell.enable_latch);
  end

endmodule
