// Servo peak detector

module tvr_svo_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        band_enable,
  input  logic [7:0]  threshold,
  input  logic [15:0] dead_time,
  input  logic [23:0] stripe_preset,
  input  logic [39:0] time_svo,
  input  logic [7:0]  sample,
  output logic        stamp_valid,
  output logic [63:0] stamp_data
);

  logic        enable;
  logic [7:0]  x0;
  logic [7:0]  x1;
  logic [7:0]  x2;
  logic [39:0] t1;
  logic [15:0] dead;
  logic [15:0] dead_load;
  logic [23:0] stripe;
  logic        peak;
  logic        stamp_clk;

  // Synchronize the band enable
  tvr_sync2 #(
    .WIDTH(1)
  ) u_enable_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(band_enable),
    .q(enable)
  );

  // Find a peak
  assign peak = enable && (dead == 16'd0) && (x1 > threshold) && (x1 > x2) && (x1 >= x0);

  // Hold off for at least 48 samples
  assign dead_load = (dead_time < 16'd48) ? 16'd47 : dead_time - 16'd1;

  // Delay samples and time
  // The shared time_svo register stands in for t0, since both load the same value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x0 <= '0;
      x1 <= '0;
      x2 <= '0;
      t1 <= '0;
    end else begin
      x0 <= sample;
      x1 <= x0;
      x2 <= x1;
      t1 <= time_svo;
    end
  end

  // Count stripes and dead time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stripe <= '0;
      dead <= '0;
      stamp_valid <= 1'b0;
    end else begin
      stamp_valid <= peak;
      if (peak) begin
        stripe <= stripe + 24'd1;
        dead <= dead_load;
      end else begin
        if (!enable) begin
          stripe <= stripe_preset;
        end
        if (dead != 16'd0) begin
          dead <= dead - 16'd1;
        end
      end
    end
  end

  // Load the stamp on a peak, and the reset value in reset
  tvr_clock_gate u_stamp_gate (
    .clk(clk),
    .enable(peak || !rst_n),
    .test_enable(scan_en),
    .gclk(stamp_clk)
  );

  always_ff @(posedge stamp_clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_data <= '0;
    end else begin
      stamp_data <= {t1, stripe};
    end
  end

endmodule
