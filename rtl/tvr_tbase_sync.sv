// Time base into clk_svo

module tvr_tbase_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] tbase_gray,
  output logic [39:0] time_svo
);

  logic [39:0] gray_sync;
  logic [39:0] binary;

  tvr_sync2 #(
    .WIDTH(40)
  ) u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(tbase_gray),
    .q(gray_sync)
  );

  // Convert Gray to binary
  always_comb begin
    for (int i = 0; i < 40; i++) begin
      binary[i] = ^(gray_sync >> i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_svo <= '0;
    end else begin
      time_svo <= binary;
    end
  end

endmodule
