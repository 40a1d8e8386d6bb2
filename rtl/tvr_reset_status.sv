// Reset status into clk_core

module tvr_reset_status (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_source_n,
  output logic in_reset
);

  logic source_sync_n;
  logic delayed_n;

  tvr_reset_sync u_sync (
    .clk(clk),
    .rst_in_n(rst_source_n),
    .rst_out_n(source_sync_n)
  );

  // Delay the status by two plain flops so that it reaches the logic no later
  // than crossing data that the same reset disturbs. The core reset loads the
  // asserted value, which the logic already sees as its own reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed_n <= 1'b0;
      in_reset <= 1'b1;
    end else begin
      delayed_n <= source_sync_n;
      in_reset <= !delayed_n;
    end
  end

endmodule
