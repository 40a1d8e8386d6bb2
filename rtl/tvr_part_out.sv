// Partition output and status registers

module tvr_part_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_state,
  input  logic        lane_valid,
  input  logic [63:0] lane_data,
  input  logic        overrun_event,
  input  logic [1:0]  state,
  input  logic [3:0]  resume_block,
  input  logic [17:0] period,
  input  logic        quad_reset,
  output logic [63:0] det_data,
  output logic        det_valid,
  output logic        sts_overrun,
  output logic [1:0]  sts_state,
  output logic [3:0]  sts_resume_block,
  output logic [17:0] sts_period,
  output logic        sts_quad_reset
);

  // Drop a word at once when the read side enters its reset state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
      det_data <= '0;
    end else begin
      det_valid <= lane_valid && !reset_state;
      if (lane_valid) begin
        det_data <= lane_data;
      end
    end
  end

  // Status towards the register file
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_overrun <= 1'b0;
      sts_state <= '0;
      sts_resume_block <= '0;
      sts_period <= '0;
      sts_quad_reset <= 1'b0;
    end else begin
      sts_overrun <= overrun_event;
      sts_state <= state;
      sts_resume_block <= resume_block;
      sts_period <= period;
      sts_quad_reset <= quad_reset;
    end
  end

endmodule
