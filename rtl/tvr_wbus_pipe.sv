// Write-bus pipeline

module tvr_wbus_pipe (
  input  logic         clk,
  input  logic         rst_north_n,
  input  logic         rst_south_n,
  input  logic [143:0] wbus_in,
  output logic [143:0] wbus_out
);

  logic [143:0] north;

  // Register next to the north pins
  always_ff @(posedge clk or negedge rst_north_n) begin
    if (!rst_north_n) begin
      north <= '0;
    end else begin
      north <= wbus_in;
    end
  end

  // Register next to the south pins
  always_ff @(posedge clk or negedge rst_south_n) begin
    if (!rst_south_n) begin
      wbus_out <= '0;
    end else begin
      wbus_out <= north;
    end
  end

endmodule
