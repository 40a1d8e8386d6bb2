// Four-state check of control outputs after reset
`timescale 1ns/1ps

module tvr_xcheck_tb;

  reg clk_core = 1'b0;
  reg clk_svo = 1'b0;
  reg [3:0] clk_adc = 4'b0;
  reg rst_core_n = 1'b0;
  reg rst_svo_n = 1'b0;
  reg [3:0] rst_adc_n = 4'b0;
  reg [7:0] svo_band0 = 8'd0;
  reg [7:0] svo_band1 = 8'd0;
  reg [63:0] adc_data [0:3];
  reg reg_req = 1'b0;
  reg reg_write = 1'b0;
  reg [7:0] reg_addr = 8'd0;
  reg [31:0] reg_wdata = 32'd0;
  reg [143:0] wbus_in = 144'd0;
  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
  reg [9:0] scan_in = 10'd0;

  wire reg_ack;
  wire [31:0] reg_rdata;
  wire irq;
  wire [143:0] wbus_out;
  wire [63:0] det_data [0:3];
  wire [3:0] det_valid;
  wire [9:0] scan_out;

  integer errors = 0;
  integer checks = 0;
  integer cycle = 0;
  reg checking = 1'b0;

  tvr_top dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .clk_svo(clk_svo), .rst_svo_n(rst_svo_n),
    .svo_band0(svo_band0), .svo_band1(svo_band1),
    .clk_adc0(clk_adc[0]), .clk_adc1(clk_adc[1]), .clk_adc2(clk_adc[2]), .clk_adc3(clk_adc[3]),
    .rst_adc0_n(rst_adc_n[0]), .rst_adc1_n(rst_adc_n[1]), .rst_adc2_n(rst_adc_n[2]), .rst_adc3_n(rst_adc_n[3]),
    .adc0_data(adc_data[0]), .adc1_data(adc_data[1]), .adc2_data(adc_data[2]), .adc3_data(adc_data[3]),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata), .irq(irq),
    .wbus_in(wbus_in), .wbus_out(wbus_out),
    .det0_data(det_data[0]), .det1_data(det_data[1]), .det2_data(det_data[2]), .det3_data(det_data[3]),
    .det0_valid(det_valid[0]), .det1_valid(det_valid[1]), .det2_valid(det_valid[2]), .det3_valid(det_valid[3]),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Generate the clocks
  always #4.1665 clk_core = ~clk_core;
  always #12.5 clk_svo = ~clk_svo;
  always #5.5555 clk_adc[0] = ~clk_adc[0];
  always #5.6 clk_adc[1] = ~clk_adc[1];
  always #5.5 clk_adc[2] = ~clk_adc[2];
  always #8.3333 clk_adc[3] = ~clk_adc[3];

  // Drive samples and a servo pulse train
  always @(posedge clk_adc[0]) adc_data[0] <= {$random, $random};
  always @(posedge clk_adc[1]) adc_data[1] <= {$random, $random};
  always @(posedge clk_adc[2]) adc_data[2] <= {$random, $random};
  always @(posedge clk_adc[3]) adc_data[3] <= {$random, $random};
  always @(posedge clk_svo) begin
    svo_band0 <= ((cycle % 60) < 5) ? 8'd200 - 8'd20 * (cycle % 60) : 8'd10;
    svo_band1 <= ((cycle % 57) < 5) ? 8'd210 - 8'd20 * (cycle % 57) : 8'd12;
  end

  // Check control outputs every core cycle once resets are over
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (checking) begin
      checks = checks + 1;
      if ((^{reg_ack, irq, det_valid, scan_out}) === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("X on a control output at %0t: reg_ack=%b irq=%b det_valid=%b scan_out=%b", $time, reg_ack, irq, det_valid, scan_out);
      end
    end
  end

  // Run one register access through the four-phase port
  task access(input write, input [7:0] addr, input [31:0] data);
    begin
      @(negedge clk_core);
      reg_write = write;
      reg_addr = addr;
      reg_wdata = data;
      reg_req = 1'b1;
      wait (reg_ack === 1'b1);
      @(negedge clk_core);
      reg_req = 1'b0;
      wait (reg_ack === 1'b0);
    end
  endtask

  initial begin
    adc_data[0] = 64'd0;
    adc_data[1] = 64'd0;
    adc_data[2] = 64'd0;
    adc_data[3] = 64'd0;
    $display("Holding every reset for 200 ns");
    #200;
    rst_core_n = 1'b1;
    rst_svo_n = 1'b1;
    rst_adc_n = 4'hf;
    repeat (8) @(posedge clk_core);
    $display("Checking control outputs from core cycle %0d", cycle);
    checking = 1'b1;
    access(1'b1, 8'h03, 32'h00010000);
    access(1'b1, 8'h05, 32'h02468acf);
    access(1'b1, 8'h06, 32'h000001ff);
    access(1'b1, 8'h01, 32'h000000fb);
    access(1'b0, 8'h10, 32'd0);
    repeat (6000) @(posedge clk_core);
    $display("Stopping clk_adc3 in reset");
    rst_adc_n[3] = 1'b0;
    repeat (2000) @(posedge clk_core);
    $display("xcheck: %0d checks, %0d with an unknown control output", checks, errors);
    if (errors == 0 && checks > 7000)
      $display("xcheck: 1 passed, 0 failed");
    else
      $display("xcheck: 0 passed, 1 failed");
    $finish;
  end

endmodule
