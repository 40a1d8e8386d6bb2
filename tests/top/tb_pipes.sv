// Write-bus and detector output testbench

`timescale 1ns / 1ps

module tb_pipes;

  logic clk;
  logic rst_north_n;
  logic rst_south_n;
  logic [143:0] wbus_in;
  logic [143:0] wbus_out;
  logic [3:0][63:0] part_data;
  logic [3:0]       part_valid;
  logic [3:0][63:0] det_data;
  logic [3:0]       det_valid;

  int errors;
  int cycles;
  logic started;
  logic [143:0] wbus_history [2];
  logic [3:0][63:0] data_history;
  logic [3:0]       valid_history;

  initial begin
    clk = 1'b0;
    errors = 0;
    cycles = 0;
    started = 1'b0;
  end

  always #4.1665 clk = !clk;

  tvr_wbus_pipe u_wbus_pipe (
    .clk(clk),
    .rst_north_n(rst_north_n),
    .rst_south_n(rst_south_n),
    .wbus_in(wbus_in),
    .wbus_out(wbus_out)
  );

  tvr_det_out u_det_out (
    .clk(clk),
    .rst_n(rst_south_n),
    .part_data(part_data),
    .part_valid(part_valid),
    .det_data(det_data),
    .det_valid(det_valid)
  );

  function automatic void check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR at %0t: %s", $time, what);
      end
    end
  endfunction

  // Keep the inputs of the last two edges
  always @(posedge clk) begin
    wbus_history[1] <= wbus_history[0];
    wbus_history[0] <= wbus_in;
    data_history <= part_data;
    valid_history <= part_valid;
  end

  // Drive new inputs after each edge and compare with the delayed copies
  always @(negedge clk) begin
    if (started) begin
      cycles <= cycles + 1;
      if (cycles >= 2) begin
        check(wbus_out === wbus_history[1], "write bus two edges later");
      end
      if (cycles >= 1) begin
        check(det_data === data_history && det_valid === valid_history, "detector outputs one edge later");
      end
    end
    wbus_in <= {$urandom(), $urandom(), $urandom(), $urandom(), 16'($urandom())};
    part_data <= {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    part_valid <= 4'($urandom());
  end

  initial begin
    rst_north_n = 1'b1;
    rst_south_n = 1'b1;
    #1;
    rst_north_n = 1'b0;
    rst_south_n = 1'b0;
    #2;
    check(wbus_out === '0 && det_valid === '0 && det_data === '0, "outputs cleared by the reset");
    repeat (3) @(negedge clk);
    check(wbus_out === '0 && det_valid === '0, "outputs held clear in reset");
    rst_north_n = 1'b1;
    rst_south_n = 1'b1;
    $display("two edges through the write bus, one through the detector outputs");
    started = 1'b1;
    repeat (1000) @(negedge clk);
    $display("%0d cycles compared", cycles);
    if (errors == 0) begin
      $display("PASS tb_pipes");
    end else begin
      $display("FAIL tb_pipes: %0d errors", errors);
    end
    $finish;
  end

endmodule
