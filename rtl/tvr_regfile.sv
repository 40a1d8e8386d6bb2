// Register file

module tvr_regfile (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Access from the register port
  input  logic             write_strobe,
  input  logic             read_strobe,
  input  logic [7:0]       addr,
  input  logic [31:0]      wdata,
  output logic [31:0]      read_data,
  output logic             irq,

  // Settings
  output logic [1:0]       band_enable,
  output logic [1:0]       fit_select,
  output logic [3:0]       part_enable,
  output logic [7:0]       threshold0,
  output logic [7:0]       threshold1,
  output logic [15:0]      dead_time,
  output logic [3:0]       fit_scale,
  output logic [23:0]      fit_timeout,
  output logic [8:0]       read_delay,
  output logic [31:0]      pitch,
  output logic [3:0][17:0] nom_period,
  output logic [23:0]      stripe_preset,

  // Time base and fit
  input  logic [39:0]      time_count,
  input  logic             fit_valid,
  input  logic [31:0]      fit_vel,
  input  logic [31:0]      fit_acc,
  input  logic [39:0]      fit_tref,
  input  logic             fit_band,
  input  logic [7:0]       fit_seq,
  input  logic [6:0]       lane_count0,
  input  logic [6:0]       lane_count1,

  // Events
  input  logic [3:0]       overrun,
  input  logic [1:0]       stamp_drop,
  input  logic [1:0]       lane_drop,
  input  logic [1:0]       lane_clear,
  input  logic             fit_lost,

  // Partition status
  input  logic [3:0][17:0] part_period,
  input  logic [3:0][3:0]  part_resume_block,
  input  logic [3:0][1:0]  part_state,
  input  logic [3:0]       part_quad_reset
);

  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_CTRL          = 8'h01;
  localparam logic [7:0] ADDR_SVO_CFG       = 8'h02;
  localparam logic [7:0] ADDR_FIT_CFG       = 8'h03;
  localparam logic [7:0] ADDR_RD_DELAY      = 8'h04;
  localparam logic [7:0] ADDR_PITCH         = 8'h05;
  localparam logic [7:0] ADDR_IRQ_EN        = 8'h06;
  localparam logic [7:0] ADDR_STATUS        = 8'h07;
  localparam logic [7:0] ADDR_NOM_PERIOD0   = 8'h08;
  localparam logic [7:0] ADDR_NOM_PERIOD1   = 8'h09;
  localparam logic [7:0] ADDR_NOM_PERIOD2   = 8'h0A;
  localparam logic [7:0] ADDR_NOM_PERIOD3   = 8'h0B;
  localparam logic [7:0] ADDR_STRIPE_PRESET = 8'h0C;
  localparam logic [7:0] ADDR_FIT_STAT      = 8'h10;
  localparam logic [7:0] ADDR_FIT_VEL       = 8'h11;
  localparam logic [7:0] ADDR_FIT_ACC       = 8'h12;
  localparam logic [7:0] ADDR_FIT_TREF_LO   = 8'h13;
  localparam logic [7:0] ADDR_FIT_TREF_HI   = 8'h14;
  localparam logic [7:0] ADDR_TIME_LO       = 8'h15;
  localparam logic [7:0] ADDR_TIME_HI       = 8'h16;
  localparam logic [7:0] ADDR_COUNTS        = 8'h17;
  localparam logic [7:0] ADDR_PSTAT0        = 8'h18;
  localparam logic [7:0] ADDR_PSTAT1        = 8'h19;
  localparam logic [7:0] ADDR_PSTAT2        = 8'h1A;
  localparam logic [7:0] ADDR_PSTAT3        = 8'h1B;

  localparam logic [31:0] ID_VALUE = 32'h5456_5231;

  logic [7:0]  ctrl;
  logic [31:0] svo_cfg;
  logic [27:0] fit_cfg;
  logic [8:0]  delay_clamped;
  logic [8:0]  irq_enable;
  logic [8:0]  status;
  logic [8:0]  status_set;
  logic [8:0]  status_clear;
  logic [8:0]  status_next;
  logic [7:0]  time_high;
  logic [1:0][7:0] drop_count;
  logic [1:0][7:0] clear_count;
  logic [1:0][8:0] drop_sum;
  logic [1:0][8:0] clear_sum;
  logic [31:0] pstat [4];

  // Decode writes to the settings

  tvr_cfg_reg #(
    .WIDTH(8),
    .RESET(8'h08)
  ) u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(write_strobe && (addr == ADDR_CTRL)),
    .d(wdata[7:0]),
    .q(ctrl)
  );

  tvr_cfg_reg #(
    .WIDTH(32),
    .RESET(32'h0030_8080)
  ) u_svo_cfg (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(write_strobe && (addr == ADDR_SVO_CFG)),
    .d(wdata),
    .q(svo_cfg)
  );

  tvr_cfg_reg #(
    .WIDTH(28),
    .RESET({24'h01_0000, 4'h0})
  ) u_fit_cfg (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(write_strobe && (addr == ADDR_FIT_CFG)),
    .d({wdata[31:8], wdata[3:0]}),
    .q(fit_cfg)
  );

  // Clamp D to 128 .. 256
  always_comb begin
    if (wdata[8:0] < 9'd128) begin
      delay_clamped = 9'd128;
    end else if (wdata[8:0] > 9'd256) begin
      delay_clamped = 9'd256;
    end else begin
      delay_clamped = wdata[8:0];
    end
  end

  tvr_cfg_reg #(
    .WIDTH(9),
    .RESET(9'd128)
  ) u_read_delay (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(write_strobe && (addr == ADDR_RD_DELAY)),
    .d(delay_clamped),
    .q(read_delay)
  );

  tvr_cfg_reg #(
    .WIDTH(32),
    .RESET(32'h0200_0000)
  ) u_pitch (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(write_strobe && (addr == ADDR_PITCH)),
    .d(wdata),
    .q(pitch)
  );

  tvr_cfg_reg #(
    .WIDTH(9),
    .RESET(9'd0)
  ) u_irq_enable (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(write_strobe && (addr == ADDR_IRQ_EN)),
    .d(wdata[8:0]),
    .q(irq_enable)
  );

  for (genvar q = 0; q < 4; q++) begin : g_nom_period
    tvr_cfg_reg #(
      .WIDTH(18),
      .RESET(18'h0_5555)
    ) u_nom_period (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(write_strobe && (addr == ADDR_NOM_PERIOD0 + 8'(q))),
      .d(wdata[17:0]),
      .q(nom_period[q])
    );
  end

  tvr_cfg_reg #(
    .WIDTH(24),
    .RESET(24'd0)
  ) u_stripe_preset (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(write_strobe && (addr == ADDR_STRIPE_PRESET)),
    .d(wdata[23:0]),
    .q(stripe_preset)
  );

  // Split the settings into fields
  assign band_enable = ctrl[1:0];
  assign fit_select = ctrl[3:2];
  assign part_enable = ctrl[7:4];
  assign threshold0 = svo_cfg[7:0];
  assign threshold1 = svo_cfg[15:8];
  assign dead_time = svo_cfg[31:16];
  assign fit_scale = fit_cfg[3:0];
  assign fit_timeout = fit_cfg[27:4];

  // Set and clear the status bits
  // A bit set and cleared at the same edge stays set.
  assign status_set = {fit_lost, lane_clear, stamp_drop | lane_drop, overrun};
  assign status_clear = (write_strobe && (addr == ADDR_STATUS)) ? wdata[8:0] : 9'd0;
  assign status_next = (status & ~status_clear) | status_set;

  // Load irq from the status and enables held before the edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
      irq <= 1'b0;
    end else begin
      status <= status_next;
      irq <= |(status & irq_enable);
    end
  end

  // Count drops and lane clears, saturating
  for (genvar b = 0; b < 2; b++) begin : g_count
    assign drop_sum[b] = {1'b0, drop_count[b]} + 9'(stamp_drop[b]) + 9'(lane_drop[b]);
    assign clear_sum[b] = {1'b0, clear_count[b]} + 9'(lane_clear[b]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        drop_count[b] <= '0;
        clear_count[b] <= '0;
      end else begin
        drop_count[b] <= drop_sum[b][8] ? 8'd255 : drop_sum[b][7:0];
        clear_count[b] <= clear_sum[b][8] ? 8'd255 : clear_sum[b][7:0];
      end
    end
  end

  // Copy the high time bits on a TIME_LO read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_high <= '0;
    end else if (read_strobe && (addr == ADDR_TIME_LO)) begin
      time_high <= time_count[39:32];
    end
  end

  // Select the read value
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      pstat[q] = {7'd0, part_quad_reset[q], part_state[q], part_resume_block[q], part_period[q]};
    end
  end

  always_comb begin
    case (addr)
      ADDR_ID:            read_data = ID_VALUE;
      ADDR_CTRL:          read_data = {24'd0, ctrl};
      ADDR_SVO_CFG:       read_data = svo_cfg;
      ADDR_FIT_CFG:       read_data = {fit_timeout, 4'd0, fit_scale};
      ADDR_RD_DELAY:      read_data = {23'd0, read_delay};
      ADDR_PITCH:         read_data = pitch;
      ADDR_IRQ_EN:        read_data = {23'd0, irq_enable};
      ADDR_STATUS:        read_data = {23'd0, status};
      ADDR_NOM_PERIOD0:   read_data = {14'd0, nom_period[0]};
      ADDR_NOM_PERIOD1:   read_data = {14'd0, nom_period[1]};
      ADDR_NOM_PERIOD2:   read_data = {14'd0, nom_period[2]};
      ADDR_NOM_PERIOD3:   read_data = {14'd0, nom_period[3]};
      ADDR_STRIPE_PRESET: read_data = {8'd0, stripe_preset};
      ADDR_FIT_STAT:      read_data = {1'b0, lane_count1, 1'b0, lane_count0, 6'd0, fit_valid, fit_band, fit_seq};
      ADDR_FIT_VEL:       read_data = fit_vel;
      ADDR_FIT_ACC:       read_data = fit_acc;
      ADDR_FIT_TREF_LO:   read_data = fit_tref[31:0];
      ADDR_FIT_TREF_HI:   read_data = {24'd0, fit_tref[39:32]};
      ADDR_TIME_LO:       read_data = time_count[31:0];
      ADDR_TIME_HI:       read_data = {24'd0, time_high};
      ADDR_COUNTS:        read_data = {clear_count[1], clear_count[0], drop_count[1], drop_count[0]};
      ADDR_PSTAT0:        read_data = pstat[0];
      ADDR_PSTAT1:        read_data = pstat[1];
      ADDR_PSTAT2:        read_data = pstat[2];
      ADDR_PSTAT3:        read_data = pstat[3];
      default:            read_data = 32'd0;
    endcase
  end

endmodule
