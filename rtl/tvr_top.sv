// Revati-TVR top level

module tvr_top (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_svo,
  input  logic         rst_svo_n,
  input  logic [7:0]   svo_band0,
  input  logic [7:0]   svo_band1,

  input  logic         clk_adc0,
  input  logic         clk_adc1,
  input  logic         clk_adc2,
  input  logic         clk_adc3,
  input  logic         rst_adc0_n,
  input  logic         rst_adc1_n,
  input  logic         rst_adc2_n,
  input  logic         rst_adc3_n,
  input  logic [63:0]  adc0_data,
  input  logic [63:0]  adc1_data,
  input  logic [63:0]  adc2_data,
  input  logic [63:0]  adc3_data,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         irq,

  input  logic [143:0] wbus_in,
  output logic [143:0] wbus_out,

  output logic [63:0]  det0_data,
  output logic [63:0]  det1_data,
  output logic [63:0]  det2_data,
  output logic [63:0]  det3_data,
  output logic         det0_valid,
  output logic         det1_valid,
  output logic         det2_valid,
  output logic         det3_valid,

  input  logic         scan_en,
  input  logic         test_mode,
  // Bits 9 and 8 feed the spine chains, which scan insertion adds
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]   scan_out
);

  // Resets
  logic rst_core_sync_n;
  logic rst_part_n;
  logic rst_north_n;
  logic rst_solver_n;
  logic rst_south_n;
  logic rst_core_svo_n;
  logic rst_svo_sync_n;
  logic rst_cdc_svo_n;
  logic svo_reset;

  // Time base
  logic [39:0] time_count;
  logic [39:0] tbase_gray;
  logic [39:0] time_svo;

  // Register file
  logic        write_strobe;
  logic        read_strobe;
  logic [31:0] read_data;
  logic [1:0]  band_enable;
  logic [1:0]  fit_select;
  logic [3:0]  part_enable;
  logic [7:0]  threshold0;
  logic [7:0]  threshold1;
  logic [15:0] dead_time;
  logic [3:0]  fit_scale;
  logic [23:0] fit_timeout;
  logic [8:0]  read_delay;
  logic [31:0] pitch;
  logic [3:0][17:0] nom_period;
  logic [23:0] stripe_preset;

  // Stamps
  logic [1:0]       svo_stamp_valid;
  logic [1:0][63:0] svo_stamp_data;
  logic [1:0]       stamp_valid;
  logic [1:0][63:0] stamp_data;
  logic [1:0]       stamp_drop;

  // Fit
  logic        fit_valid;
  logic [31:0] fit_vel;
  logic [31:0] fit_acc;
  logic [39:0] fit_tref;
  logic        fit_band;
  logic [7:0]  fit_seq;
  logic        fit_lost;
  logic [1:0]  lane_clear;
  logic [1:0]  lane_drop;
  logic [6:0]  lane_count0;
  logic [6:0]  lane_count1;

  // Partitions
  logic [3:0][63:0] part_data;
  logic [3:0]       part_valid;
  logic [3:0]       part_overrun;
  logic [3:0][1:0]  part_state;
  logic [3:0][3:0]  part_resume_block;
  logic [3:0][17:0] part_period;
  logic [3:0]       part_quad_reset;
  logic [3:0][63:0] det_data;
  logic [3:0]       det_valid;

  // Synchronize the core reset and retime it for each spine region
  tvr_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .rst_out_n(rst_core_sync_n)
  );

  // The partitions retime the core reset themselves and take the port in test mode
  tvr_reset_bypass u_part_reset (
    .test_mode(test_mode),
    .rst_raw_n(rst_core_n),
    .rst_func_n(rst_core_sync_n),
    .rst_out_n(rst_part_n)
  );

  tvr_reset_retime u_north_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_sync_n),
    .test_mode(test_mode),
    .rst_raw_n(rst_core_n),
    .rst_out_n(rst_north_n)
  );

  tvr_reset_retime u_solver_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_sync_n),
    .test_mode(test_mode),
    .rst_raw_n(rst_core_n),
    .rst_out_n(rst_solver_n)
  );

  tvr_reset_retime u_south_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_sync_n),
    .test_mode(test_mode),
    .rst_raw_n(rst_core_n),
    .rst_out_n(rst_south_n)
  );

  // Synchronize the servo-side resets
  tvr_reset_sync u_core_svo_reset_sync (
    .clk(clk_svo),
    .rst_in_n(rst_core_n),
    .rst_out_n(rst_core_svo_n)
  );

  tvr_reset_sync u_svo_reset_sync (
    .clk(clk_svo),
    .rst_in_n(rst_svo_n),
    .rst_out_n(rst_svo_sync_n)
  );

  assign rst_cdc_svo_n = rst_core_svo_n && rst_svo_sync_n;

  // Bring the servo reset status into clk_core
  tvr_reset_status u_svo_reset_status (
    .clk(clk_core),
    .rst_n(rst_solver_n),
    .rst_source_n(rst_svo_n),
    .in_reset(svo_reset)
  );

  // Core time base and its copy in clk_svo
  tvr_timebase u_timebase (
    .clk(clk_core),
    .rst_n(rst_solver_n),
    .time_count(time_count),
    .tbase_gray(tbase_gray)
  );

  tvr_tbase_sync u_tbase_svo (
    .clk(clk_svo),
    .rst_n(rst_core_svo_n),
    .tbase_gray(tbase_gray),
    .time_svo(time_svo)
  );

  // Register port and register file
  tvr_regport u_regport (
    .clk(clk_core),
    .rst_n(rst_north_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .write_strobe(write_strobe),
    .read_strobe(read_strobe),
    .read_data(read_data)
  );

  tvr_regfile u_regfile (
    .clk(clk_core),
    .rst_n(rst_north_n),
    .scan_en(scan_en),
    .write_strobe(write_strobe),
    .read_strobe(read_strobe),
    .addr(reg_addr),
    .wdata(reg_wdata),
    .read_data(read_data),
    .irq(irq),
    .band_enable(band_enable),
    .fit_select(fit_select),
    .part_enable(part_enable),
    .threshold0(threshold0),
    .threshold1(threshold1),
    .dead_time(dead_time),
    .fit_scale(fit_scale),
    .fit_timeout(fit_timeout),
    .read_delay(read_delay),
    .pitch(pitch),
    .nom_period(nom_period),
    .stripe_preset(stripe_preset),
    .time_count(time_count),
    .fit_valid(fit_valid),
    .fit_vel(fit_vel),
    .fit_acc(fit_acc),
    .fit_tref(fit_tref),
    .fit_band(fit_band),
    .fit_seq(fit_seq),
    .lane_count0(lane_count0),
    .lane_count1(lane_count1),
    .overrun(part_overrun),
    .stamp_drop(stamp_drop),
    .lane_drop(lane_drop),
    .lane_clear(lane_clear),
    .fit_lost(fit_lost),
    .part_period(part_period),
    .part_resume_block(part_resume_block),
    .part_state(part_state),
    .part_quad_reset(part_quad_reset)
  );

  // Servo detectors
  tvr_svo_detector u_detector0 (
    .clk(clk_svo),
    .rst_n(rst_svo_sync_n),
    .scan_en(scan_en),
    .band_enable(band_enable[0]),
    .threshold(threshold0),
    .dead_time(dead_time),
    .stripe_preset(stripe_preset),
    .time_svo(time_svo),
    .sample(svo_band0),
    .stamp_valid(svo_stamp_valid[0]),
    .stamp_data(svo_stamp_data[0])
  );

  tvr_svo_detector u_detector1 (
    .clk(clk_svo),
    .rst_n(rst_svo_sync_n),
    .scan_en(scan_en),
    .band_enable(band_enable[1]),
    .threshold(threshold1),
    .dead_time(dead_time),
    .stripe_preset(stripe_preset),
    .time_svo(time_svo),
    .sample(svo_band1),
    .stamp_valid(svo_stamp_valid[1]),
    .stamp_data(svo_stamp_data[1])
  );

  // Stamp crossings
  tvr_stamp_cdc u_stamp_cdc0 (
    .scan_en(scan_en),
    .clk_svo(clk_svo),
    .rst_svo_n(rst_cdc_svo_n),
    .svo_stamp_valid(svo_stamp_valid[0]),
    .svo_stamp_data(svo_stamp_data[0]),
    .clk_core(clk_core),
    .rst_core_n(rst_north_n),
    .svo_reset(svo_reset),
    .stamp_valid(stamp_valid[0]),
    .stamp_data(stamp_data[0]),
    .stamp_drop(stamp_drop[0])
  );

  tvr_stamp_cdc u_stamp_cdc1 (
    .scan_en(scan_en),
    .clk_svo(clk_svo),
    .rst_svo_n(rst_cdc_svo_n),
    .svo_stamp_valid(svo_stamp_valid[1]),
    .svo_stamp_data(svo_stamp_data[1]),
    .clk_core(clk_core),
    .rst_core_n(rst_north_n),
    .svo_reset(svo_reset),
    .stamp_valid(stamp_valid[1]),
    .stamp_data(stamp_data[1]),
    .stamp_drop(stamp_drop[1])
  );

  // Fit solver and broadcast
  tvr_fit_solver u_fit_solver (
    .clk(clk_core),
    .rst_n(rst_solver_n),
    .scan_en(scan_en),
    .svo_reset(svo_reset),
    .stamp0_valid(stamp_valid[0]),
    .stamp0_data(stamp_data[0]),
    .stamp1_valid(stamp_valid[1]),
    .stamp1_data(stamp_data[1]),
    .cfg_scale(fit_scale),
    .cfg_timeout(fit_timeout),
    .cfg_fit_select(fit_select),
    .fit_valid(fit_valid),
    .fit_vel(fit_vel),
    .fit_acc(fit_acc),
    .fit_tref(fit_tref),
    .fit_band(fit_band),
    .fit_seq(fit_seq),
    .fit_lost(fit_lost),
    .lane_clear(lane_clear),
    .lane_drop(lane_drop),
    .lane_count0(lane_count0),
    .lane_count1(lane_count1)
  );

  // Partitions
  tvr_part u_part0 (
    .clk_adc(clk_adc0),
    .rst_adc_n(rst_adc0_n),
    .adc_data(adc0_data),
    .clk_core(clk_core),
    .rst_core_n(rst_part_n),
    .tbase_gray(tbase_gray),
    .fit_valid(fit_valid),
    .fit_vel(fit_vel),
    .fit_acc(fit_acc),
    .fit_tref(fit_tref),
    .cfg_enable(part_enable[0]),
    .cfg_delay(read_delay),
    .cfg_pitch(pitch),
    .cfg_nom_period(nom_period[0]),
    .det_data(part_data[0]),
    .det_valid(part_valid[0]),
    .sts_overrun(part_overrun[0]),
    .sts_state(part_state[0]),
    .sts_resume_block(part_resume_block[0]),
    .sts_period(part_period[0]),
    .sts_quad_reset(part_quad_reset[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0])
  );

  tvr_part u_part1 (
    .clk_adc(clk_adc1),
    .rst_adc_n(rst_adc1_n),
    .adc_data(adc1_data),
    .clk_core(clk_core),
    .rst_core_n(rst_part_n),
    .tbase_gray(tbase_gray),
    .fit_valid(fit_valid),
    .fit_vel(fit_vel),
    .fit_acc(fit_acc),
    .fit_tref(fit_tref),
    .cfg_enable(part_enable[1]),
    .cfg_delay(read_delay),
    .cfg_pitch(pitch),
    .cfg_nom_period(nom_period[1]),
    .det_data(part_data[1]),
    .det_valid(part_valid[1]),
    .sts_overrun(part_overrun[1]),
    .sts_state(part_state[1]),
    .sts_resume_block(part_resume_block[1]),
    .sts_period(part_period[1]),
    .sts_quad_reset(part_quad_reset[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2])
  );

  tvr_part u_part2 (
    .clk_adc(clk_adc2),
    .rst_adc_n(rst_adc2_n),
    .adc_data(adc2_data),
    .clk_core(clk_core),
    .rst_core_n(rst_part_n),
    .tbase_gray(tbase_gray),
    .fit_valid(fit_valid),
    .fit_vel(fit_vel),
    .fit_acc(fit_acc),
    .fit_tref(fit_tref),
    .cfg_enable(part_enable[2]),
    .cfg_delay(read_delay),
    .cfg_pitch(pitch),
    .cfg_nom_period(nom_period[2]),
    .det_data(part_data[2]),
    .det_valid(part_valid[2]),
    .sts_overrun(part_overrun[2]),
    .sts_state(part_state[2]),
    .sts_resume_block(part_resume_block[2]),
    .sts_period(part_period[2]),
    .sts_quad_reset(part_quad_reset[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4])
  );

  tvr_part u_part3 (
    .clk_adc(clk_adc3),
    .rst_adc_n(rst_adc3_n),
    .adc_data(adc3_data),
    .clk_core(clk_core),
    .rst_core_n(rst_part_n),
    .tbase_gray(tbase_gray),
    .fit_valid(fit_valid),
    .fit_vel(fit_vel),
    .fit_acc(fit_acc),
    .fit_tref(fit_tref),
    .cfg_enable(part_enable[3]),
    .cfg_delay(read_delay),
    .cfg_pitch(pitch),
    .cfg_nom_period(nom_period[3]),
    .det_data(part_data[3]),
    .det_valid(part_valid[3]),
    .sts_overrun(part_overrun[3]),
    .sts_state(part_state[3]),
    .sts_resume_block(part_resume_block[3]),
    .sts_period(part_period[3]),
    .sts_quad_reset(part_quad_reset[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6])
  );

  // Detector outputs
  tvr_det_out u_det_out (
    .clk(clk_core),
    .rst_n(rst_south_n),
    .part_data(part_data),
    .part_valid(part_valid),
    .det_data(det_data),
    .det_valid(det_valid)
  );

  assign det0_data = det_data[0];
  assign det1_data = det_data[1];
  assign det2_data = det_data[2];
  assign det3_data = det_data[3];
  assign det0_valid = det_valid[0];
  assign det1_valid = det_valid[1];
  assign det2_valid = det_valid[2];
  assign det3_valid = det_valid[3];

  // Write bus
  tvr_wbus_pipe u_wbus_pipe (
    .clk(clk_core),
    .rst_north_n(rst_north_n),
    .rst_south_n(rst_south_n),
    .wbus_in(wbus_in),
    .wbus_out(wbus_out)
  );

  // Leave the spine chains open until scan insertion
  assign scan_out[9:8] = 2'b00;

endmodule
