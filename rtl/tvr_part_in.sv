// Partition input registers

module tvr_part_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] tbase_gray,
  input  logic        fit_valid,
  input  logic [31:0] fit_vel,
  input  logic [31:0] fit_acc,
  input  logic [39:0] fit_tref,
  input  logic        cfg_enable,
  input  logic [8:0]  cfg_delay,
  input  logic [31:0] cfg_pitch,
  input  logic [17:0] cfg_nom_period,
  output logic [39:0] tbase_gray_q,
  output logic        fit_valid_q,
  output logic [31:0] fit_vel_q,
  output logic [31:0] fit_acc_q,
  output logic [39:0] fit_tref_q,
  output logic        cfg_enable_q,
  output logic [8:0]  cfg_delay_q,
  output logic [31:0] cfg_pitch_q,
  output logic [17:0] cfg_nom_period_q
);

  // Register every core input next to its pin. Configuration resets to the
  // values that the register file holds after a core reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbase_gray_q <= '0;
      fit_valid_q <= 1'b0;
      fit_vel_q <= '0;
      fit_acc_q <= '0;
      fit_tref_q <= '0;
      cfg_enable_q <= 1'b0;
      cfg_delay_q <= 9'd128;
      cfg_pitch_q <= 32'h0200_0000;
      cfg_nom_period_q <= 18'h05555;
    end else begin
      tbase_gray_q <= tbase_gray;
      fit_valid_q <= fit_valid;
      fit_vel_q <= fit_vel;
      fit_acc_q <= fit_acc;
      fit_tref_q <= fit_tref;
      cfg_enable_q <= cfg_enable;
      cfg_delay_q <= cfg_delay;
      cfg_pitch_q <= cfg_pitch;
      cfg_nom_period_q <= cfg_nom_period;
    end
  end

endmodule
