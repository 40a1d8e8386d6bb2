// Servo detector and time base testbench

`timescale 1ns / 1ps

module tb_svo_detector;

  logic clk_core;
  logic clk_svo = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_svo_n = 1'b1;

  logic        band_enable = 1'b0;
  logic [7:0]  threshold = 8'd128;
  logic [15:0] dead_time = 16'd48;
  logic [23:0] stripe_preset = 24'd0;
  logic [7:0]  sample = 8'd0;

  logic [39:0] time_count;
  logic [39:0] tbase_gray;
  logic [39:0] time_svo;
  logic        stamp_valid;
  logic [63:0] stamp_data;

  int errors = 0;
  int stamps;
  int model_stamps;
  logic started;

  initial begin
    clk_core = 1'b0;
    started = 1'b0;
    stamps = 0;
    model_stamps = 0;
  end

  always #4.1665 clk_core = !clk_core;

  // Start the servo clock at an odd phase to the core clock
  initial begin
    #3.1;
    forever #12.5 clk_svo = !clk_svo;
  end

  tvr_timebase u_timebase (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .time_count(time_count),
    .tbase_gray(tbase_gray)
  );

  tvr_tbase_sync u_tbase_sync (
    .clk(clk_svo),
    .rst_n(rst_core_n),
    .tbase_gray(tbase_gray),
    .time_svo(time_svo)
  );

  tvr_svo_detector u_detector (
    .clk(clk_svo),
    .rst_n(rst_svo_n),
    .scan_en(1'b0),
    .band_enable(band_enable),
    .threshold(threshold),
    .dead_time(dead_time),
    .stripe_preset(stripe_preset),
    .time_svo(time_svo),
    .sample(sample),
    .stamp_valid(stamp_valid),
    .stamp_data(stamp_data)
  );

  function automatic void check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR at %0t ns: %s", $time, what);
      end
    end
  endfunction

  // Check the Gray copy of the time base
  always @(negedge clk_core) begin
    if (started) begin
      check(tbase_gray === (time_count ^ (time_count >> 1)), "tbase_gray is the Gray code of time");
    end
  end

  // Check that the servo copy advances by two to four core cycles a servo cycle
  logic [39:0] last_time_svo;

  always @(negedge clk_svo) begin
    if (time_svo > 40'd8 && last_time_svo > 40'd8) begin
      check(time_svo - last_time_svo >= 40'd2 && time_svo - last_time_svo <= 40'd4, "time_svo step");
      check(time_count - time_svo >= 40'd3 && time_count - time_svo <= 40'd12, "time_svo lag");
    end
    last_time_svo <= time_svo;
  end

  // Reference model of the detector

  logic [7:0]  m_x0;
  logic [7:0]  m_x1;
  logic [7:0]  m_x2;
  logic [39:0] m_t0;
  logic [39:0] m_t1;
  logic        m_sync1;
  logic        m_enable;
  logic [15:0] m_dead;
  logic [23:0] m_stripe;
  logic        m_valid;
  logic [63:0] m_stamp;
  logic [39:0] m_gray_sync1;
  logic [39:0] m_gray_sync2;

  function automatic logic [39:0] gray_to_binary(input logic [39:0] gray);
    logic [39:0] binary;
    binary[39] = gray[39];
    for (int i = 38; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // Model the time-base synchronizer from its own reset
  always @(posedge clk_svo or negedge rst_core_n) begin
    if (!rst_core_n) begin
      m_gray_sync1 <= '0;
      m_gray_sync2 <= '0;
      m_t0 <= '0;
    end else begin
      m_gray_sync1 <= tbase_gray;
      m_gray_sync2 <= m_gray_sync1;
      m_t0 <= gray_to_binary(m_gray_sync2);
    end
  end

  always @(posedge clk_svo or negedge rst_svo_n) begin
    logic peak;
    // Decide the peak from the values held before the edge
    /* verilator lint_off BLKSEQ */
    if (!rst_svo_n) begin
      m_x0 <= '0;
      m_x1 <= '0;
      m_x2 <= '0;
      m_t1 <= '0;
      m_sync1 <= 1'b0;
      m_enable <= 1'b0;
      m_dead <= '0;
      m_stripe <= '0;
      m_valid <= 1'b0;
      m_stamp <= '0;
    end else begin
      peak = m_enable && m_dead == 0 && m_x1 > threshold && m_x1 > m_x2 && m_x1 >= m_x0;
      /* verilator lint_on BLKSEQ */
      m_x0 <= sample;
      m_x1 <= m_x0;
      m_x2 <= m_x1;
      m_t1 <= m_t0;
      m_sync1 <= band_enable;
      m_enable <= m_sync1;
      m_valid <= peak;
      if (peak) begin
        m_stamp <= {m_t1, m_stripe};
        m_stripe <= m_stripe + 24'd1;
        m_dead <= ((dead_time < 48) ? 16'd48 : dead_time) - 16'd1;
        model_stamps <= model_stamps + 1;
      end else begin
        if (!m_enable) begin
          m_stripe <= stripe_preset;
        end
        if (m_dead != 0) begin
          m_dead <= m_dead - 16'd1;
        end
      end
    end
  end

  // Compare with the model between servo edges
  always @(negedge clk_svo) begin
    check(time_svo === m_t0, "time_svo against the model");
    check(stamp_valid === m_valid, "stamp_valid against the model");
    check(stamp_data === m_stamp, "stamp_data against the model");
    if (stamp_valid) begin
      stamps <= stamps + 1;
    end
  end

  // Stimulus

  logic [23:0] stripes [$];

  // Record the stripe index of every stamp
  always @(negedge clk_svo) begin
    if (stamp_valid) begin
      stripes.push_back(stamp_data[23:0]);
    end
  end

  task automatic send(input logic [7:0] value);
    @(posedge clk_svo);
    #2;
    sample = value;
  endtask

  // Send pulses on a zero baseline with peaks exactly spacing samples apart
  task automatic pulse_train(input int count, input int spacing, input logic [7:0] height);
    for (int p = 0; p < count; p++) begin
      for (int i = 0; i < spacing; i++) begin
        case (i)
          1, 5: send(height >> 2);
          2, 4: send(height >> 1);
          3: send(height);
          default: send(8'd0);
        endcase
      end
    end
  endtask

  task automatic quiet(input int length);
    repeat (length) send(8'd0);
  endtask

  // Set a detector setting only while the band is disabled
  task automatic disable_band();
    band_enable = 1'b0;
    quiet(4);
  endtask

  task automatic enable_band();
    band_enable = 1'b1;
    quiet(4);
  endtask

  task automatic expect_stamps(input int expected, input string what);
    quiet(60);
    if (stamps != expected) begin
      $display("ERROR: %s: %0d stamps, expected %0d", what, stamps, expected);
      errors++;
    end
    stamps = 0;
  endtask

  // Stop a run that hangs
  initial begin
    #5ms;
    $display("FAIL tb_svo_detector: timeout");
    $finish;
  end

  initial begin
    #1;
    rst_core_n = 1'b0;
    rst_svo_n = 1'b0;
    #100;
    rst_core_n = 1'b1;
    rst_svo_n = 1'b1;
    started = 1'b1;
    quiet(10);

    $display("no stamps while disabled");
    pulse_train(5, 60, 8'd250);
    expect_stamps(0, "disabled band");

    $display("threshold");
    enable_band();
    pulse_train(10, 60, 8'd128);
    expect_stamps(0, "peak equal to the threshold");
    pulse_train(10, 60, 8'd129);
    expect_stamps(10, "peak one above the threshold");
    disable_band();
    threshold = 8'd0;
    enable_band();
    pulse_train(5, 60, 8'd30);
    expect_stamps(5, "threshold 0");
    disable_band();
    threshold = 8'd254;
    enable_band();
    pulse_train(5, 60, 8'd255);
    expect_stamps(5, "threshold 254");
    disable_band();
    threshold = 8'd128;
    enable_band();

    $display("local maximum");
    // Flat top of two samples: the first is a peak, the second is not
    repeat (5) begin
      send(8'd150);
      send(8'd200);
      send(8'd200);
      send(8'd150);
      quiet(56);
    end
    expect_stamps(5, "flat top");
    // Rising edge held high: the first sample of the plateau is the peak
    send(8'd150);
    repeat (100) send(8'd200);
    expect_stamps(1, "held plateau");
    // Two close peaks: the dead time hides the second
    repeat (5) begin
      send(8'd150);
      send(8'd200);
      send(8'd150);
      send(8'd210);
      send(8'd150);
      quiet(55);
    end
    expect_stamps(5, "second peak inside the dead time");

    $display("dead time 48");
    pulse_train(20, 48, 8'd200);
    expect_stamps(20, "spacing 48 at dead time 48");
    pulse_train(20, 47, 8'd200);
    expect_stamps(10, "spacing 47 at dead time 48");
    disable_band();
    dead_time = 16'd10;
    enable_band();
    pulse_train(20, 47, 8'd200);
    expect_stamps(10, "dead time 10 acts as 48");
    pulse_train(20, 48, 8'd200);
    expect_stamps(20, "spacing 48 at dead time 10");

    $display("dead time 100 and 300");
    disable_band();
    dead_time = 16'd100;
    enable_band();
    pulse_train(20, 100, 8'd200);
    expect_stamps(20, "spacing 100 at dead time 100");
    pulse_train(20, 99, 8'd200);
    expect_stamps(10, "spacing 99 at dead time 100");
    disable_band();
    dead_time = 16'd300;
    enable_band();
    pulse_train(9, 150, 8'd200);
    expect_stamps(5, "spacing 150 at dead time 300");
    // Let the last dead time run out
    quiet(300);
    disable_band();
    dead_time = 16'd48;
    enable_band();

    $display("stripe preset while disabled");
    disable_band();
    stripe_preset = 24'hFF_FFFE;
    enable_band();
    stripes.delete();
    pulse_train(4, 60, 8'd200);
    check(stripes.size() == 4, "four stamps from the preset");
    for (int k = 0; k < stripes.size(); k++) begin
      check(stripes[k] === 24'(24'hFF_FFFE + k), "stripe index from the preset, wrapping");
    end
    expect_stamps(4, "preset run");
    disable_band();
    stripe_preset = 24'h00_1234;
    enable_band();
    stripes.delete();
    pulse_train(2, 60, 8'd200);
    check(stripes.size() == 2 && stripes[0] === 24'h00_1234, "new preset after a disable");
    expect_stamps(2, "second preset run");

    $display("servo reset alone");
    pulse_train(3, 60, 8'd200);
    #7;
    rst_svo_n = 1'b0;
    pulse_train(3, 60, 8'd200);
    check(stamps == 3, "no stamps in reset");
    rst_svo_n = 1'b1;
    stripes.delete();
    pulse_train(3, 60, 8'd200);
    check(stripes.size() == 3 && stripes[0] === 24'h00_1234, "stripe returns to the preset after the reset");
    expect_stamps(6, "servo reset");

    $display("core reset alone");
    #3;
    rst_core_n = 1'b0;
    #100;
    rst_core_n = 1'b1;
    pulse_train(5, 60, 8'd200);
    expect_stamps(5, "core reset");

    $display("random samples against the model");
    disable_band();
    threshold = 8'd100;
    dead_time = 16'd48;
    enable_band();
    for (int i = 0; i < 20000; i++) begin
      send(8'($urandom()));
      if (i % 5000 == 4999) begin
        band_enable = !band_enable;
      end
    end
    $display("%0d stamps from the model", model_stamps);

    if (errors == 0) begin
      $display("PASS tb_svo_detector");
    end else begin
      $display("FAIL tb_svo_detector: %0d errors", errors);
    end
    $finish;
  end

endmodule
