// Detector output registers

module tvr_det_out (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0][63:0] part_data,
  input  logic [3:0]       part_valid,
  output logic [3:0][63:0] det_data,
  output logic [3:0]       det_valid
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_data <= '0;
      det_valid <= '0;
    end else begin
      det_data <= part_data;
      det_valid <= part_valid;
    end
  end

endmodule
