// Configuration register

module tvr_cfg_reg #(
  parameter int               WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gclk;

  // Clock the register only when it is written
  // The gate also opens in reset, so that the register takes its reset value
  // even in a simulation whose reset net starts low and never falls.
  tvr_clock_gate u_gate (
    .clk(clk),
    .enable(load || !rst_n),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      q <= RESET;
    end else begin
      q <= d;
    end
  end

endmodule
