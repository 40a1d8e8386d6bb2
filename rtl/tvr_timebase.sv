// Core time base

module tvr_timebase (
  input  logic        clk,
  input  logic        rst_n,
  output logic [39:0] time_count,
  output logic [39:0] tbase_gray
);

  logic [39:0] time_next;

  assign time_next = time_count + 40'd1;

  // Load the Gray copy from the next count so that both always agree
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_count <= '0;
      tbase_gray <= '0;
    end else begin
      time_count <= time_next;
      tbase_gray <= time_next ^ (time_next >> 1);
    end
  end

endmodule
