// Reference model self-check

`timescale 1ps / 1ps

module tvr_model_check;
  import tvr_model_pkg::*;

  // Clock periods are exact ratios (svo 3, adc 4/3 or 2 core periods), so that the
  // stamps are periodic and the fit can be held to the true velocity.
  localparam longint CORE_PS = 8334;
  localparam longint SVO_PS = 25002;
  localparam longint ADC_PS [4] = '{11112, 11112, 16668, 11112};
  localparam longint ADC_OFFSET_PS [4] = '{1234, 3001, 517, 0};
  localparam int STRIPE_SVO_CYCLES = 62;
  localparam int BAND_PHASE [2] = '{7, 38};
  localparam real FIT_LIMIT = 1.0e-4;
  localparam real STEADY_STEP = 1.2;
  localparam int STEADY_CYCLES = 6000;
  localparam real OVERRUN_STEP = 0.7;
  localparam int OVERRUN_CYCLES = 20000;

  logic         clk_core = 0;
  logic         clk_svo = 0;
  logic         clk_adc [4] = '{0, 0, 0, 0};
  logic         rst_core_n = 0;
  logic         rst_svo_n = 0;
  logic         rst_adc_n [4] = '{0, 0, 0, 0};
  logic [7:0]   svo_band [2] = '{0, 0};
  logic         reg_req = 0;
  logic         reg_write = 0;
  logic [7:0]   reg_addr = 0;
  logic [31:0]  reg_wdata = 0;
  logic [143:0] wbus_in = 0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         irq;
  logic [143:0] wbus_out;

  int mutate;
  int passed = 0;
  int failed = 0;

  tvr_model model (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .clk_svo(clk_svo), .rst_svo_n(rst_svo_n),
    .svo_band0(svo_band[0]), .svo_band1(svo_band[1]),
    .clk_adc0(clk_adc[0]), .clk_adc1(clk_adc[1]), .clk_adc2(clk_adc[2]), .clk_adc3(clk_adc[3]),
    .rst_adc0_n(rst_adc_n[0]), .rst_adc1_n(rst_adc_n[1]), .rst_adc2_n(rst_adc_n[2]),
    .rst_adc3_n(rst_adc_n[3]),
    .adc0_data(g_samples[0].adc_data), .adc1_data(g_samples[1].adc_data),
    .adc2_data(g_samples[2].adc_data), .adc3_data(g_samples[3].adc_data),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .wbus_in(wbus_in), .scan_en(1'b0), .test_mode(1'b0), .scan_in(10'd0),
    .exp_reg_ack(reg_ack), .exp_reg_rdata(reg_rdata), .exp_irq(irq), .exp_wbus_out(wbus_out)
  );

  task automatic check(input string name, input bit ok, input string detail);
    if (ok) begin
      passed++;
      $display("PASS %s: %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endtask

  // Clocks
  initial forever begin
    clk_core = 1;
    #(CORE_PS / 2);
    clk_core = 0;
    #(CORE_PS - CORE_PS / 2);
  end

  initial forever begin
    clk_svo = 1;
    #(SVO_PS / 2);
    clk_svo = 0;
    #(SVO_PS - SVO_PS / 2);
  end

  for (genvar q = 0; q < 4; q++) begin : g_adc
    initial begin
      #(ADC_OFFSET_PS[q]);
      forever begin
        clk_adc[q] = 1;
        #(ADC_PS[q] / 2);
        clk_adc[q] = 0;
        #(ADC_PS[q] - ADC_PS[q] / 2);
      end
    end
  end

  // Input samples
  function automatic real track_period(int q, int t);
    return 250.0 + 31.0 * real'(t) + 17.0 * real'(q);
  endfunction

  function automatic int sample_value(int q, int t, longint n);
    real angle;
    angle = 2.0 * 3.14159265358979 * real'(n) / track_period(q, t) + 0.7 * real'(t + q);
    return int'($rtoi(100.0 * $sin(angle) + 1000.5)) - 1000;
  endfunction

  function automatic logic [63:0] sample_word(int q, longint n);
    logic [63:0] word;
    for (int t = 0; t < 8; t++) word[8*t +: 8] = 8'(sample_value(q, t, n));
    return word;
  endfunction

  // Drive sample n at the (n + 3)-th edge after rst_adc_n rises
  longint adc_edges [4] = '{0, 0, 0, 0};

  for (genvar q = 0; q < 4; q++) begin : g_samples
    logic [63:0] adc_data = '0;
    always @(posedge clk_adc[q]) if (rst_adc_n[q]) adc_edges[q]++;
    always @(negedge clk_adc[q]) adc_data <= sample_word(q, adc_edges[q] + 1 - 3);
  end

  // Drive both servo bands, one stripe every STRIPE_SVO_CYCLES
  longint svo_cycles = 0;

  function automatic logic [7:0] pulse(longint cycle, int phase);
    longint distance;
    distance = (cycle - longint'(phase)) % longint'(STRIPE_SVO_CYCLES);
    if (distance < 0) distance += longint'(STRIPE_SVO_CYCLES);
    if (distance == 0) return 8'd200;
    if (distance == 1 || distance == longint'(STRIPE_SVO_CYCLES) - 1) return 8'd140;
    if (distance == 2 || distance == longint'(STRIPE_SVO_CYCLES) - 2) return 8'd60;
    return 8'd20;
  endfunction

  always @(posedge clk_svo) svo_cycles++;

  always @(negedge clk_svo) begin
    svo_band[0] <= pulse(svo_cycles + 1, BAND_PHASE[0]);
    svo_band[1] <= pulse(svo_cycles + 1, BAND_PHASE[1]);
  end

  // Register port, four-phase
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                            output logic [31:0] value);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    #1000;
    reg_req = 1;
    wait (reg_ack == 1);
    value = reg_rdata;
    #1000;
    reg_req = 0;
    wait (reg_ack == 0);
    #1000;
  endtask

  task automatic reg_write_word(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, addr, data, unused);
  endtask

  function automatic real true_velocity();
    return real'(CORE_PS) / (real'(STRIPE_SVO_CYCLES) * real'(SVO_PS));
  endfunction

  function automatic real sample_period(int q);
    return real'(ADC_PS[q]) / real'(CORE_PS);
  endfunction

  // Direct Catmull-Rom interpolation, with samples before the first one taken as 0
  function automatic real catmull_rom(real x0, real x1, real x2, real x3, real mu);
    return 0.5 * (2.0 * x1 + (x2 - x0) * mu + (2.0 * x0 - 5.0 * x1 + 4.0 * x2 - x3) * mu * mu
                  + (3.0 * x1 - x0 - 3.0 * x2 + x3) * mu * mu * mu);
  endfunction

  function automatic int round_saturate(real value);
    int rounded;
    rounded = int'($floor(value + 0.5));
    if (rounded > 127) rounded = 127;
    if (rounded < -128) rounded = -128;
    return rounded;
  endfunction

  function automatic real track_interpolation(int q, int t, real position, longint first_sample);
    longint base;
    real x [4];
    base = longint'($floor(position));
    for (int j = 0; j < 4; j++)
      x[j] = (base - 1 + longint'(j) < first_sample) ? 0.0
             : real'(sample_value(q, t, base - 1 + longint'(j)));
    return catmull_rom(x[0], x[1], x[2], x[3], position - real'(base));
  endfunction

  // Word check
  real pitch_stripes;
  bit checking = 0;
  int unsigned current_segment [4];
  longint segment_start [4];
  bit segment_known [4];
  int segments_seen [4] = '{0, 0, 0, 0};
  int words_checked [4] = '{0, 0, 0, 0};
  int word_errors [4] = '{0, 0, 0, 0};
  int differences [4][3];

  task automatic check_word(int q, model_word_t word);
    longint written;
    longint block;
    real position;
    int expected;
    int actual;
    int difference;

    if (!segment_known[q] || word.segment != current_segment[q]) begin
      if (word.index != 0) word_errors[q]++;
      written = adc_edges[q] - 4;
      block = ((written / 64) - longint'(word.block)) % 16;
      if (block < 0) block += 16;
      block = (written / 64) - block;
      segment_start[q] = block * 64;
      current_segment[q] = word.segment;
      segment_known[q] = 1;
      segments_seen[q]++;
      $display("partition %0d segment %0d resumes at sample %0d", q, word.segment, segment_start[q]);
    end

    position = real'(segment_start[q])
               + real'(word.index) * pitch_stripes / (true_velocity() * sample_period(q));
    if (mutate == 1) position += 1.0;

    for (int t = 0; t < 8; t++) begin
      expected = round_saturate(track_interpolation(q, t, position, segment_start[q]));
      actual = int'($signed(word.data[8*t +: 8]));
      difference = (actual > expected) ? actual - expected : expected - actual;
      if (difference > 2) difference = 2;
      differences[q][difference]++;
      if (difference > 1) begin
        word_errors[q]++;
        if (word_errors[q] < 4)
          $display("partition %0d word %0d track %0d: model %0d, interpolation %0d at %f",
                   q, word.index, t, actual, expected, position);
      end
    end
    words_checked[q]++;
  endtask

  always @(negedge clk_core) begin
    model_word_t word;
    for (int q = 0; q < 4; q++) begin
      while (model.det_q[q].size() > 0) begin
        word = model.det_q[q].pop_front();
        if (checking) check_word(q, word);
      end
    end
  end

  task automatic check_partitions(input string phase, input int minimum_words,
                                  input int minimum_segments);
    for (int q = 0; q < 4; q++) begin
      check($sformatf("%s words of partition %0d", phase, q),
            word_errors[q] == 0 && words_checked[q] >= minimum_words
            && segments_seen[q] >= minimum_segments,
            $sformatf("%0d words in %0d segments, track differences 0/1/>1 LSB: %0d/%0d/%0d",
                      words_checked[q], segments_seen[q], differences[q][0], differences[q][1],
                      differences[q][2]));
      words_checked[q] = 0;
      word_errors[q] = 0;
      segments_seen[q] = 0;
      differences[q] = '{0, 0, 0};
    end
  endtask

  // Interpolator arithmetic against the direct formula at the quantized phase
  task automatic check_farrow();
    logic [47:0] taps;
    int expected;
    int actual;
    int difference;
    int counts [3];
    real x [4];
    counts = '{0, 0, 0};
    for (int trial = 0; trial < 3000; trial++) begin
      for (int j = 0; j < 4; j++) begin
        taps[8*j +: 8] = 8'($urandom_range(0, 255));
        if (trial < 8) taps[8*j +: 8] = (trial[0] ^ j[0]) ? 8'h7f : 8'h80;
        x[j] = real'($signed(taps[8*j +: 8]));
      end
      for (int mu = 0; mu < 256; mu++) begin
        expected = round_saturate(catmull_rom(x[0], x[1], x[2], x[3], real'(mu) / 256.0));
        if (mutate == 3) taps = {taps[23:0], taps[47:24]};
        actual = int'($signed(farrow(4, taps, 8'(mu))));
        if (mutate == 3) taps = {taps[23:0], taps[47:24]};
        difference = (actual > expected) ? actual - expected : expected - actual;
        counts[(difference > 2) ? 2 : difference]++;
      end
    end
    check("interpolator arithmetic", counts[2] == 0,
          $sformatf("768000 outputs, differences 0/1/>1 LSB: %0d/%0d/%0d", counts[0], counts[1],
                    counts[2]));
  endtask

  // Fit check
  task automatic check_fits();
    int band_stamps [2];
    int window;
    real velocity;
    real relative;
    real worst_full;
    real worst_early;
    longint latency;
    longint worst_latency;
    int full_fits;
    int early_fits;
    int bad_fits;

    worst_full = 0.0;
    worst_early = 0.0;
    worst_latency = 0;
    full_fits = 0;
    early_fits = 0;
    bad_fits = 0;
    foreach (model.fit_log[i]) begin
      window = 0;
      band_stamps = '{0, 0};
      foreach (model.stamp_log[j]) begin
        if (model.stamp_log[j].band == model.fit_log[i].band) begin
          band_stamps[model.stamp_log[j].band]++;
          if (model.stamp_log[j].stamp_time == model.fit_log[i].tref)
            window = band_stamps[model.stamp_log[j].band];
        end
      end
      if (window == 0) bad_fits++;
      velocity = real'(model.fit_log[i].vel) / (2.0 ** 36);
      if (mutate == 2) velocity *= 1.001;
      relative = (velocity - true_velocity()) / true_velocity();
      if (relative < 0) relative = -relative;
      latency = longint'(model.fit_log[i].\time ) - longint'(model.fit_log[i].tref);
      if (latency > worst_latency) worst_latency = latency;
      if (window >= 64) begin
        full_fits++;
        if (relative > worst_full) worst_full = relative;
        if (relative > FIT_LIMIT) bad_fits++;
      end else begin
        early_fits++;
        if (relative > worst_early) worst_early = relative;
      end
    end
    check("fit velocity", bad_fits == 0 && full_fits >= 20,
          $sformatf("%0d fits from full windows, worst relative error %e, limit %e",
                    full_fits, worst_full, FIT_LIMIT));
    $display("note: %0d fits from 8 to 63 stamps, worst relative error %e, not held to the limit",
             early_fits, worst_early);
    check("fit latency", worst_latency <= 99,
          $sformatf("broadcast loaded at most %0d core cycles after the stamp time", worst_latency));
  endtask

  task automatic set_pitch(input real step);
    longint pitch_word;
    pitch_word = longint'(step * true_velocity() * sample_period(0) * (2.0 ** 32));
    pitch_stripes = real'(pitch_word) / (2.0 ** 32);
    reg_write_word(8'h05, 32'(pitch_word));
    $display("pitch %0d, step %f at 90 MHz and %f at 60 MHz", pitch_word,
             pitch_stripes / (true_velocity() * sample_period(0)),
             pitch_stripes / (true_velocity() * sample_period(2)));
  endtask

  // Test sequence
  initial begin
    logic [31:0] value;

    if (!$value$plusargs("mutate=%d", mutate)) mutate = 0;
    $display("model check: core %0d ps, svo %0d ps, stripe every %0d svo cycles, mutate %0d",
             CORE_PS, SVO_PS, STRIPE_SVO_CYCLES, mutate);
    check_farrow();

    // release resets
    #300000;
    rst_core_n = 1;
    #2100;
    rst_svo_n = 1;
    for (int q = 0; q < 4; q++) begin
      #1700;
      rst_adc_n[q] = 1;
    end
    #100000;

    // configure and fill both windows
    reg_access(0, 8'h00, 0, value);
    check("ID register", value == 32'h54565231, $sformatf("reads %h", value));
    set_pitch(STEADY_STEP);
    reg_write_word(8'h0a, 32'd32768);
    reg_write_word(8'h01, 32'h0000000b);
    $display("bands enabled, waiting for 70 stamps per band");
    wait (model.stamp_log.size() >= 140);
    reg_access(0, 8'h10, 0, value);
    check("full windows", value[22:16] == 64 && value[30:24] == 64 && value[9],
          $sformatf("FIT_STAT %h", value));

    // steady run
    checking = 1;
    reg_write_word(8'h01, 32'h000000fb);
    $display("partitions enabled for %0d core cycles", STEADY_CYCLES);
    repeat (STEADY_CYCLES) @(posedge clk_core);
    check_partitions("steady", 2000, 1);
    check_fits();
    reg_access(0, 8'h17, 0, value);
    check("no drops or lane clears", value == 0, $sformatf("COUNTS %h", value));
    reg_access(0, 8'h07, 0, value);
    check("no status after steady run", value == 0, $sformatf("STATUS %h", value));

    // overrun run, restarted from the reset state so that every block uses the new pitch
    reg_write_word(8'h01, 32'h0000000b);
    reg_write_word(8'h06, 32'h0000000f);
    set_pitch(OVERRUN_STEP);
    reg_write_word(8'h01, 32'h000000fb);
    $display("partitions enabled for %0d core cycles below the minimum step", OVERRUN_CYCLES);
    repeat (OVERRUN_CYCLES) @(posedge clk_core);
    check_partitions("overrun", 5000, 2);
    reg_access(0, 8'h07, 0, value);
    check("overrun status and irq", value[3:0] == 4'hf && irq, $sformatf("STATUS %h, irq %b", value, irq));

    $display("tvr_model_check: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #2000000000;
    $display("FAIL time-out");
    $display("tvr_model_check: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
