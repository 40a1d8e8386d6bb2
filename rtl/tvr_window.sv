// SRAM read registers and tap window

module tvr_window #(
  parameter int TAPS = 4
) (
  input  logic                clk,
  input  logic                window_clk,
  input  logic                rst_n,
  input  logic                flush,
  input  logic [31:0]         ram_data_low,
  input  logic [31:0]         ram_data_high,
  input  logic                token_fetch,
  input  logic                token_issue,
  input  logic                token_zero,
  input  logic [7:0]          token_mu,
  output logic [64*TAPS-1:0]  taps,
  output logic                tap_valid,
  output logic [7:0]          tap_mu,
  output logic                window_shift
);

  logic [31:0] read_low;
  logic [31:0] read_high;
  logic        fetch_read;
  logic        issue_read;
  logic        zero_read;
  logic [7:0]  mu_read;
  logic        fetch_data;
  logic        issue_data;
  logic        zero_data;
  logic [7:0]  mu_data;
  logic [63:0] window [TAPS];

  // Capture B_DOUT with nothing in front of the registers. The macro holds
  // its output between reads, so reloading every cycle is harmless.
  always_ff @(posedge clk) begin
    read_low <= ram_data_low;
    read_high <= ram_data_high;
  end

  // Carry each token alongside its SRAM access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_read <= 1'b0;
      issue_read <= 1'b0;
      zero_read <= 1'b0;
      fetch_data <= 1'b0;
      issue_data <= 1'b0;
      zero_data <= 1'b0;
      tap_valid <= 1'b0;
    end else if (flush) begin
      fetch_read <= 1'b0;
      issue_read <= 1'b0;
      zero_read <= 1'b0;
      fetch_data <= 1'b0;
      issue_data <= 1'b0;
      zero_data <= 1'b0;
      tap_valid <= 1'b0;
    end else begin
      fetch_read <= token_fetch;
      issue_read <= token_issue;
      zero_read <= token_zero;
      fetch_data <= fetch_read;
      issue_data <= issue_read;
      zero_data <= zero_read;
      tap_valid <= issue_data;
    end
  end

  always_ff @(posedge clk) begin
    mu_read <= token_mu;
    mu_data <= mu_read;
    tap_mu <= mu_data;
  end

  // Shift each fetched word into the window, newest at the top. The window
  // clock only runs for a fetch. Fills before a resume sample shift in zero.
  assign window_shift = fetch_data;

  always_ff @(posedge window_clk) begin
    for (int j = 0; j < TAPS - 1; j++) begin
      window[j] <= window[j+1];
    end
    if (zero_data) begin
      window[TAPS-1] <= '0;
    end else begin
      window[TAPS-1] <= {read_high, read_low};
    end
  end

  for (genvar j = 0; j < TAPS; j++) begin : g_tap
    assign taps[64*j +: 64] = window[j];
  end

endmodule
