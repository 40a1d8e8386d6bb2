// Reset retiming stage

module tvr_reset_retime (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  input  logic rst_raw_n,
  output logic rst_out_n
);

  logic retimed_n;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      retimed_n <= 1'b0;
    end else begin
      retimed_n <= 1'b1;
    end
  end

  // Hand the region's reset to the tester in test mode
  assign rst_out_n = test_mode ? rst_raw_n : retimed_n;

endmodule
