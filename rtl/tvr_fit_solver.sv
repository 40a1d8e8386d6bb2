// Fit solver

module tvr_fit_solver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        svo_reset,
  input  logic        stamp0_valid,
  input  logic [63:0] stamp0_data,
  input  logic        stamp1_valid,
  input  logic [63:0] stamp1_data,
  input  logic [3:0]  cfg_scale,
  input  logic [23:0] cfg_timeout,
  input  logic [1:0]  cfg_fit_select,
  output logic        fit_valid,
  output logic [31:0] fit_vel,
  output logic [31:0] fit_acc,
  output logic [39:0] fit_tref,
  output logic        fit_band,
  output logic [7:0]  fit_seq,
  output logic        fit_lost,
  output logic [1:0]  lane_clear,
  output logic [1:0]  lane_drop,
  output logic [6:0]  lane_count0,
  output logic [6:0]  lane_count1
);

  logic        done [2];
  logic [31:0] result_vel [2];
  logic [31:0] result_acc [2];
  logic [39:0] result_tref [2];

  // Band 0 lane and its stamp ring
  logic        ram0_enable;
  logic        ram0_write;
  logic [5:0]  ram0_address;
  logic [63:0] ram0_write_data;
  logic [63:0] ram0_read_data;

  tvr_fit_lane u_lane0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .stamp_valid(stamp0_valid),
    .stamp_data(stamp0_data),
    .svo_reset(svo_reset),
    .cfg_scale(cfg_scale),
    .cfg_timeout(cfg_timeout),
    .sram_enable(ram0_enable),
    .sram_write(ram0_write),
    .sram_address(ram0_address),
    .sram_write_data(ram0_write_data),
    .sram_read_data(ram0_read_data),
    .done(done[0]),
    .result_vel(result_vel[0]),
    .result_acc(result_acc[0]),
    .result_tref(result_tref[0]),
    .lane_clear(lane_clear[0]),
    .lane_drop(lane_drop[0]),
    .lane_count(lane_count0)
  );

  tvr_sram_1p64x64 u_stamp_ram0 (
    .clk(clk),
    .enable(ram0_enable),
    .write(ram0_write),
    .addr(ram0_address),
    .write_data(ram0_write_data),
    .read_data(ram0_read_data)
  );

  // Band 1 lane and its stamp ring
  logic        ram1_enable;
  logic        ram1_write;
  logic [5:0]  ram1_address;
  logic [63:0] ram1_write_data;
  logic [63:0] ram1_read_data;

  tvr_fit_lane u_lane1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .stamp_valid(stamp1_valid),
    .stamp_data(stamp1_data),
    .svo_reset(svo_reset),
    .cfg_scale(cfg_scale),
    .cfg_timeout(cfg_timeout),
    .sram_enable(ram1_enable),
    .sram_write(ram1_write),
    .sram_address(ram1_address),
    .sram_write_data(ram1_write_data),
    .sram_read_data(ram1_read_data),
    .done(done[1]),
    .result_vel(result_vel[1]),
    .result_acc(result_acc[1]),
    .result_tref(result_tref[1]),
    .lane_clear(lane_clear[1]),
    .lane_drop(lane_drop[1]),
    .lane_count(lane_count1)
  );

  tvr_sram_1p64x64 u_stamp_ram1 (
    .clk(clk),
    .enable(ram1_enable),
    .write(ram1_write),
    .addr(ram1_address),
    .write_data(ram1_write_data),
    .read_data(ram1_read_data)
  );

  // Pick the result to broadcast: fit_select 2 and 3 take the newest, band 0 first
  logic take0;
  logic take1;
  logic taken;
  logic taken_band;

  assign take0 = done[0] && ((cfg_fit_select == 2'd0) || cfg_fit_select[1]);
  assign take1 = done[1] && ((cfg_fit_select == 2'd1) || (cfg_fit_select[1] && !done[0]));
  assign taken = take0 || take1;
  assign taken_band = !take0;

  // Broadcast register
  logic        broadcast_clock;
  logic        loaded;
  logic [23:0] age;
  logic        loaded_next;
  logic [23:0] age_next;
  logic        valid_next;

  tvr_clock_gate u_broadcast_gate (
    .clk(clk),
    .enable(taken),
    .test_enable(scan_en),
    .gclk(broadcast_clock)
  );

  always_ff @(posedge broadcast_clock or negedge rst_n) begin
    if (!rst_n) begin
      fit_vel <= '0;
      fit_acc <= '0;
      fit_tref <= '0;
      fit_band <= 1'b0;
      fit_seq <= '0;
    end else begin
      fit_vel <= result_vel[taken_band];
      fit_acc <= result_acc[taken_band];
      fit_tref <= result_tref[taken_band];
      fit_band <= taken_band;
      fit_seq <= fit_seq + 8'd1;
    end
  end

  // Age of the fit and its validity; fit_lost marks the cycle in which it falls
  assign loaded_next = loaded || taken;
  assign age_next = taken ? '0 : ((age == '1) ? age : age + 24'd1);
  assign valid_next = loaded_next && (age_next < cfg_timeout);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      age <= '0;
      fit_valid <= 1'b0;
      fit_lost <= 1'b0;
    end else begin
      loaded <= loaded_next;
      age <= age_next;
      fit_valid <= valid_next;
      fit_lost <= fit_valid && !valid_next;
    end
  end

endmodule
