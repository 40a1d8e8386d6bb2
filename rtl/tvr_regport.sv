// Register port handshake

module tvr_regport (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        write_strobe,
  output logic        read_strobe,
  input  logic [31:0] read_data
);

  logic req_sync;
  logic access;
  logic rdata_clk;

  tvr_sync2 #(
    .WIDTH(1)
  ) u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(reg_req),
    .q(req_sync)
  );

  // Make one access per request
  assign access = req_sync && !reg_ack;
  assign write_strobe = access && reg_write;
  assign read_strobe = access && !reg_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      if (access) begin
        reg_ack <= 1'b1;
      end else if (!req_sync) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Load read data on a read, and the reset value in reset
  tvr_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(read_strobe || !rst_n),
    .test_enable(scan_en),
    .gclk(rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_data;
    end
  end

endmodule
