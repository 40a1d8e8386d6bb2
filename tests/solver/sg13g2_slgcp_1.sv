// Clock gate cell model for simulation

module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enabled;

  // Latch the enable while the clock is low
  always_latch begin
    if (!CLK) begin
      enabled = GATE | SCE;
    end
  end

  assign GCLK = CLK & enabled;

endmodule
