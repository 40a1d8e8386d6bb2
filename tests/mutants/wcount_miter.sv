// Write count miter

module wcount_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_adc_n,
  input  logic [9:0]  wgray,
  input  logic        fit_valid,
  input  logic [31:0] fit_vel,
  input  logic [31:0] fit_acc,
  input  logic [39:0] fit_tref,
  input  logic        cfg_enable,
  input  logic [8:0]  cfg_delay,
  input  logic [31:0] cfg_pitch,
  input  logic [17:0] cfg_nom_period,
  input  logic [39:0] file_time [8],
  input  logic [7:0]  file_valid
);

  // Each copy is a write count crossing feeding the read side's phase
  // control. The block stamp file is read by each copy's own entry, from
  // one free file that may change in any cycle.
  typedef struct packed {
    logic [8:0]  read_addr;
    logic        read_enable;
    logic        token_fetch;
    logic        token_issue;
    logic        token_zero;
    logic [7:0]  token_mu;
    logic        reset_state;
    logic        running;
    logic        overrun_event;
    logic [1:0]  state;
    logic [3:0]  resume_block;
    logic [17:0] period;
  } phase_out_t;

  logic [9:0] gold_wcount;
  logic       gold_quad_reset;
  logic [2:0] gold_entry;
  phase_out_t gold_out;
  logic [9:0] mutant_wcount;
  logic       mutant_quad_reset;
  logic [2:0] mutant_entry;
  phase_out_t mutant_out;

  tvr_wptr_sync u_gold (
    .clk(clk),
    .rst_n(rst_n),
    .rst_adc_n(rst_adc_n),
    .wgray(wgray),
    .wcount(gold_wcount),
    .quad_reset(gold_quad_reset)
  );

  tvr_phase u_gold_phase (
    .clk(clk),
    .rst_n(rst_n),
    .wcount(gold_wcount),
    .quad_reset(gold_quad_reset),
    .fit_valid(fit_valid),
    .fit_vel(fit_vel),
    .fit_acc(fit_acc),
    .fit_tref(fit_tref),
    .cfg_enable(cfg_enable),
    .cfg_delay(cfg_delay),
    .cfg_pitch(cfg_pitch),
    .cfg_nom_period(cfg_nom_period),
    .stamp_entry(gold_entry),
    .stamp_time(file_time[gold_entry]),
    .stamp_valid(file_valid[gold_entry]),
    .read_addr(gold_out.read_addr),
    .read_enable(gold_out.read_enable),
    .token_fetch(gold_out.token_fetch),
    .token_issue(gold_out.token_issue),
    .token_zero(gold_out.token_zero),
    .token_mu(gold_out.token_mu),
    .reset_state(gold_out.reset_state),
    .running(gold_out.running),
    .overrun_event(gold_out.overrun_event),
    .state(gold_out.state),
    .resume_block(gold_out.resume_block),
    .period(gold_out.period)
  );

  tvr_wptr_sync u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .rst_adc_n(rst_adc_n),
    .wgray(wgray),
    .wcount(mutant_wcount),
    .quad_reset(mutant_quad_reset)
  );

  tvr_phase u_mutant_phase (
    .clk(clk),
    .rst_n(rst_n),
    .wcount(mutant_wcount),
    .quad_reset(mutant_quad_reset),
    .fit_valid(fit_valid),
    .fit_vel(fit_vel),
    .fit_acc(fit_acc),
    .fit_tref(fit_tref),
    .cfg_enable(cfg_enable),
    .cfg_delay(cfg_delay),
    .cfg_pitch(cfg_pitch),
    .cfg_nom_period(cfg_nom_period),
    .stamp_entry(mutant_entry),
    .stamp_time(file_time[mutant_entry]),
    .stamp_valid(file_valid[mutant_entry]),
    .read_addr(mutant_out.read_addr),
    .read_enable(mutant_out.read_enable),
    .token_fetch(mutant_out.token_fetch),
    .token_issue(mutant_out.token_issue),
    .token_zero(mutant_out.token_zero),
    .token_mu(mutant_out.token_mu),
    .reset_state(mutant_out.reset_state),
    .running(mutant_out.running),
    .overrun_event(mutant_out.overrun_event),
    .state(mutant_out.state),
    .resume_block(mutant_out.resume_block),
    .period(mutant_out.period)
  );

  // Compare every output of the read side in every step. The stamp entry
  // only addresses the file, whose words are compared through the outputs.
  always_comb begin
    quad_reset_equal: assert (mutant_quad_reset == gold_quad_reset);
    outputs_equal: assert (mutant_out == gold_out);
  end

  // Hold the copies' registers equal, so that the property is inductive.
  // The write counts agree outside reset, and the early stamp time one step
  // after it.
  logic rst_n_before;

  always_ff @(posedge clk) begin
    rst_n_before <= rst_n;
  end

  always_comb begin
    if (rst_n) begin
      assert (mutant_wcount == gold_wcount);
    end
    if (rst_n_before) begin
      assert (u_mutant_phase.stamp_time_early == u_gold_phase.stamp_time_early);
    end

    assert (u_mutant.u_count_sync.stage1 == u_gold.u_count_sync.stage1);
    assert (u_mutant.u_count_sync.q == u_gold.u_count_sync.q);
    assert (u_mutant.count_binary == u_gold.count_binary);
    assert (u_mutant.u_quad_reset_sync.stage1 == u_gold.u_quad_reset_sync.stage1);
    assert (u_mutant.u_quad_reset_sync.rst_out_n == u_gold.u_quad_reset_sync.rst_out_n);
    assert (u_mutant.quad_stage1_n == u_gold.quad_stage1_n);
    assert (u_mutant.quad_stage2_n == u_gold.quad_stage2_n);

    assert (u_mutant_phase.wcount_low_previous == u_gold_phase.wcount_low_previous);
    assert (u_mutant_phase.stamp_valid_early == u_gold_phase.stamp_valid_early);
    assert (u_mutant_phase.state == u_gold_phase.state);
    assert (u_mutant_phase.follow_known == u_gold_phase.follow_known);
    assert (u_mutant_phase.follow_block == u_gold_phase.follow_block);
    assert (u_mutant_phase.blocked == u_gold_phase.blocked);
    assert (u_mutant_phase.resume_block == u_gold_phase.resume_block);
    assert (u_mutant_phase.position == u_gold_phase.position);
    assert (u_mutant_phase.step == u_gold_phase.step);
    assert (u_mutant_phase.fetch_next == u_gold_phase.fetch_next);
    assert (u_mutant_phase.fill_left == u_gold_phase.fill_left);

    assert (u_mutant_phase.u_step.period == u_gold_phase.u_step.period);
    assert (u_mutant_phase.u_step.anchor_known == u_gold_phase.u_step.anchor_known);
    assert (u_mutant_phase.u_step.takes_since_anchor == u_gold_phase.u_step.takes_since_anchor);
    assert (u_mutant_phase.u_step.anchor == u_gold_phase.u_step.anchor);
    assert (u_mutant_phase.u_step.phase == u_gold_phase.u_step.phase);
    assert (u_mutant_phase.u_step.iteration == u_gold_phase.u_step.iteration);
    assert (u_mutant_phase.u_step.take_ok == u_gold_phase.u_step.take_ok);
    assert (u_mutant_phase.u_step.velocity_ok == u_gold_phase.u_step.velocity_ok);
    assert (u_mutant_phase.u_step.scale_ok == u_gold_phase.u_step.scale_ok);
    assert (u_mutant_phase.u_step.write_entry == u_gold_phase.u_step.write_entry);
    assert (u_mutant_phase.u_step.product_high == u_gold_phase.u_step.product_high);
    assert (u_mutant_phase.u_step.product_low == u_gold_phase.u_step.product_low);
    assert (u_mutant_phase.u_step.booth_prev == u_gold_phase.u_step.booth_prev);
    assert (u_mutant_phase.u_step.multiplicand == u_gold_phase.u_step.multiplicand);
    assert (u_mutant_phase.u_step.remainder == u_gold_phase.u_step.remainder);
    assert (u_mutant_phase.u_step.divisor == u_gold_phase.u_step.divisor);
    assert (u_mutant_phase.u_step.quotient == u_gold_phase.u_step.quotient);
    assert (u_mutant_phase.u_step.file_valid == u_gold_phase.u_step.file_valid);
    for (int entry = 0; entry < 8; entry++) begin
      assert (u_mutant_phase.u_step.file_step[entry] == u_gold_phase.u_step.file_step[entry]);
    end
  end

endmodule
