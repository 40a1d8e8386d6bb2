// Revati-TVR partition

module tvr_part #(
  parameter int TAPS = 4
) (
  input  logic        clk_adc,
  input  logic        rst_adc_n,
  input  logic [63:0] adc_data,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [39:0] tbase_gray,
  input  logic        fit_valid,
  input  logic [31:0] fit_vel,
  input  logic [31:0] fit_acc,
  input  logic [39:0] fit_tref,
  input  logic        cfg_enable,
  input  logic [8:0]  cfg_delay,
  input  logic [31:0] cfg_pitch,
  input  logic [17:0] cfg_nom_period,
  output logic [63:0] det_data,
  output logic        det_valid,
  output logic        sts_overrun,
  output logic [1:0]  sts_state,
  output logic [3:0]  sts_resume_block,
  output logic [17:0] sts_period,
  output logic        sts_quad_reset,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  logic               core_rst_n;
  logic               adc_rst_n;
  logic               core_status_adc_n;
  logic [39:0]        tbase_gray_q;
  logic               fit_valid_q;
  logic [31:0]        fit_vel_q;
  logic [31:0]        fit_acc_q;
  logic [39:0]        fit_tref_q;
  logic               cfg_enable_q;
  logic [8:0]         cfg_delay_q;
  logic [31:0]        cfg_pitch_q;
  logic [17:0]        cfg_nom_period_q;
  logic               write_enable;
  logic [8:0]         write_addr;
  logic [63:0]        write_data;
  logic               block_start;
  logic [2:0]         block_entry;
  logic [9:0]         wgray;
  logic [9:0]         wcount;
  logic               quad_reset;
  logic [2:0]         stamp_entry;
  logic [39:0]        stamp_time;
  logic               stamp_valid;
  logic [8:0]         read_addr;
  logic               read_enable;
  logic [31:0]        ram_data_low;
  logic [31:0]        ram_data_high;
  logic               token_fetch;
  logic               token_issue;
  logic               token_zero;
  logic               window_clk;
  logic               window_shift;
  logic [7:0]         token_mu;
  logic               reset_state;
  logic               running;
  logic               overrun_event;
  logic [1:0]         state;
  logic [3:0]         resume_block;
  logic [17:0]        period;
  logic [64*TAPS-1:0] taps;
  logic               tap_valid;
  logic [7:0]         tap_mu;
  logic               lane_clk;
  logic               lane_enable;
  logic               lane_valid;
  logic [12:0]        code_coefficients;
  logic [12:0]        code_second;
  logic [12:0]        code_third;
  logic [63:0]        lane_data;
  logic [1:0]         unused_scan_in;

  // Core reset for this region
  tvr_reset_retime u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_raw_n(rst_core_n),
    .rst_out_n(core_rst_n)
  );

  // Quad reset and core reset status in clk_adc
  tvr_reset_sync u_adc_reset (
    .clk(clk_adc),
    .rst_in_n(rst_adc_n),
    .rst_out_n(adc_rst_n)
  );

  tvr_reset_sync u_core_status_adc (
    .clk(clk_adc),
    .rst_in_n(rst_core_n),
    .rst_out_n(core_status_adc_n)
  );

  // Pin registers
  tvr_part_in u_in (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .tbase_gray(tbase_gray),
    .fit_valid(fit_valid),
    .fit_vel(fit_vel),
    .fit_acc(fit_acc),
    .fit_tref(fit_tref),
    .cfg_enable(cfg_enable),
    .cfg_delay(cfg_delay),
    .cfg_pitch(cfg_pitch),
    .cfg_nom_period(cfg_nom_period),
    .tbase_gray_q(tbase_gray_q),
    .fit_valid_q(fit_valid_q),
    .fit_vel_q(fit_vel_q),
    .fit_acc_q(fit_acc_q),
    .fit_tref_q(fit_tref_q),
    .cfg_enable_q(cfg_enable_q),
    .cfg_delay_q(cfg_delay_q),
    .cfg_pitch_q(cfg_pitch_q),
    .cfg_nom_period_q(cfg_nom_period_q)
  );

  // Write side and block stamps
  tvr_write_side u_write (
    .clk(clk_adc),
    .rst_n(adc_rst_n),
    .adc_data(adc_data),
    .write_enable(write_enable),
    .write_addr(write_addr),
    .write_data(write_data),
    .block_start(block_start),
    .block_entry(block_entry),
    .wgray(wgray)
  );

  tvr_block_stamps u_stamps (
    .clk(clk_adc),
    .core_status_n(core_status_adc_n),
    .tbase_gray(tbase_gray_q),
    .block_start(block_start),
    .block_entry(block_entry),
    .read_entry(stamp_entry),
    .stamp_time(stamp_time),
    .stamp_valid(stamp_valid)
  );

  // Sample buffers, tracks 0 to 3 and 4 to 7
  tvr_sram_2p512x32 u_ram_lo (
    .write_clk(clk_adc),
    .write_enable(write_enable),
    .write_addr(write_addr),
    .write_data(write_data[31:0]),
    .read_clk(clk_core),
    .read_enable(read_enable),
    .read_addr(read_addr),
    .read_data(ram_data_low)
  );

  tvr_sram_2p512x32 u_ram_hi (
    .write_clk(clk_adc),
    .write_enable(write_enable),
    .write_addr(write_addr),
    .write_data(write_data[63:32]),
    .read_clk(clk_core),
    .read_enable(read_enable),
    .read_addr(read_addr),
    .read_data(ram_data_high)
  );

  // Write count into clk_core
  tvr_wptr_sync u_wptr (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .rst_adc_n(rst_adc_n),
    .wgray(wgray),
    .wcount(wcount),
    .quad_reset(quad_reset)
  );

  // Takes, steps and the phase accumulator
  tvr_phase #(
    .TAPS(TAPS)
  ) u_phase (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .wcount(wcount),
    .quad_reset(quad_reset),
    .fit_valid(fit_valid_q),
    .fit_vel(fit_vel_q),
    .fit_acc(fit_acc_q),
    .fit_tref(fit_tref_q),
    .cfg_enable(cfg_enable_q),
    .cfg_delay(cfg_delay_q),
    .cfg_pitch(cfg_pitch_q),
    .cfg_nom_period(cfg_nom_period_q),
    .stamp_entry(stamp_entry),
    .stamp_time(stamp_time),
    .stamp_valid(stamp_valid),
    .read_addr(read_addr),
    .read_enable(read_enable),
    .token_fetch(token_fetch),
    .token_issue(token_issue),
    .token_zero(token_zero),
    .token_mu(token_mu),
    .reset_state(reset_state),
    .running(running),
    .overrun_event(overrun_event),
    .state(state),
    .resume_block(resume_block),
    .period(period)
  );

  // Read registers and tap window
  tvr_window #(
    .TAPS(TAPS)
  ) u_window (
    .clk(clk_core),
    .window_clk(window_clk),
    .rst_n(core_rst_n),
    .flush(reset_state),
    .ram_data_low(ram_data_low),
    .ram_data_high(ram_data_high),
    .token_fetch(token_fetch),
    .token_issue(token_issue),
    .token_zero(token_zero),
    .token_mu(token_mu),
    .taps(taps),
    .tap_valid(tap_valid),
    .tap_mu(tap_mu),
    .window_shift(window_shift)
  );

  tvr_clock_gate u_window_gate (
    .clk(clk_core),
    .enable(window_shift),
    .test_enable(scan_en),
    .gclk(window_clk)
  );

  // Lane clock, open while the read side runs or the lanes drain
  tvr_farrow_pipe u_lane_pipe (
    .clk(clk_core),
    .gclk(lane_clk),
    .rst_n(core_rst_n),
    .flush(reset_state),
    .running(running),
    .tap_valid(tap_valid),
    .tap_mu(tap_mu),
    .code_coefficients(code_coefficients),
    .code_second(code_second),
    .code_third(code_third),
    .lane_valid(lane_valid),
    .lane_enable(lane_enable)
  );

  tvr_clock_gate u_lane_gate (
    .clk(clk_core),
    .enable(lane_enable),
    .test_enable(scan_en),
    .gclk(lane_clk)
  );

  // One Farrow lane per track
  for (genvar track = 0; track < 8; track++) begin : g_lane
    logic [8*TAPS-1:0] lane_taps;

    for (genvar j = 0; j < TAPS; j++) begin : g_tap
      assign lane_taps[8*j +: 8] = taps[64*j + 8*track +: 8];
    end

    tvr_farrow_lane #(
      .TAPS(TAPS)
    ) u_lane (
      .gclk(lane_clk),
      .taps(lane_taps),
      .code_coefficients(code_coefficients),
      .code_second(code_second),
      .code_third(code_third),
      .result(lane_data[8*track +: 8])
    );
  end

  // Output and status registers
  tvr_part_out u_out (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .reset_state(reset_state),
    .lane_valid(lane_valid),
    .lane_data(lane_data),
    .overrun_event(overrun_event),
    .state(state),
    .resume_block(resume_block),
    .period(period),
    .quad_reset(quad_reset),
    .det_data(det_data),
    .det_valid(det_valid),
    .sts_overrun(sts_overrun),
    .sts_state(sts_state),
    .sts_resume_block(sts_resume_block),
    .sts_period(sts_period),
    .sts_quad_reset(sts_quad_reset)
  );

  // Scan chains are inserted later
  assign unused_scan_in = scan_in;
  assign scan_out = '0;

endmodule
