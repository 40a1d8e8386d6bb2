// Stamp crossing from clk_svo to clk_core

module tvr_stamp_cdc (
  input  logic        scan_en,

  input  logic        clk_svo,
  input  logic        rst_svo_n,
  input  logic        svo_stamp_valid,
  input  logic [63:0] svo_stamp_data,

  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        svo_reset,
  output logic        stamp_valid,
  output logic [63:0] stamp_data,
  output logic        stamp_drop
);

  logic        req;
  logic        ack;
  logic        ack_sync;
  logic        start;
  logic        drop_toggle;
  logic [63:0] hold;
  logic        hold_clk;
  logic        req_sync;
  logic        req_seen;
  logic        capture;
  logic        capture_clk;
  logic        drop_sync;
  logic        drop_seen;

  // Servo side

  tvr_sync2 #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(clk_svo),
    .rst_n(rst_svo_n),
    .d(ack),
    .q(ack_sync)
  );

  assign start = svo_stamp_valid && !req && !ack_sync;

  // Raise the request or drop the stamp
  always_ff @(posedge clk_svo or negedge rst_svo_n) begin
    if (!rst_svo_n) begin
      req <= 1'b0;
      drop_toggle <= 1'b0;
    end else begin
      if (start) begin
        req <= 1'b1;
      end else if (req && ack_sync) begin
        req <= 1'b0;
      end
      if (svo_stamp_valid && !start) begin
        drop_toggle <= !drop_toggle;
      end
    end
  end

  // Hold the stamp for the core side
  tvr_clock_gate u_hold_gate (
    .clk(clk_svo),
    .enable(start),
    .test_enable(scan_en),
    .gclk(hold_clk)
  );

  // Leave hold out of the reset, so that a capture in the edges before the
  // servo reset status arrives still takes a stamp that was really found.
  always_ff @(posedge hold_clk) begin
    hold <= svo_stamp_data;
  end

  // Core side

  tvr_sync2 #(
    .WIDTH(1)
  ) u_req_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(req),
    .q(req_sync)
  );

  assign capture = req_seen && !ack && !svo_reset;

  // Acknowledge and capture
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      req_seen <= 1'b0;
      ack <= 1'b0;
      stamp_valid <= 1'b0;
    end else begin
      req_seen <= req_sync;
      stamp_valid <= capture;
      if (svo_reset) begin
        ack <= 1'b0;
      end else if (capture) begin
        ack <= 1'b1;
      end else if (!req_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // Load the captured stamp, and the reset value in reset
  tvr_clock_gate u_capture_gate (
    .clk(clk_core),
    .enable(capture || !rst_core_n),
    .test_enable(scan_en),
    .gclk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stamp_data <= '0;
    end else begin
      stamp_data <= hold;
    end
  end

  // Detect drops
  tvr_sync2 #(
    .WIDTH(1)
  ) u_drop_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(drop_toggle),
    .q(drop_sync)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      drop_seen <= 1'b0;
    end else begin
      drop_seen <= drop_sync;
    end
  end

  // Ignore the toggle while the servo reset status is asserted, because that
  // reset clears it and the change is not a drop.
  assign stamp_drop = (drop_sync != drop_seen) && !svo_reset;

endmodule
