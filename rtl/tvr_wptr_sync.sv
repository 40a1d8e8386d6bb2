// Write count crossing

module tvr_wptr_sync (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rst_adc_n,
  input  logic [9:0] wgray,
  output logic [9:0] wcount,
  output logic       quad_reset
);

  logic [9:0] gray_sync;
  logic [9:0] count_decoded;
  logic [9:0] count_binary;
  logic       quad_sync_n;
  logic       quad_stage1_n;
  logic       quad_stage2_n;

  // Synchronize the Gray count and decode it
  tvr_sync2 #(
    .WIDTH(10)
  ) u_count_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(wgray),
    .q(gray_sync)
  );

  tvr_gray_decode #(
    .WIDTH(10)
  ) u_count_decode (
    .gray(gray_sync),
    .binary(count_decoded)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_binary <= '0;
      wcount <= '0;
    end else begin
      count_binary <= count_decoded;
      wcount <= count_binary;
    end
  end

  // Synchronize the quad reset
  tvr_reset_sync u_quad_reset_sync (
    .clk(clk),
    .rst_in_n(rst_adc_n),
    .rst_out_n(quad_sync_n)
  );

  // Delay the quad status by two more edges so that it reaches the read side
  // no later than any write count that the same reset has disturbed. The core
  // reset loads the asserted value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_stage1_n <= 1'b0;
      quad_stage2_n <= 1'b0;
    end else begin
      quad_stage1_n <= quad_sync_n;
      quad_stage2_n <= quad_stage1_n;
    end
  end

  assign quad_reset = !quad_stage2_n;

endmodule
