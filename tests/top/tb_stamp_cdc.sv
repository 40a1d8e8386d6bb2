// Stamp crossing testbench

`timescale 1ns / 1ps

module tb_stamp_cdc;

  logic clk_core;
  logic clk_svo = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_svo_n = 1'b1;

  logic        svo_stamp_valid = 1'b0;
  logic [63:0] svo_stamp_data = 64'd0;

  logic        rst_core_sync_n;
  logic        rst_core_region_n;
  logic        rst_core_svo_n;
  logic        rst_svo_sync_n;
  logic        rst_cdc_svo_n;
  logic        svo_reset;
  logic        stamp_valid;
  logic [63:0] stamp_data;
  logic        stamp_drop;

  int errors = 0;
  int kept_before_reset = 0;
  int lost_in_reset = 0;
  int captured_in_window = 0;
  int drops;

  initial begin
    clk_core = 1'b0;
    drops = 0;
  end

  always #4.1665 clk_core = !clk_core;

  // Run the servo clock slightly off 40 MHz so that its phase to the core clock drifts
  initial begin
    #5.3;
    forever #12.5073 clk_svo = !clk_svo;
  end

  // Build the resets as the top does
  tvr_reset_sync u_core_sync (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .rst_out_n(rst_core_sync_n)
  );

  tvr_reset_retime u_core_retime (
    .clk(clk_core),
    .rst_in_n(rst_core_sync_n),
    .test_mode(1'b0),
    .rst_raw_n(rst_core_n),
    .rst_out_n(rst_core_region_n)
  );

  tvr_reset_sync u_core_svo_sync (
    .clk(clk_svo),
    .rst_in_n(rst_core_n),
    .rst_out_n(rst_core_svo_n)
  );

  tvr_reset_sync u_svo_sync (
    .clk(clk_svo),
    .rst_in_n(rst_svo_n),
    .rst_out_n(rst_svo_sync_n)
  );

  assign rst_cdc_svo_n = rst_core_svo_n && rst_svo_sync_n;

  tvr_reset_status u_svo_status (
    .clk(clk_core),
    .rst_n(rst_core_region_n),
    .rst_source_n(rst_svo_n),
    .in_reset(svo_reset)
  );

  tvr_stamp_cdc u_cdc (
    .scan_en(1'b0),
    .clk_svo(clk_svo),
    .rst_svo_n(rst_cdc_svo_n),
    .svo_stamp_valid(svo_stamp_valid),
    .svo_stamp_data(svo_stamp_data),
    .clk_core(clk_core),
    .rst_core_n(rst_core_region_n),
    .svo_reset(svo_reset),
    .stamp_valid(stamp_valid),
    .stamp_data(stamp_data),
    .stamp_drop(stamp_drop)
  );

  function automatic void check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR at %0t: %s", $time, what);
      end
    end
  endfunction

  // Monitor the core side

  logic [63:0] captured [$];
  realtime     capture_time [$];

  // Record each capture at the edge that loaded it
  always @(negedge clk_core) begin
    if (stamp_valid) begin
      captured.push_back(stamp_data);
      capture_time.push_back($realtime - 4.1665);
    end
    if (stamp_drop) begin
      drops <= drops + 1;
    end
  end

  // Check that an edge with the servo reset status asserted clears ack and captures nothing
  logic status_before;

  always @(negedge clk_core) begin
    status_before <= svo_reset;
  end

  always @(posedge clk_core) begin
    #0.1;
    if (status_before) begin
      check(u_cdc.ack === 1'b0, "ack cleared while the servo reset status is asserted");
      check(stamp_valid === 1'b0, "no capture while the servo reset status is asserted");
    end
  end

  // Stimulus

  logic [63:0] sent [$];
  realtime     sent_time [$];
  int          sequence_number = 0;

  task automatic send_stamp();
    logic [63:0] data;
    @(posedge clk_svo);
    #1;
    data = {$urandom(), 16'($urandom()), 16'(sequence_number)};
    sequence_number++;
    svo_stamp_valid = 1'b1;
    svo_stamp_data = data;
    sent.push_back(data);
    sent_time.push_back($realtime);
    @(posedge clk_svo);
    #1;
    svo_stamp_valid = 1'b0;
    svo_stamp_data = {$urandom(), $urandom()};
  endtask

  task automatic idle(input int svo_cycles);
    repeat (svo_cycles) @(posedge clk_svo);
  endtask

  task automatic clear_record();
    captured.delete();
    capture_time.delete();
    sent.delete();
    sent_time.delete();
    drops = 0;
  endtask

  // Check that every sent stamp arrived once, in order, with its own data
  task automatic expect_all_delivered(input string what);
    idle(12);
    if (captured.size() != sent.size() || drops != 0) begin
      $display("ERROR: %s: sent %0d, captured %0d, drops %0d", what, sent.size(), captured.size(), drops);
      errors++;
    end else begin
      for (int i = 0; i < sent.size(); i++) begin
        realtime latency;
        latency = capture_time[i] - sent_time[i];
        check(captured[i] === sent[i], "stamp data");
        // One servo edge to req, then three core edges to req_seen and one to the capture
        check(latency > 24.0 + 3 * 8.333 - 0.5 && latency < 24.0 + 4 * 8.333 + 0.5, "capture latency");
      end
    end
    clear_record();
  endtask

  // Hold each reset for a length that the caller gives
  /* verilator lint_off ZERODLY */
  task automatic reset_core(input realtime length);
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
  endtask

  task automatic reset_svo(input realtime length);
    rst_svo_n = 1'b0;
    #(length);
    rst_svo_n = 1'b1;
  endtask
  /* verilator lint_on ZERODLY */

  // Stop a run that hangs
  initial begin
    #20ms;
    $display("FAIL tb_stamp_cdc: timeout");
    $finish;
  end

  initial begin
    #1;
    rst_core_n = 1'b0;
    rst_svo_n = 1'b0;
    #100;
    rst_core_n = 1'b1;
    rst_svo_n = 1'b1;
    idle(10);

    $display("normal handshakes at the dead time");
    for (int i = 0; i < 200; i++) begin
      send_stamp();
      idle(46 + $urandom_range(0, 20));
    end
    expect_all_delivered("normal handshakes");

    $display("shortest gap that never drops");
    for (int i = 0; i < 100; i++) begin
      send_stamp();
      idle(9);
    end
    expect_all_delivered("gap of 10 servo cycles");

    $display("stamps dropped at a busy holding register");
    for (int gap = 0; gap < 12; gap++) begin
      int first;
      first = sent.size();
      send_stamp();
      idle(gap);
      send_stamp();
      idle(20);
      // A second stamp is dropped while the request or the synchronized ack is still high
      check(captured.size() + drops == sent.size(), "every stamp delivered or dropped");
      check(captured.size() >= 1 && captured[first] === sent[first], "first stamp kept");
      if (gap == 0) begin
        check(drops == 1, "adjacent stamp dropped");
      end
      if (gap >= 9) begin
        check(drops == 0, "no drop after the handshake ends");
      end
      $display("  gap %0d: %0d dropped", gap, drops);
      if (captured.size() == 2) begin
        check(captured[1] === sent[1], "second stamp intact");
      end
      clear_record();
    end
    send_stamp();
    idle(1);
    send_stamp();
    idle(1);
    send_stamp();
    idle(20);
    check(drops == 2 && captured.size() == 1, "two drops counted, first stamp kept");
    clear_record();
    send_stamp();
    idle(20);
    check(captured.size() == 1 && captured[0] === sent[0], "stamp after the drops kept");
    clear_record();

    $display("core reset at each point of a handshake");
    // Sweep the assertion over the whole handshake, from the stamp to the fall of ack
    for (int step = 0; step < 360; step++) begin
      realtime reset_at;
      logic [63:0] old_stamp;
      clear_record();
      fork
        send_stamp();
        begin
          @(posedge svo_stamp_valid);
          /* verilator lint_off ZERODLY */
          #(0.5 * step);
          /* verilator lint_on ZERODLY */
          reset_at = $realtime;
          reset_core(100.0);
        end
      join
      old_stamp = sent[0];
      idle(20);
      // The stamp may arrive before the reset, but never after the release
      for (int i = 0; i < captured.size(); i++) begin
        check(capture_time[i] < reset_at, "no capture of an old stamp after a core reset");
        check(captured[i] === old_stamp, "old stamp intact if captured");
      end
      if (captured.size() == 0) begin
        lost_in_reset++;
      end else begin
        kept_before_reset++;
      end
      check(drops == 0, "no drop from a core reset");
      clear_record();
      send_stamp();
      expect_all_delivered("first stamp after a core reset");
    end

    $display("  %0d stamps captured before the reset, %0d lost", kept_before_reset, lost_in_reset);
    kept_before_reset = 0;
    lost_in_reset = 0;

    $display("servo reset at each point of a handshake");
    // Make the drop toggle 1 first, so that the reset clears a set toggle
    send_stamp();
    send_stamp();
    idle(20);
    check(drops == 1, "toggle set by one drop");
    clear_record();
    for (int step = 0; step < 360; step++) begin
      realtime asserted_at;
      clear_record();
      fork
        send_stamp();
        begin
          @(posedge svo_stamp_valid);
          /* verilator lint_off ZERODLY */
          #(0.5 * step);
          /* verilator lint_on ZERODLY */
          asserted_at = $realtime;
          reset_svo(100.0);
        end
      join
      idle(20);
      // Two core edges can pass before the status arrives, so a capture is
      // allowed in that window, and it must still carry the stamp that was sent.
      for (int i = 0; i < captured.size(); i++) begin
        check(capture_time[i] < asserted_at + 2 * 8.333 + 0.1, "no capture after the status arrives");
        check(captured[i] === sent[0], "captured stamp is the one that was sent");
        if (capture_time[i] > asserted_at) begin
          captured_in_window++;
        end
      end
      if (captured.size() == 0) begin
        lost_in_reset++;
      end else begin
        kept_before_reset++;
      end
      check(drops == 0, "no drop from a servo reset");
      clear_record();
      send_stamp();
      expect_all_delivered("first stamp after a servo reset");
      if (step % 2 == 0) begin
        send_stamp();
        send_stamp();
        idle(20);
        check(drops == 1, "toggle set again");
        clear_record();
      end
    end

    $display("  %0d stamps captured, %0d of them after the assertion, %0d lost",
             kept_before_reset, captured_in_window, lost_in_reset);

    $display("both resets together");
    fork
      reset_core(100.0);
      reset_svo(150.0);
    join
    idle(4);
    send_stamp();
    expect_all_delivered("after both resets");

    if (errors == 0) begin
      $display("PASS tb_stamp_cdc");
    end else begin
      $display("FAIL tb_stamp_cdc: %0d errors", errors);
    end
    $finish;
  end

endmodule
