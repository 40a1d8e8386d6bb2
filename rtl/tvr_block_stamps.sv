// Block stamp file

module tvr_block_stamps (
  input  logic        clk,
  input  logic        core_status_n,
  input  logic [39:0] tbase_gray,
  input  logic        block_start,
  input  logic [2:0]  block_entry,
  input  logic [2:0]  read_entry,
  output logic [39:0] stamp_time,
  output logic        stamp_valid
);

  logic [39:0] gray_sync;
  logic [39:0] time_decoded;
  logic [39:0] tadc;
  logic [39:0] entry_time [8];
  logic [7:0]  entry_valid;

  // Bring the core time base into clk_adc
  tvr_sync2 #(
    .WIDTH(40)
  ) u_time_sync (
    .clk(clk),
    .rst_n(core_status_n),
    .d(tbase_gray),
    .q(gray_sync)
  );

  tvr_gray_decode #(
    .WIDTH(40)
  ) u_time_decode (
    .gray(gray_sync),
    .binary(time_decoded)
  );

  always_ff @(posedge clk or negedge core_status_n) begin
    if (!core_status_n) begin
      tadc <= '0;
    end else begin
      tadc <= time_decoded;
    end
  end

  // Stamp each block as its first sample is written. The file is held clear
  // while the core reset is seen here, so a loaded entry is always valid.
  always_ff @(posedge clk or negedge core_status_n) begin
    if (!core_status_n) begin
      entry_valid <= '0;
    end else if (block_start) begin
      entry_valid[block_entry] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      entry_time[block_entry] <= tadc;
    end
  end

  // Read port for the core side, qualified there by the write count
  assign stamp_time = entry_time[read_entry];
  assign stamp_valid = entry_valid[read_entry];

endmodule
