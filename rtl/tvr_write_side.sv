// Partition write side

module tvr_write_side (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] adc_data,
  output logic        write_enable,
  output logic [8:0]  write_addr,
  output logic [63:0] write_data,
  output logic        block_start,
  output logic [2:0]  block_entry,
  output logic [9:0]  wgray
);

  logic [63:0] data_in;
  logic        active;
  logic [9:0]  count;
  logic [9:0]  count_next;

  // Register the quad word at the partition edge
  always_ff @(posedge clk) begin
    data_in <= adc_data;
  end

  assign count_next = count + 10'd1;

  // Count written samples, the first edge after release only arms the side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= '0;
      wgray <= '0;
    end else begin
      active <= 1'b1;
      if (active) begin
        count <= count_next;
        wgray <= count_next ^ (count_next >> 1);
      end
    end
  end

  // Drive port A straight from registers
  assign write_enable = active;
  assign write_addr = count[8:0];
  assign write_data = data_in;

  // Mark the write of the first sample of each block
  assign block_start = active && (count[5:0] == 6'd0);
  assign block_entry = count[8:6];

endmodule
