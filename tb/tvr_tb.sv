// Revati-TVR top-level testbench

module tvr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Register numbers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_SVO_CFG = 8'h02;
  localparam logic [7:0] REG_FIT_CFG = 8'h03;
  localparam logic [7:0] REG_RD_DELAY = 8'h04;
  localparam logic [7:0] REG_PITCH = 8'h05;
  localparam logic [7:0] REG_IRQ_EN = 8'h06;
  localparam logic [7:0] REG_STATUS = 8'h07;
  localparam logic [7:0] REG_NOM_PERIOD = 8'h08;
  localparam logic [7:0] REG_STRIPE_PRESET = 8'h0C;
  localparam logic [7:0] REG_FIT_STAT = 8'h10;
  localparam logic [7:0] REG_FIT_VEL = 8'h11;
  localparam logic [7:0] REG_FIT_ACC = 8'h12;
  localparam logic [7:0] REG_FIT_TREF_LO = 8'h13;
  localparam logic [7:0] REG_FIT_TREF_HI = 8'h14;
  localparam logic [7:0] REG_TIME_LO = 8'h15;
  localparam logic [7:0] REG_TIME_HI = 8'h16;
  localparam logic [7:0] REG_COUNTS = 8'h17;
  localparam logic [7:0] REG_PSTAT = 8'h18;

  // Reset selectors
  localparam int RESET_CORE = 0;
  localparam int RESET_SVO = 1;
  localparam int RESET_ADC = 2;

  // Check groups
  localparam int CHECK_ACK = 0;
  localparam int CHECK_RDATA = 1;
  localparam int CHECK_IRQ = 2;
  localparam int CHECK_WBUS = 3;
  localparam int CHECK_WORDS = 4;
  localparam int CHECK_FITS = 5;
  localparam int CHECK_DIRECTED = 6;
  localparam int CHECKS = 7;

  // Limits from the specification
  localparam int RESTART_LIMIT = 800;
  localparam int DET_DROP_EDGES = 5;
  localparam int FIT_DELAY_LIMIT = 100;

  // Bench limits
  localparam int ACK_LIMIT = 3000;
  localparam int STALE_CYCLES = 400;
  localparam int DELIVERY_SLACK = 200;
  localparam longint EDGE_MARGIN_PS = 30;
  localparam int unsigned TEST_PERIOD_PS = 40000;

  // Servo pulse shapes
  localparam logic [7:0] STRONG_PULSE [5] = '{8'd70, 8'd140, 8'd230, 8'd140, 8'd70};
  localparam logic [7:0] WEAK_PULSE [5] = '{8'd40, 8'd80, 8'd112, 8'd80, 8'd40};
  localparam logic [7:0] HUMP_PULSE [3] = '{8'd110, 8'd160, 8'd110};

  // Design inputs
  logic clk_core;
  logic clk_svo;
  logic clk_adc0;
  logic clk_adc1;
  logic clk_adc2;
  logic clk_adc3;
  logic rst_core_n;
  logic rst_svo_n;
  logic [3:0] rst_adc_n;
  logic [7:0] svo_band0;
  logic [7:0] svo_band1;
  logic [63:0] adc0_data;
  logic [63:0] adc1_data;
  logic [63:0] adc2_data;
  logic [63:0] adc3_data;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [143:0] wbus_in;
  logic scan_en;
  logic test_mode;
  logic [9:0] scan_in;

  // Design outputs
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic irq;
  logic [143:0] wbus_out;
  logic [63:0] det0_data;
  logic [63:0] det1_data;
  logic [63:0] det2_data;
  logic [63:0] det3_data;
  logic det0_valid;
  logic det1_valid;
  logic det2_valid;
  logic det3_valid;
  logic [9:0] scan_out;

  // Model outputs
  logic model_reg_ack;
  logic [31:0] model_reg_rdata;
  logic model_irq;
  logic [143:0] model_wbus_out;

  logic [63:0] det_data [4];
  logic [3:0] det_valid;

  assign det_data[0] = det0_data;
  assign det_data[1] = det1_data;
  assign det_data[2] = det2_data;
  assign det_data[3] = det3_data;
  assign det_valid = {det3_valid, det2_valid, det1_valid, det0_valid};

  // Clock sources
  tvr_tb_clock u_clock_core (.clk(clk_core));
  tvr_tb_clock u_clock_svo (.clk(clk_svo));
  tvr_tb_clock u_clock_adc0 (.clk(clk_adc0));
  tvr_tb_clock u_clock_adc1 (.clk(clk_adc1));
  tvr_tb_clock u_clock_adc2 (.clk(clk_adc2));
  tvr_tb_clock u_clock_adc3 (.clk(clk_adc3));

  tvr_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_svo(clk_svo),
    .rst_svo_n(rst_svo_n),
    .svo_band0(svo_band0),
    .svo_band1(svo_band1),
    .clk_adc0(clk_adc0),
    .clk_adc1(clk_adc1),
    .clk_adc2(clk_adc2),
    .clk_adc3(clk_adc3),
    .rst_adc0_n(rst_adc_n[0]),
    .rst_adc1_n(rst_adc_n[1]),
    .rst_adc2_n(rst_adc_n[2]),
    .rst_adc3_n(rst_adc_n[3]),
    .adc0_data(adc0_data),
    .adc1_data(adc1_data),
    .adc2_data(adc2_data),
    .adc3_data(adc3_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .irq(irq),
    .wbus_in(wbus_in),
    .wbus_out(wbus_out),
    .det0_data(det0_data),
    .det1_data(det1_data),
    .det2_data(det2_data),
    .det3_data(det3_data),
    .det0_valid(det0_valid),
    .det1_valid(det1_valid),
    .det2_valid(det2_valid),
    .det3_valid(det3_valid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  tvr_model model (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_svo(clk_svo),
    .rst_svo_n(rst_svo_n),
    .svo_band0(svo_band0),
    .svo_band1(svo_band1),
    .clk_adc0(clk_adc0),
    .clk_adc1(clk_adc1),
    .clk_adc2(clk_adc2),
    .clk_adc3(clk_adc3),
    .rst_adc0_n(rst_adc_n[0]),
    .rst_adc1_n(rst_adc_n[1]),
    .rst_adc2_n(rst_adc_n[2]),
    .rst_adc3_n(rst_adc_n[3]),
    .adc0_data(adc0_data),
    .adc1_data(adc1_data),
    .adc2_data(adc2_data),
    .adc3_data(adc3_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .wbus_in(wbus_in),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .exp_reg_ack(model_reg_ack),
    .exp_reg_rdata(model_reg_rdata),
    .exp_irq(model_irq),
    .exp_wbus_out(model_wbus_out)
  );

  // Run settings
  string test_name;
  int unsigned seed;
  real core_period_ns;
  int unsigned core_period_ps;
  int unsigned svo_period_ps;
  int unsigned adc_period_ps [4];
  int unsigned delay_samples;
  real step_target;
  int unsigned step_reference_ps;
  real stripe_interval;
  int unsigned fit_timeout;
  int unsigned fit_scale;
  int unsigned irq_enable;
  int unsigned fit_select;
  int unsigned part_enable;
  int nominal_offset;
  int unsigned stripe_preset;
  int unsigned nominal_period [4];
  logic [31:0] pitch_value;
  logic [31:0] ctrl_value;
  real run_limit_ns;
  longint unsigned min_words;
  int unsigned min_stamps;

  // Random source
  logic [63:0] random_state;

  // Comparison state, off until the main process has set up the bench
  bit compare_on = 1'b0;
  bit irq_compare;
  bit irq_must_be_low;
  bit overrun_phase;
  bit rdata_exact;
  bit rdata_reported;
  logic [7:0] rdata_addr;
  bit previous_ack;
  logic [31:0] previous_rdata;
  longint unsigned cycle;
  longint unsigned passed [CHECKS];
  longint unsigned failed [CHECKS];
  string check_name [CHECKS];

  // Detector words seen at the ports
  typedef struct {
    logic [63:0] data;
    longint unsigned cycle;
    realtime seen;
  } dut_word_t;

  dut_word_t dut_words [4][$];
  longint unsigned matched [4];
  longint unsigned dropped [4];
  longint unsigned last_index [4];
  bit expect_overrun [4];
  bit parked [4];
  int unsigned expected_ring [4][256];
  longint unsigned base_expected [4];
  longint unsigned base_consumed [4];
  longint unsigned base_queue [4];

  // Reset and restart tracking
  longint unsigned adc_reset_rise [4];
  bit adc_reset_held [4];
  bit restart_armed [4];
  bit restart_wanted [4];
  longint unsigned restart_rise [4];
  int restart_worst;
  int restarts_measured;
  longint unsigned adc_rises [4];
  bit hold_armed;
  realtime core_reset_time;

  // Fit and stamp log progress
  int fits_seen;
  int stamps_seen;
  int fit_delay_worst;
  int same_cycle_stamps;
  int same_cycle_fits [2];
  int stamps_per_band [2];
  int fits_per_band [2];

  // Period measurement tracking
  bit period_measured [4];

  // Servo signal generator
  real tape_speed;
  real tape_target;
  real tape_ramp;
  real tape_position;
  real next_peak [2];
  int pulse_index [2];
  bit pulse_weak [2];
  bit weak_request [2];
  real band1_shift;
  real band_offset;
  longint unsigned strong_peaks [2];
  longint unsigned weak_peaks [2];
  realtime peak_time [2];
  bit svo_noise;
  bit humps_on;
  int hump_wait [2];
  int hump_index [2];
  longint unsigned humps_sent [2];

  // Fixed peak schedule, in servo samples from one pulse start to the next
  bit scripted [2];
  int unsigned script_gaps [2][$];
  int unsigned script_count [2];

  // Reset driver
  logic [63:0] reset_queue [$];
  longint unsigned reset_tickets = 0;
  longint unsigned reset_served = 0;

  // Register port driver
  bit reg_busy;
  bit request_go;
  bit request_write;
  logic [7:0] request_addr;
  logic [31:0] request_wdata;
  logic [31:0] request_rdata;
  bit access_done;
  bit access_write;
  logic [7:0] access_addr;

  // Workload measurement, first the clk_adc count and edge time at the window's start, then their change
  longint unsigned window_rises [4];
  longint window_span_ps [4];

  // ---------------------------------------------------------------------------
  // Common functions

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return random32() % limit;
  endfunction

  function automatic void note(input string text);
    $display("%t  %s", $realtime, text);
  endfunction

  function automatic void pass(input int kind);
    passed[kind] = passed[kind] + 1;
  endfunction

  function automatic void fail(input int kind, input string text);
    failed[kind] = failed[kind] + 1;
    if (failed[kind] <= 12) begin
      $display("%t  ERROR %s: %s", $realtime, check_name[kind], text);
    end
    if (failed[kind] == 12) begin
      $display("%t  ERROR %s: further failures of this kind are counted only", $realtime, check_name[kind]);
    end
  endfunction

  function automatic void check(input int kind, input bit ok, input string text);
    if (ok) begin
      pass(kind);
    end else begin
      fail(kind, text);
    end
  endfunction

  function automatic bit near_any_edge();
    return u_clock_core.near_edge(EDGE_MARGIN_PS)
        || u_clock_svo.near_edge(EDGE_MARGIN_PS)
        || u_clock_adc0.near_edge(EDGE_MARGIN_PS)
        || u_clock_adc1.near_edge(EDGE_MARGIN_PS)
        || u_clock_adc2.near_edge(EDGE_MARGIN_PS)
        || u_clock_adc3.near_edge(EDGE_MARGIN_PS);
  endfunction

  function automatic longint unsigned adc_clock_rises(input int q);
    case (q)
      0: return u_clock_adc0.rises;
      1: return u_clock_adc1.rises;
      2: return u_clock_adc2.rises;
      default: return u_clock_adc3.rises;
    endcase
  endfunction

  function automatic longint adc_last_rise(input int q);
    case (q)
      0: return u_clock_adc0.last_rise_ps;
      1: return u_clock_adc1.last_rise_ps;
      2: return u_clock_adc2.last_rise_ps;
      default: return u_clock_adc3.last_rise_ps;
    endcase
  endfunction

  function automatic void adc_clock_start(input int q, input int unsigned delay_ps);
    case (q)
      0: u_clock_adc0.start(delay_ps);
      1: u_clock_adc1.start(delay_ps);
      2: u_clock_adc2.start(delay_ps);
      default: u_clock_adc3.start(delay_ps);
    endcase
  endfunction

  function automatic void adc_clock_stop(input int q);
    case (q)
      0: u_clock_adc0.stop();
      1: u_clock_adc1.stop();
      2: u_clock_adc2.stop();
      default: u_clock_adc3.stop();
    endcase
  endfunction

  function automatic void adc_clock_period(input int q, input int unsigned period_ps);
    case (q)
      0: u_clock_adc0.set_period(period_ps);
      1: u_clock_adc1.set_period(period_ps);
      2: u_clock_adc2.set_period(period_ps);
      default: u_clock_adc3.set_period(period_ps);
    endcase
  endfunction

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_us(input real microseconds);
    #(microseconds * 1000.0);
  endtask

  // Move off any rising edge, so that the design and the model see an asynchronous change alike
  task automatic wait_quiet();
    while (near_any_edge()) begin
      #0.011;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus: samples, write bus and servo bands

  always @(negedge clk_adc0) adc0_data <= random64();
  always @(negedge clk_adc1) adc1_data <= random64();
  always @(negedge clk_adc2) adc2_data <= random64();
  always @(negedge clk_adc3) adc3_data <= random64();

  always @(posedge clk_adc0) if (rst_adc_n[0] === 1'b1) adc_rises[0] <= adc_rises[0] + 1;
  always @(posedge clk_adc1) if (rst_adc_n[1] === 1'b1) adc_rises[1] <= adc_rises[1] + 1;
  always @(posedge clk_adc2) if (rst_adc_n[2] === 1'b1) adc_rises[2] <= adc_rises[2] + 1;
  always @(posedge clk_adc3) if (rst_adc_n[3] === 1'b1) adc_rises[3] <= adc_rises[3] + 1;

  always @(negedge clk_core) wbus_in <= {16'(random32()), random64(), random64()};

  function automatic logic [7:0] band_sample(input int band);
    logic [7:0] value;
    if (svo_noise) begin
      return 8'(random32());
    end
    if (scripted[band]) begin
      script_count[band] = script_count[band] + 1;
      if (script_gaps[band].size() != 0 && script_count[band] >= script_gaps[band][0]) begin
        void'(script_gaps[band].pop_front());
        script_count[band] = 0;
        pulse_index[band] = 0;
        pulse_weak[band] = 1'b0;
        hump_wait[band] = -1;
        hump_index[band] = -1;
      end
    end else if (pulse_index[band] < 0 && tape_speed > 0.0 && tape_position + 2.0 * tape_speed >= next_peak[band]) begin
      pulse_index[band] = 0;
      pulse_weak[band] = weak_request[band];
      weak_request[band] = 1'b0;
      next_peak[band] = next_peak[band] + 1.0;
      hump_wait[band] = -1;
      hump_index[band] = -1;

      // Drift band 1 by a few percent of a stripe at a time, so the lane never loses count
      if (band == 1 && band1_shift > 0.0) begin
        next_peak[1] = next_peak[1] + (band1_shift > 0.04 ? 0.04 : band1_shift);
        band1_shift = band1_shift > 0.04 ? band1_shift - 0.04 : 0.0;
      end
    end

    // Start a pending hump once its wait is over
    if (pulse_index[band] < 0 && hump_wait[band] >= 0) begin
      if (hump_wait[band] == 0) begin
        hump_index[band] = 0;
        humps_sent[band] = humps_sent[band] + 1;
      end
      hump_wait[band] = hump_wait[band] - 1;
    end

    if (pulse_index[band] >= 0) begin
      value = pulse_weak[band] ? WEAK_PULSE[pulse_index[band]] : STRONG_PULSE[pulse_index[band]];
      if (pulse_index[band] == 2) begin
        if (pulse_weak[band]) begin
          weak_peaks[band] = weak_peaks[band] + 1;
        end else begin
          strong_peaks[band] = strong_peaks[band] + 1;
          peak_time[band] = $realtime;
        end
      end

      // Follow a quarter of the strong pulses by a hump above the threshold, 4 to 33 samples
      // after the peak. The dead time must suppress it.
      if (pulse_index[band] == 4 && humps_on && !pulse_weak[band] && !scripted[band] && random_below(4) == 0) begin
        hump_wait[band] = int'(random_below(30));
      end
      pulse_index[band] = pulse_index[band] == 4 ? -1 : pulse_index[band] + 1;
    end else if (hump_index[band] >= 0) begin
      value = HUMP_PULSE[hump_index[band]];
      hump_index[band] = hump_index[band] == 2 ? -1 : hump_index[band] + 1;
    end else begin
      value = 8'(random_below(48));
    end
    return value;
  endfunction

  // Advance the tape by one servo sample and drive both bands
  always @(negedge clk_svo) begin
    if (tape_speed < tape_target) begin
      tape_speed = tape_speed + tape_ramp > tape_target ? tape_target : tape_speed + tape_ramp;
    end else if (tape_speed > tape_target) begin
      tape_speed = tape_speed - tape_ramp < tape_target ? tape_target : tape_speed - tape_ramp;
    end
    tape_position = tape_position + tape_speed;
    svo_band0 <= band_sample(0);
    svo_band1 <= band_sample(1);
  end

  // Set the stripe phase of band 1 against band 0, in stripes
  function automatic void set_band_offset(input real offset);
    next_peak[1] = next_peak[0] + offset;
    while (next_peak[1] <= tape_position + 3.0 * tape_speed) begin
      next_peak[1] = next_peak[1] + 1.0;
    end
  endfunction

  function automatic void set_tape(input real interval, input real ramp_samples);
    stripe_interval = interval;
    tape_target = interval > 0.0 ? 1.0 / interval : 0.0;
    if (ramp_samples <= 0.0) begin
      tape_speed = tape_target;
      tape_ramp = 0.0;
    end else begin
      tape_ramp = (tape_target > tape_speed ? tape_target - tape_speed : tape_speed - tape_target) / ramp_samples;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Resets

  // Queue a reset change for the reset process and wait until it is applied
  task automatic drive_reset(input int which, input logic level);
    longint unsigned ticket;
    ticket = reset_tickets;
    reset_tickets = reset_tickets + 1;
    reset_queue.push_back({which, 31'd0, level});
    wait (reset_served > ticket);
  endtask

  // Apply queued reset changes one at a time, each away from every clock edge
  initial begin : reset_port
    int which;
    int q;
    logic level;
    forever begin
      wait (reset_queue.size() != 0);
      which = int'(reset_queue[0][63:32]);
      level = reset_queue[0][0];
      void'(reset_queue.pop_front());
      wait_quiet();
      if (which == RESET_CORE) begin
        rst_core_n = level;
        if (level == 1'b0) begin
          rdata_exact = 1'b0;
          core_reset_time = $realtime;
        end
      end else if (which == RESET_SVO) begin
        rst_svo_n = level;
      end else begin
        q = which - RESET_ADC;
        rst_adc_n[q] = level;
        if (level == 1'b0) begin
          adc_reset_held[q] = 1'b1;
          adc_reset_rise[q] = u_clock_core.rises;
        end else begin
          adc_reset_held[q] = 1'b0;
          adc_rises[q] = 0;
          restart_rise[q] = u_clock_core.rises;
          restart_armed[q] = restart_wanted[q];
          restart_wanted[q] = 1'b0;
        end
      end
      reset_served = reset_served + 1;
    end
  end

  // Assert one reset, hold it, and start a read so that its access falls just after the release
  task automatic pulse_reset(input int which, input real length_ns, input bit with_access, input logic [7:0] addr);
    drive_reset(which, 1'b0);
    if (with_access) begin
      #(length_ns - 2.5 * core_period_ns);
      access_done = 1'b0;
      fork
        begin
          logic [31:0] data;
          reg_read(addr, data);
          access_done = 1'b1;
        end
      join_none
      #(2.5 * core_period_ns);
    end else begin
      #(length_ns);
    end
    drive_reset(which, 1'b1);
    if (with_access) begin
      wait (access_done);
    end
  endtask

  function automatic int unsigned minimum_reset_ps(input int which);
    if (which >= RESET_ADC) begin
      return 4 * adc_period_ps[which - RESET_ADC];
    end
    return 4 * svo_period_ps;
  endfunction

  // ---------------------------------------------------------------------------
  // Register port driver

  // Hand one access to the port process and wait for it. The four-phase handshake lives in a
  // single process because Verilator inlines every call of a task that waits.
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    while (reg_busy) begin
      @(negedge clk_core);
    end
    reg_busy = 1'b1;
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    request_go = 1'b1;
    wait (request_go == 1'b0);
    rdata = request_rdata;
    reg_busy = 1'b0;
  endtask

  initial begin : register_port
    int waited;
    request_go = 1'b0;
    forever begin
      wait (request_go == 1'b1);
      @(negedge clk_core);
      access_write = request_write;
      access_addr = request_addr;
      reg_write = request_write;
      reg_addr = request_addr;
      reg_wdata = request_wdata;
      reg_req = 1'b1;
      waited = 0;
      while (reg_ack !== 1'b1) begin
        @(negedge clk_core);
        waited = waited + 1;
        if (waited > ACK_LIMIT) begin
          fail(CHECK_DIRECTED, $sformatf("no reg_ack for register 0x%02h after %0d core cycles", request_addr, waited));
          finish_run();
        end
      end
      request_rdata = reg_rdata;
      reg_req = 1'b0;
      reg_write = 1'(random32());
      reg_addr = 8'(random32());
      reg_wdata = random32();
      waited = 0;
      while (reg_ack !== 1'b0) begin
        @(negedge clk_core);
        waited = waited + 1;
        if (waited > ACK_LIMIT) begin
          fail(CHECK_DIRECTED, $sformatf("reg_ack stuck high after register 0x%02h", request_addr));
          finish_run();
        end
      end
      request_go = 1'b0;
    end
  end

  task automatic reg_write_word(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'd0, data);
  endtask

  // ---------------------------------------------------------------------------
  // Configuration

  function automatic void derive_settings();
    for (int q = 0; q < 4; q++) begin
      nominal_period[q] = int'($floor(16384.0 * real'(adc_period_ps[q]) / real'(core_period_ps) + 0.5)) + nominal_offset;
    end
    pitch_value = pitch_for_step(step_target);
    ctrl_value = {24'd0, 4'(part_enable), 2'(fit_select), 2'b11};
  endfunction

  // Pitch in stripes (2^-32) that gives the wanted step on a quad of the reference period
  function automatic logic [31:0] pitch_for_step(input real step);
    real stripes;
    stripes = step * real'(step_reference_ps) / (stripe_interval * real'(svo_period_ps));
    return 32'($floor(stripes * 4294967296.0 + 0.5));
  endfunction

  // Hold the bands and the read sides off first, since the detector settings may change only while a
  // band is off and a nominal period is taken only in the read side's reset state
  task automatic configure();
    logic [7:0] numbers [11];
    logic [31:0] values [11];
    numbers = '{REG_CTRL, REG_SVO_CFG, REG_STRIPE_PRESET, REG_FIT_CFG, REG_RD_DELAY, REG_PITCH, REG_NOM_PERIOD,
                REG_NOM_PERIOD + 8'd1, REG_NOM_PERIOD + 8'd2, REG_NOM_PERIOD + 8'd3, REG_IRQ_EN};
    values = '{{24'd0, 4'd0, 2'(fit_select), 2'b00}, 32'h0030_8080, stripe_preset,
               {fit_timeout[23:0], 4'd0, fit_scale[3:0]}, delay_samples, pitch_value, nominal_period[0],
               nominal_period[1], nominal_period[2], nominal_period[3], irq_enable};
    for (int i = 0; i < 11; i++) begin
      reg_write_word(numbers[i], values[i]);
    end
    write_ctrl();
  endtask

  task automatic write_ctrl();
    ctrl_value = {24'd0, 4'(part_enable), 2'(fit_select), 2'b11};
    reg_write_word(REG_CTRL, ctrl_value);
  endtask

  // Start every clock at a random phase with all resets held, then release them
  task automatic power_on();
    u_clock_core.set_period(core_period_ps);
    u_clock_svo.set_period(svo_period_ps);
    for (int q = 0; q < 4; q++) begin
      adc_clock_period(q, adc_period_ps[q]);
    end
    rst_core_n = 1'b0;
    rst_svo_n = 1'b0;
    rst_adc_n = 4'b0000;
    for (int q = 0; q < 4; q++) begin
      adc_reset_held[q] = 1'b1;
      adc_reset_rise[q] = 0;
    end
    u_clock_core.start(1 + random_below(core_period_ps));
    u_clock_svo.start(1 + random_below(svo_period_ps));
    for (int q = 0; q < 4; q++) begin
      adc_clock_start(q, 1 + random_below(adc_period_ps[q]));
    end
    #150;

    // Skip the fits and stamps that the model logged from its random state before the resets acted
    fits_seen = model.fit_log.size();
    stamps_seen = model.stamp_log.size();
    compare_on = 1'b1;
    delivery_start();
    #(100 + random_below(40));
    drive_reset(RESET_CORE, 1'b1);
    #(random_below(30));
    drive_reset(RESET_SVO, 1'b1);
    for (int q = 0; q < 4; q++) begin
      drive_reset(RESET_ADC + q, 1'b1);
    end
    wait_core(4);
  endtask

  // Wait until every enabled partition is in its run state
  task automatic wait_running(input real limit_us);
    realtime start;
    bit done;
    start = $realtime;
    done = 1'b0;
    while (!done) begin
      @(negedge clk_core);
      done = 1'b1;
      for (int q = 0; q < 4; q++) begin
        if (part_enable[q] && model.state[q] != 2'd2) begin
          done = 1'b0;
        end
      end
      if (!done && $realtime - start > limit_us * 1000.0) begin
        fail(CHECK_DIRECTED, $sformatf("partitions not all running after %0.1f us (model states %0d %0d %0d %0d)",
                                       limit_us, model.state[0], model.state[1], model.state[2], model.state[3]));
        return;
      end
    end
    read_registers();
  endtask

  task automatic wait_fit_valid(input logic level, input real limit_us);
    realtime start;
    start = $realtime;
    while (model.fit_valid !== level) begin
      @(negedge clk_core);
      if ($realtime - start > limit_us * 1000.0) begin
        fail(CHECK_DIRECTED, $sformatf("model fit_valid not %0b after %0.1f us", level, limit_us));
        return;
      end
    end
  endtask

  task automatic wait_strong_peaks(input int band, input int count);
    longint unsigned target;
    target = strong_peaks[band] + longint'(count);
    while (strong_peaks[band] < target) begin
      @(negedge clk_core);
    end
  endtask

  // Wait for a sample phase within the 64-sample block of quad q
  task automatic wait_block_phase(input int q, input int phase);
    do begin
      @(negedge clk_core);
    end while (((adc_rises[q] + 62) % 64) != longint'(phase));
  endtask

  // ---------------------------------------------------------------------------
  // Comparison against the model, once a core cycle

  always @(negedge clk_core) begin
    cycle = cycle + 1;
    if (compare_on) begin
      compare_ports();
      collect_words();
      for (int q = 0; q < 4; q++) begin
        compare_words(q);
        expected_ring[q][cycle % 256] = model.words_expected[q];
      end
      watch_resets();
      check_logs();
    end
  end

  function automatic void compare_ports();
    if (reg_ack === model_reg_ack) begin
      pass(CHECK_ACK);
    end else begin
      fail(CHECK_ACK, $sformatf("reg_ack mismatch: expected %b, actual %b", model_reg_ack, reg_ack));
    end

    // Follow the exactness of the last read access
    // Overrun bits cannot be exact while the model's own overrun rule is off
    if (reg_ack === 1'b1 && !previous_ack && !access_write) begin
      rdata_exact = model.reg_exact(access_addr) && !(overrun_phase && access_addr == REG_STATUS);
      rdata_addr = access_addr;
      rdata_reported = 1'b0;
    end
    if (rdata_exact) begin
      if (reg_rdata === model_reg_rdata) begin
        pass(CHECK_RDATA);
      end else if (rdata_reported) begin
        failed[CHECK_RDATA] = failed[CHECK_RDATA] + 1;
      end else begin
        rdata_reported = 1'b1;
        fail(CHECK_RDATA, $sformatf("reg_rdata mismatch after a read of 0x%02h: expected %h, actual %h",
                                    rdata_addr, model_reg_rdata, reg_rdata));
      end
    end
    if (reg_ack === 1'b1 && previous_ack) begin
      check(CHECK_DIRECTED, reg_rdata === previous_rdata, $sformatf("reg_rdata changed from %h to %h while reg_ack was high", previous_rdata, reg_rdata));
    end
    previous_ack = reg_ack === 1'b1;
    previous_rdata = reg_rdata;

    if (irq_compare) begin
      if (irq === model_irq) begin
        pass(CHECK_IRQ);
      end else begin
        fail(CHECK_IRQ, $sformatf("irq mismatch: expected %b, actual %b", model_irq, irq));
      end
    end
    if (irq_must_be_low) begin
      check(CHECK_DIRECTED, irq === 1'b0, "irq raised while no interrupt may occur");
    end

    if (wbus_out === model_wbus_out) begin
      pass(CHECK_WBUS);
    end else begin
      fail(CHECK_WBUS, $sformatf("wbus_out mismatch: expected %h, actual %h", model_wbus_out, wbus_out));
    end

    // Hold every port transfer while the core is in reset
    if (rst_core_n === 1'b0 && $realtime > core_reset_time) begin
      check(CHECK_DIRECTED, reg_ack === 1'b0 && det_valid === 4'b0000 && irq === 1'b0 && wbus_out === 144'd0,
            $sformatf("outputs active during core reset (reg_ack %b, det_valid %b, irq %b)", reg_ack, det_valid, irq));
    end
  endfunction

  function automatic void collect_words();
    dut_word_t word;
    for (int q = 0; q < 4; q++) begin
      if (det_valid[q] === 1'b1) begin
        word.data = det_data[q];
        word.cycle = cycle;
        word.seen = $realtime;
        dut_words[q].push_back(word);
      end else if (det_valid[q] !== 1'b0) begin
        fail(CHECK_WORDS, $sformatf("det%0d_valid is %b", q, det_valid[q]));
      end
    end
  endfunction

  // Match the words of partition q in order, allowing the model to have left a segment that the design cut short
  function automatic void compare_words(input int q);
    while (!parked[q] && dut_words[q].size() != 0) begin
      if (model.det_q[q].size() == 0) begin
        if (cycle - dut_words[q][0].cycle > STALE_CYCLES) begin
          fail(CHECK_WORDS, $sformatf("det%0d sent %h at %t, and the model expects no word", q, dut_words[q][0].data, dut_words[q][0].seen));
          void'(dut_words[q].pop_front());
          continue;
        end
        break;
      end
      if (dut_words[q][0].data === model.det_q[q][0].data) begin
        pass(CHECK_WORDS);
        matched[q] = matched[q] + 1;
        last_index[q] = model.det_q[q][0].index;
        void'(dut_words[q].pop_front());
        void'(model.det_q[q].pop_front());
      end else if (model.segment[q] > model.det_q[q][0].segment) begin
        dropped[q] = dropped[q] + 1;
        void'(model.det_q[q].pop_front());
      end else if (expect_overrun[q]) begin
        parked[q] = 1'b1;
        note($sformatf("det%0d left the model's sequence after word %0d, held until the resync", q, last_index[q]));
      end else begin
        fail(CHECK_WORDS, $sformatf("det%0d mismatch at %t: expected %h (segment %0d, block %0d, index %0d), actual %h",
                                    q, dut_words[q][0].seen, model.det_q[q][0].data, model.det_q[q][0].segment,
                                    model.det_q[q][0].block, model.det_q[q][0].index, dut_words[q][0].data));
        void'(dut_words[q].pop_front());
        void'(model.det_q[q].pop_front());
      end
    end
  endfunction

  function automatic void watch_resets();
    longint unsigned edges;
    for (int q = 0; q < 4; q++) begin
      // Drop det_valid within 4 core edges in the partition and one in the output register
      if (adc_reset_held[q]) begin
        edges = u_clock_core.rises - adc_reset_rise[q];
        if (edges >= DET_DROP_EDGES) begin
          check(CHECK_DIRECTED, det_valid[q] === 1'b0, $sformatf("det%0d_valid high %0d core edges after rst_adc%0d_n", q, edges, q));
        end
      end

      // Time the return of det_valid after a release
      if (restart_armed[q]) begin
        edges = u_clock_core.rises - restart_rise[q];
        if (det_valid[q] === 1'b1) begin
          restart_armed[q] = 1'b0;
          restarts_measured = restarts_measured + 1;
          restart_worst = int'(edges) > restart_worst ? int'(edges) : restart_worst;
          check(CHECK_DIRECTED, edges <= RESTART_LIMIT, $sformatf("det%0d_valid back %0d core cycles after rst_adc%0d_n release", q, edges, q));
          note($sformatf("det%0d_valid back %0d core cycles after the release", q, edges));
        end else if (edges > RESTART_LIMIT) begin
          restart_armed[q] = 1'b0;
          fail(CHECK_DIRECTED, $sformatf("det%0d_valid not back %0d core cycles after rst_adc%0d_n release", q, RESTART_LIMIT, q));
        end
      end
    end

    if (hold_armed) begin
      check(CHECK_DIRECTED, det_valid === 4'b0000, $sformatf("det_valid %b while no valid fit applies", det_valid));
    end
  endfunction

  // Check every broadcast against the stamp it came from. The bound counts the partition's pin
  // register, one edge after the broadcast load.
  function automatic void check_logs();
    longint delay;
    int found;
    int band;
    while (stamps_seen < model.stamp_log.size()) begin
      stamps_per_band[model.stamp_log[stamps_seen].band] = stamps_per_band[model.stamp_log[stamps_seen].band] + 1;
      if (stamps_seen > 0 && model.stamp_log[stamps_seen].\time == model.stamp_log[stamps_seen - 1].\time
          && model.stamp_log[stamps_seen].band != model.stamp_log[stamps_seen - 1].band) begin
        same_cycle_stamps = same_cycle_stamps + 1;
      end
      stamps_seen = stamps_seen + 1;
    end
    while (fits_seen < model.fit_log.size()) begin
      band = int'(model.fit_log[fits_seen].band);
      delay = longint'(model.fit_log[fits_seen].\time ) - longint'(model.fit_log[fits_seen].tref) + 1;
      fits_per_band[band] = fits_per_band[band] + 1;
      fit_delay_worst = int'(delay) > fit_delay_worst ? int'(delay) : fit_delay_worst;
      check(CHECK_FITS, delay >= 0 && delay <= FIT_DELAY_LIMIT,
            $sformatf("fit %0d of band %0d reaches the partitions %0d core cycles after its stamp time %0d",
                      model.fit_log[fits_seen].seq, band, delay, model.fit_log[fits_seen].tref));
      found = -1;
      for (int i = model.stamp_log.size() - 1; i >= 0 && found < 0; i--) begin
        if (int'(model.stamp_log[i].band) == band && model.stamp_log[i].stamp_time == model.fit_log[fits_seen].tref) begin
          found = i;
        end
      end
      check(CHECK_FITS, found >= 0, $sformatf("fit of band %0d has reference time %0d, which no stamp carries", band,
                                              model.fit_log[fits_seen].tref));
      if (found >= 0 && ((found > 0 && model.stamp_log[found - 1].\time == model.stamp_log[found].\time )
          || (found + 1 < model.stamp_log.size() && model.stamp_log[found + 1].\time == model.stamp_log[found].\time ))) begin
        same_cycle_fits[band] = same_cycle_fits[band] + 1;
      end
      fits_seen = fits_seen + 1;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Delivery of every expected word

  function automatic void delivery_start();
    for (int q = 0; q < 4; q++) begin
      base_expected[q] = model.words_expected[q];
      base_consumed[q] = matched[q] + dropped[q];
      base_queue[q] = model.det_q[q].size();
    end
  endfunction

  // Every word that the model pushed before the slack must have left its queue by now
  function automatic void delivery_check(input string label, input bit allow_drops);
    longint expected;
    longint consumed;
    for (int q = 0; q < 4; q++) begin
      if (part_enable[q]) begin
        if (allow_drops) begin
          while (model.det_q[q].size() != 0 && model.det_q[q][0].segment < model.segment[q]) begin
            void'(model.det_q[q].pop_front());
            dropped[q] = dropped[q] + 1;
          end
        end
        expected = longint'(expected_ring[q][(cycle - DELIVERY_SLACK) % 256]) - longint'(base_expected[q]) + longint'(base_queue[q]);
        consumed = longint'(matched[q] + dropped[q]) - longint'(base_consumed[q]);
        check(CHECK_DIRECTED, consumed >= expected,
              $sformatf("%s: partition %0d delivered %0d of the %0d words that the model expected %0d cycles ago",
                        label, q, consumed, expected, DELIVERY_SLACK));
        check(CHECK_DIRECTED, dut_words[q].size() == 0 || parked[q],
              $sformatf("%s: partition %0d holds %0d words that the model never expected", label, q, dut_words[q].size()));
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Directed register checks

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    check(CHECK_DIRECTED, (data & mask) === (value & mask), $sformatf("%s: register 0x%02h reads %h, expected %h under mask %h", what, addr, data, value, mask));
  endtask

  task automatic check_reset_values();
    logic [7:0] numbers [17];
    logic [31:0] values [17];
    numbers = '{REG_ID, REG_CTRL, REG_SVO_CFG, REG_FIT_CFG, REG_RD_DELAY, REG_PITCH, REG_IRQ_EN, REG_STATUS,
                REG_NOM_PERIOD, REG_NOM_PERIOD + 8'd1, REG_NOM_PERIOD + 8'd2, REG_NOM_PERIOD + 8'd3,
                REG_STRIPE_PRESET, REG_FIT_STAT, REG_FIT_VEL, REG_FIT_ACC, REG_COUNTS};
    values = '{32'h5456_5231, 32'h0000_0008, 32'h0030_8080, 32'h0100_0000, 32'h0000_0080, 32'h0200_0000, 32'd0, 32'd0,
               32'h0000_5555, 32'h0000_5555, 32'h0000_5555, 32'h0000_5555, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
    note("reading the register reset values");
    for (int i = 0; i < 17; i++) begin
      expect_read(numbers[i], 32'hFFFF_FFFF, values[i], "reset value");
    end
    for (int q = 0; q < 4; q++) begin
      expect_read(REG_PSTAT + 8'(q), 32'h00FC_0000, 32'h0000_0000, "PSTAT state and resume block in reset");
    end
  endtask

  // Write each value and read back what the register keeps of it
  task automatic check_register_fields();
    logic [7:0] numbers [20];
    logic [31:0] written [20];
    logic [31:0] kept [20];
    logic [31:0] data;
    numbers = '{8'h0D, 8'h1C, 8'hFF, REG_ID, REG_RD_DELAY, REG_RD_DELAY, REG_RD_DELAY, REG_PITCH, REG_IRQ_EN, REG_IRQ_EN,
                REG_FIT_CFG, REG_SVO_CFG, REG_STRIPE_PRESET, REG_NOM_PERIOD, REG_NOM_PERIOD + 8'd1, REG_NOM_PERIOD + 8'd2,
                REG_NOM_PERIOD + 8'd3, REG_CTRL, REG_CTRL, REG_STATUS};
    written = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h1234_5678, 32'd0, 32'd16, 32'h0000_01FF, 32'hFFFF_FEC8, 32'h9ABC_DEF1,
                32'hFFFF_FFFF, 32'd0, 32'hFFFF_FFFF, 32'h1234_5678, 32'hFFFF_FFFF, 32'hFFFF_0003, 32'hFFFF_1004,
                32'hFFFF_2005, 32'hFFFF_3006, 32'hFFFF_FF04, 32'h0000_0008, 32'hFFFF_FFFF};
    kept = '{32'd0, 32'd0, 32'd0, 32'h5456_5231, 32'd128, 32'd256, 32'd200, 32'h9ABC_DEF1,
             32'h0000_01FF, 32'd0, 32'hFFFF_FF0F, 32'h1234_5678, 32'h00FF_FFFF, 32'h0003_0003, 32'h0003_1004,
             32'h0003_2005, 32'h0003_3006, 32'h0000_0004, 32'h0000_0008, 32'd0};
    note("checking register fields and unlisted numbers");
    for (int i = 0; i < 20; i++) begin
      reg_write_word(numbers[i], written[i]);
      expect_read(numbers[i], 32'hFFFF_FFFF, kept[i], "register field");
    end

    // Copy the high time bits on a TIME_LO read only
    reg_read(REG_TIME_LO, data);
    expect_read(REG_TIME_HI, 32'hFFFF_FF00, 32'd0, "TIME_HI upper bits");
  endtask

  // Read every register whose value the model predicts at the access edge
  task automatic read_registers();
    logic [7:0] numbers [21];
    logic [31:0] data;
    numbers = '{REG_STATUS, REG_COUNTS, REG_FIT_STAT, REG_FIT_VEL, REG_FIT_ACC, REG_FIT_TREF_LO, REG_FIT_TREF_HI,
                REG_TIME_LO, REG_TIME_HI, REG_ID, REG_CTRL, REG_SVO_CFG, REG_FIT_CFG, REG_RD_DELAY, REG_PITCH, REG_IRQ_EN,
                REG_NOM_PERIOD, REG_NOM_PERIOD + 8'd1, REG_NOM_PERIOD + 8'd2, REG_NOM_PERIOD + 8'd3, REG_STRIPE_PRESET};
    for (int i = 0; i < 21; i++) begin
      reg_read(numbers[i], data);
    end
  endtask

  // Shift both bands by half a stripe at every third peak of band 0. The gap of one and a half
  // intervals fits no count of missed stripes, so each shift clears both lanes once.
  task automatic make_lane_clears(input int shifts);
    logic [31:0] counts_before;
    logic [31:0] counts_after;
    note($sformatf("shifting both bands by half a stripe %0d times", shifts));
    reg_read(REG_COUNTS, counts_before);
    for (int k = 0; k < shifts; k++) begin
      wait_strong_peaks(0, 3);
      next_peak[0] = next_peak[0] + 0.5;
      next_peak[1] = next_peak[1] + 0.5;
    end
    wait_strong_peaks(0, 3);
    wait_core(150);
    reg_read(REG_COUNTS, counts_after);
    for (int band = 0; band < 2; band++) begin
      check(CHECK_DIRECTED, counts_after[16 + 8 * band +: 8] - counts_before[16 + 8 * band +: 8] == 8'(shifts),
            $sformatf("band %0d lane clear count moved from %0d to %0d over %0d shifts", band,
                      counts_before[16 + 8 * band +: 8], counts_after[16 + 8 * band +: 8], shifts));
    end
    read_registers();
  endtask

  // Play a fixed schedule of 13 peaks on band 1 at time scale 3, after the lane has emptied. The
  // last solve of this window has a determinant of exactly 2^-43 (mantissa 2^30), the one case
  // in which the reciprocal reaches 2^32. Every stamp lies at least 2 core cycles from a scale
  // boundary, so the phase of clk_svo against clk_core cannot move any term.
  localparam int unsigned SCRIPT_GAPS [12] = '{108, 101, 102, 98, 110, 106, 102, 87, 83, 86, 72, 74};
  localparam logic [31:0] SCRIPT_VELOCITY = 32'd285600720;

  task automatic run_fixed_window();
    logic [31:0] data;
    int unsigned select_before;
    int fits_before;
    bit found;
    note("band 1 from a fixed peak schedule at time scale 3");
    select_before = fit_select;
    scripted[1] = 1'b1;
    fit_select = 1;
    write_ctrl();
    reg_write_word(REG_FIT_CFG, {fit_timeout[23:0], 4'd0, 4'd3});

    // Let lane 1 time out, then queue the first peak at once
    wait_core(2 * fit_timeout + 100);
    reg_read(REG_FIT_STAT, data);
    check(CHECK_DIRECTED, data[30:24] == 7'd0, $sformatf("lane 1 holds %0d stamps before the fixed schedule", data[30:24]));
    fits_before = model.fit_log.size();
    script_count[1] = 0;
    script_gaps[1].push_back(1);
    for (int i = 0; i < 12; i++) begin
      script_gaps[1].push_back(SCRIPT_GAPS[i]);
    end
    while (script_gaps[1].size() != 0) begin
      @(negedge clk_core);
    end
    wait_core(300);
    read_registers();

    // Confirm that the window was the one intended
    found = 1'b0;
    for (int i = fits_before; i < model.fit_log.size(); i++) begin
      if (model.fit_log[i].band && model.fit_log[i].vel == SCRIPT_VELOCITY) begin
        found = 1'b1;
      end
    end
    check(CHECK_DIRECTED, found, "the fixed schedule did not give its band 1 fit");
    reg_read(REG_FIT_VEL, data);
    check(CHECK_DIRECTED, data == SCRIPT_VELOCITY, $sformatf("FIT_VEL %0d after the fixed schedule, expected %0d", data, SCRIPT_VELOCITY));

    // Return band 1 to the tape
    scripted[1] = 1'b0;
    set_band_offset(band_offset);
    reg_write_word(REG_FIT_CFG, {fit_timeout[23:0], 4'd0, fit_scale[3:0]});
    fit_select = select_before;
    write_ctrl();
  endtask

  // Read the broadcast fit and hold its velocity to the tape speed
  task automatic check_velocity(input real tolerance, input string what, input bit band0_only);
    logic [31:0] status;
    logic [31:0] velocity;
    real expected;
    real actual;
    reg_read(REG_FIT_STAT, status);
    if (band0_only && status[8]) begin
      return;
    end
    reg_read(REG_FIT_VEL, velocity);
    reg_read(REG_FIT_ACC, status);
    reg_read(REG_FIT_TREF_LO, status);
    reg_read(REG_FIT_TREF_HI, status);
    expected = tape_speed * real'(core_period_ps) / real'(svo_period_ps);
    actual = real'(velocity) / 68719476736.0;
    check(CHECK_DIRECTED, actual > expected * (1.0 - tolerance) && actual < expected * (1.0 + tolerance),
          $sformatf("%s: FIT_VEL %0d gives %0.6e stripes a core cycle, the tape runs at %0.6e", what, velocity, actual, expected));
  endtask

  // Hold each quad's measured period to the true one once it is measured
  task automatic check_periods();
    logic [31:0] data;
    real truth;
    int period;
    for (int q = 0; q < 4; q++) begin
      reg_read(REG_PSTAT + 8'(q), data);
      period = int'(data[17:0]);
      truth = 16384.0 * real'(adc_period_ps[q]) / real'(core_period_ps);
      if (real'(period) >= truth - 1.0 && real'(period) <= truth + 1.0) begin
        if (!period_measured[q]) begin
          note($sformatf("partition %0d measured period %0d against %0.2f", q, period, truth));
        end
        period_measured[q] = 1'b1;
        pass(CHECK_DIRECTED);
      end else begin
        check(CHECK_DIRECTED, !period_measured[q] && period == int'(nominal_period[q]),
              $sformatf("PSTAT%0d.period %0d, true period %0.2f, nominal %0d", q, period, truth, nominal_period[q]));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // End of a run

  task automatic final_checks(input bit allow_drops);
    end_checks(allow_drops);
    finish_run();
  endtask

  // The checks at the end of a run, without its verdict
  task automatic end_checks(input bit allow_drops);
    read_registers();
    wait_core(DELIVERY_SLACK + 100);
    delivery_check("end of run", allow_drops);
    for (int q = 0; q < 4; q++) begin
      if (part_enable[q]) begin
        check(CHECK_DIRECTED, matched[q] >= min_words,
              $sformatf("partition %0d sent only %0d words, fewer than the %0d this run needs", q, matched[q], min_words));
      end
    end
    for (int band = 0; band < 2; band++) begin
      check(CHECK_DIRECTED, stamps_per_band[band] >= int'(min_stamps),
            $sformatf("band %0d made %0d stamps, fewer than the %0d this run needs", band, stamps_per_band[band], min_stamps));
      check(CHECK_DIRECTED, !humps_on || humps_sent[band] > 0, $sformatf("band %0d sent no hump inside the dead time", band));
    end
  endtask

  task automatic finish_run();
    longint unsigned total_passed;
    longint unsigned total_failed;
    total_passed = 0;
    total_failed = 0;
    $display("%t  summary of %s", $realtime, test_name);
    $display("  words matched per partition: %0d %0d %0d %0d (older segments dropped: %0d %0d %0d %0d)",
             matched[0], matched[1], matched[2], matched[3], dropped[0], dropped[1], dropped[2], dropped[3]);
    $display("  stamps per band: %0d %0d, same-cycle pairs: %0d, fits: %0d %0d (%0d %0d of them same-cycle), worst fit delay: %0d core cycles",
             stamps_per_band[0], stamps_per_band[1], same_cycle_stamps, fits_per_band[0], fits_per_band[1],
             same_cycle_fits[0], same_cycle_fits[1], fit_delay_worst);
    $display("  humps inside the dead time per band: %0d %0d", humps_sent[0], humps_sent[1]);
    if (restarts_measured > 0) begin
      $display("  restarts timed: %0d, worst: %0d core cycles", restarts_measured, restart_worst);
    end
    for (int kind = 0; kind < CHECKS; kind++) begin
      $display("  %-10s %0d passed, %0d failed", check_name[kind], passed[kind], failed[kind]);
      total_passed = total_passed + passed[kind];
      total_failed = total_failed + failed[kind];
    end
    $display("  total      %0d passed, %0d failed", total_passed, total_failed);
    $display("FIGURE cycles %0d", cycle);
    if (fits_seen > 0) begin
      $display("FIGURE fit_delay_max %0d", fit_delay_worst);
    end
    if (restarts_measured > 0) begin
      $display("FIGURE restart_cycles_max %0d", restart_worst);
    end
    if (total_failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  // Sustained traffic on every quad, with the throughput measured over a window
  task automatic run_workload();
    logic [31:0] status;
    real rate;
    real worst_rate;
    bit lost;
    int unsigned segments [4];
    longint unsigned drops [4];
    longint unsigned failures;
    realtime window_start;
    realtime window_end;
    power_on();
    configure();
    wait_running(40.0);
    note("all partitions running, measurement window opens");
    window_start = $realtime;
    delivery_start();
    for (int q = 0; q < 4; q++) begin
      window_rises[q] = adc_clock_rises(q);
      window_span_ps[q] = adc_last_rise(q);
      segments[q] = model.segment[q];
      drops[q] = dropped[q];
    end
    wait_us(40.0);
    note("drifting band 1 off band 0's stripe phase");
    band1_shift = 0.45;
    while ($realtime < 370000.0) begin
      wait_us(15.0);
      check_velocity(0.02, "workload", 1'b1);
      if ($realtime > 200000.0) begin
        check_periods();
      end
    end
    window_end = $realtime;
    for (int q = 0; q < 4; q++) begin
      window_rises[q] = adc_clock_rises(q) - window_rises[q];
      window_span_ps[q] = adc_last_rise(q) - window_span_ps[q];
    end
    wait_core(DELIVERY_SLACK + 20);
    failures = failed[CHECK_DIRECTED];
    delivery_check("measurement window", 1'b0);
    reg_read(REG_STATUS, status);
    check(CHECK_DIRECTED, status[3:0] == 4'd0, $sformatf("STATUS.overrun %b in the workload", status[3:0]));
    lost = status[3:0] != 4'd0 || failed[CHECK_DIRECTED] != failures;
    for (int q = 0; q < 4; q++) begin
      check(CHECK_DIRECTED, model.segment[q] == segments[q], $sformatf("partition %0d restarted in the workload", q));
      check(CHECK_DIRECTED, period_measured[q], $sformatf("partition %0d never showed a measured period", q));
      lost = lost || model.segment[q] != segments[q] || dropped[q] != drops[q];
    end
    lost = lost || failed[CHECK_WORDS] != 0;
    check(CHECK_DIRECTED, same_cycle_fits[0] > 0, "no band 0 fit came from a stamp made in the same cycle as band 1's");
    worst_rate = 1.0e9;
    for (int q = 0; q < 4; q++) begin
      rate = real'(window_rises[q]) / real'(window_span_ps[q]) * 1.0e6;
      note($sformatf("partition %0d: %0d words, input %0.4f MS/s a track", q, matched[q], rate));
      worst_rate = rate < worst_rate ? rate : worst_rate;
    end
    $display("FIGURE track_msps %0.3f", lost ? 0.0 : worst_rate);
    $display("FIGURE window_start_ns %0.1f", window_start);
    $display("FIGURE window_end_ns %0.1f", window_end);
    final_checks(1'b0);
  endtask

  // Stop and restart each sample clock in turn with the rest running
  task automatic run_stop_adc();
    longint unsigned others [4];
    int unsigned segments [4];
    power_on();
    configure();
    wait_running(40.0);
    wait_us(4.0);
    for (int q = 0; q < 4; q++) begin
      note($sformatf("stopping clk_adc%0d", q));
      for (int other = 0; other < 4; other++) begin
        others[other] = matched[other];
        segments[other] = model.segment[other];
      end
      adc_clock_stop(q);
      #(adc_period_ps[q] / 1000.0 + 50.0 + random_below(100));
      drive_reset(RESET_ADC + q, 1'b0);
      wait_us(2.0 + random_below(1000) / 1000.0);
      note($sformatf("restarting clk_adc%0d", q));
      adc_clock_start(q, 1 + random_below(adc_period_ps[q]));
      #(5.0 * adc_period_ps[q] / 1000.0 + random_below(20));
      restart_wanted[q] = 1'b1;
      drive_reset(RESET_ADC + q, 1'b1);
      wait_core(RESTART_LIMIT + 20);
      wait_us(2.0);
      for (int other = 0; other < 4; other++) begin
        if (other != q) begin
          check(CHECK_DIRECTED, model.segment[other] == segments[other] && matched[other] > others[other] + 400,
                $sformatf("partition %0d disturbed by the stop of clk_adc%0d (%0d words)", other, q, matched[other] - others[other]));
        end
      end
    end
    wait_us(3.0);
    final_checks(1'b1);
  endtask

  // Stop the servo clock past the fit timeout, without and then with its reset
  task automatic run_stop_svo();
    logic [31:0] data;
    irq_must_be_low = 1'b1;
    power_on();
    configure();
    wait_running(40.0);
    wait_us(5.0);
    for (int pass_number = 0; pass_number < 2; pass_number++) begin
      note(pass_number == 0 ? "stopping clk_svo" : "stopping clk_svo with rst_svo_n asserted");
      if (pass_number == 1) begin
        drive_reset(RESET_SVO, 1'b0);
        #(svo_period_ps / 1000.0 * 2.0);
      end
      u_clock_svo.stop();
      wait_fit_valid(1'b0, 2.0 * fit_timeout * core_period_ns / 1000.0 + 5.0);
      wait_core(hold_cycles());
      hold_armed = 1'b1;
      wait_us(6.0);
      reg_read(REG_FIT_STAT, data);
      check(CHECK_DIRECTED, data[9] == 1'b0 && data[22:16] == 7'd0 && data[30:24] == 7'd0,
            $sformatf("FIT_STAT %h while clk_svo is stopped", data));
      reg_read(REG_STATUS, data);
      check(CHECK_DIRECTED, data[3:0] == 4'd0, $sformatf("STATUS.overrun %b while clk_svo is stopped", data[3:0]));
      note("restarting clk_svo");
      u_clock_svo.start(1 + random_below(svo_period_ps));
      if (pass_number == 1) begin
        #(svo_period_ps / 1000.0 * 5.0 + random_below(25));
        drive_reset(RESET_SVO, 1'b1);
      end
      wait_fit_valid(1'b1, 30.0);
      hold_armed = 1'b0;
      wait_running(20.0);
      wait_us(4.0);
    end
    reg_read(REG_STATUS, data);
    check(CHECK_DIRECTED, data[3:0] == 4'd0, $sformatf("STATUS.overrun %b after the servo stops", data[3:0]));
    final_checks(1'b1);
  endtask

  // Cycles from the fall of fit_valid until no block with a velocity can remain
  function automatic int hold_cycles();
    int unsigned longest;
    longest = 0;
    for (int q = 0; q < 4; q++) begin
      longest = adc_period_ps[q] > longest ? adc_period_ps[q] : longest;
    end
    return int'(real'(delay_samples + 128) * real'(longest) / real'(core_period_ps)) + 100;
  endfunction

  // A weak servo peak, then the tape stopped past the fit timeout with clk_svo running
  task automatic run_tape_stop();
    logic [31:0] velocity_before;
    logic [31:0] velocity_after;
    logic [31:0] data;
    logic [31:0] counts_before;
    longint unsigned stamps_before;
    real change;
    power_on();
    configure();
    wait_running(40.0);
    wait_strong_peaks(0, 30);

    // Miss one stripe of band 0
    note("making one band 0 peak too weak to detect");
    reg_write_word(REG_STATUS, 32'h0000_01FF);
    reg_read(REG_COUNTS, counts_before);
    wait_strong_peaks(0, 1);
    weak_request[0] = 1'b1;
    wait_core(150);
    stamps_before = stamps_per_band[0];
    reg_read(REG_FIT_VEL, velocity_before);
    wait_strong_peaks(0, 1);
    wait_core(150);
    reg_read(REG_FIT_VEL, velocity_after);
    check(CHECK_DIRECTED, weak_peaks[0] == 1, "the weak peak was not sent");
    check(CHECK_DIRECTED, stamps_per_band[0] == stamps_before + 1,
          $sformatf("band 0 made %0d stamps across the weak peak, expected 1", stamps_per_band[0] - stamps_before));
    change = (real'(velocity_after) - real'(velocity_before)) / real'(velocity_before);
    note($sformatf("FIT_VEL %0d before the missed stripe, %0d after", velocity_before, velocity_after));
    check(CHECK_DIRECTED, change < 1.0e-3 && change > -1.0e-3,
          $sformatf("FIT_VEL moved by %0.2e across a missed stripe (%0d to %0d)", change, velocity_before, velocity_after));
    reg_read(REG_STATUS, data);
    check(CHECK_DIRECTED, data[7:6] == 2'b00, $sformatf("STATUS.lane_clear %b after a missed stripe", data[7:6]));
    reg_read(REG_COUNTS, data);
    check(CHECK_DIRECTED, data[31:16] == counts_before[31:16], $sformatf("lane clear counts moved from %h to %h", counts_before[31:16], data[31:16]));
    wait_us(10.0);

    // Stop the tape with clk_svo running
    note("stopping the tape");
    set_tape(0.0, 0.0);
    wait_fit_valid(1'b0, 2.0 * fit_timeout * core_period_ns / 1000.0 + 5.0);
    wait_core(hold_cycles());
    hold_armed = 1'b1;
    wait_us(8.0);
    reg_read(REG_FIT_STAT, data);
    check(CHECK_DIRECTED, data[9] == 1'b0 && data[22:16] == 7'd0 && data[30:24] == 7'd0, $sformatf("FIT_STAT %h with the tape stopped", data));
    reg_read(REG_STATUS, data);
    check(CHECK_DIRECTED, data[3:0] == 4'd0, $sformatf("STATUS.overrun %b with the tape stopped", data[3:0]));
    note("restarting the tape");
    set_tape(60.0, 0.0);
    wait_fit_valid(1'b1, 30.0);
    hold_armed = 1'b0;
    wait_running(20.0);
    wait_strong_peaks(0, 12);
    wait_core(150);
    check_velocity(0.02, "after the tape stop", 1'b0);
    wait_us(5.0);
    run_fixed_window();
    wait_us(10.0);
    final_checks(1'b1);
  endtask

  // Lower the step below the limit for one block and recover from the overrun
  task automatic run_overrun();
    logic [31:0] data;
    int waited;
    power_on();
    configure();
    wait_running(40.0);
    wait_us(8.0);

    note("lowering the step to 0.1 for one block");
    model.overrun_model_enable = 1'b0;
    overrun_phase = 1'b1;
    irq_compare = 1'b0;
    for (int q = 0; q < 4; q++) begin
      expect_overrun[q] = 1'b1;
    end
    wait_block_phase(0, 30);
    reg_write_word(REG_PITCH, pitch_for_step(0.1));
    wait_block_phase(0, 30);
    reg_write_word(REG_PITCH, pitch_value);

    // Wait for the sticky overrun of every partition
    waited = 0;
    data = 32'd0;
    while (data[3:0] != 4'hF && waited < 300) begin
      reg_read(REG_STATUS, data);
      waited = waited + 1;
    end
    check(CHECK_DIRECTED, data[3:0] == 4'hF, $sformatf("STATUS.overrun %b after a step of 0.1", data[3:0]));
    check(CHECK_DIRECTED, irq === 1'b1, "irq low after the overruns");
    note($sformatf("overrun flagged, STATUS %h, irq %b", data, irq));

    // Resume the model where each partition resumed
    for (int q = 0; q < 4; q++) begin
      waited = 0;
      do begin
        reg_read(REG_PSTAT + 8'(q), data);
        waited = waited + 1;
      end while (data[23:22] != 2'd2 && waited < 100);
      check(CHECK_DIRECTED, data[23:22] == 2'd2, $sformatf("partition %0d did not resume after its overrun", q));
      note($sformatf("partition %0d resumed at block %0d", q, data[21:18]));
      model.resync(q, int'(data[21:18]));
      expect_overrun[q] = 1'b0;
      parked[q] = 1'b0;
    end
    wait_us(2.0);

    // Clear the status and return to exact irq
    reg_write_word(REG_STATUS, 32'h0000_000F);
    wait_core(3);
    check(CHECK_DIRECTED, irq === 1'b0, "irq still high after STATUS.overrun was cleared");
    reg_read(REG_STATUS, data);
    check(CHECK_DIRECTED, data[3:0] == 4'd0, $sformatf("STATUS.overrun %b after the clear", data[3:0]));
    model.overrun_model_enable = 1'b1;
    overrun_phase = 1'b0;
    irq_compare = 1'b1;
    wait_us(15.0);
    final_checks(1'b1);
  endtask

  // Each reset alone in mid-traffic, with an access just after its release
  // ---------------------------------------------------------------------------
  // Test mode: rst_core_n drives every core region's reset directly

  // Stop every clock and wait until each rests low
  task automatic stop_all_clocks();
    u_clock_core.stop();
    u_clock_svo.stop();
    for (int q = 0; q < 4; q++) begin
      adc_clock_stop(q);
    end
    while (u_clock_core.next_rise_ps != -1000000 || u_clock_svo.next_rise_ps != -1000000
           || u_clock_adc0.next_rise_ps != -1000000 || u_clock_adc1.next_rise_ps != -1000000
           || u_clock_adc2.next_rise_ps != -1000000 || u_clock_adc3.next_rise_ps != -1000000) begin
      #1.0;
    end
  endtask

  // Start clk_test on every clock port, all ports in phase
  task automatic start_test_clock();
    u_clock_core.set_period(TEST_PERIOD_PS);
    u_clock_svo.set_period(TEST_PERIOD_PS);
    for (int q = 0; q < 4; q++) begin
      adc_clock_period(q, TEST_PERIOD_PS);
    end
    u_clock_core.start(TEST_PERIOD_PS / 4);
    u_clock_svo.start(TEST_PERIOD_PS / 4);
    for (int q = 0; q < 4; q++) begin
      adc_clock_start(q, TEST_PERIOD_PS / 4);
    end
  endtask

  // In shift mode with clk_test stopped, assert and release rst_core_n with a read of addr
  // requested, then run clk_test in capture mode (scan_en 0, test_mode 1, since with scan_en
  // at 1 a netlist's flops shift) and return the clk_test edge of the read access, counted
  // from the release, with the data it read. Also check that the write bus's north and south
  // registers take data from the first and second edges.
  task automatic test_reset_read(input logic [7:0] addr, output int access_edge, output logic [31:0] data);
    longint unsigned released;
    int edge_count;
    logic [143:0] bus_first;
    stop_all_clocks();
    scan_en = 1'b1;
    test_mode = 1'b1;
    #(10.0);
    rst_core_n = 1'b0;
    #(10.0);
    reg_write = 1'b0;
    reg_addr = addr;
    reg_wdata = 32'd0;
    reg_req = 1'b1;
    #(10.0);
    rst_core_n = 1'b1;
    #(10.0);
    scan_en = 1'b0;
    #(10.0);
    released = u_clock_core.rises;
    access_edge = -1;
    data = 32'hxxxx_xxxx;
    bus_first = '0;
    start_test_clock();
    do begin
      @(posedge clk_core);
      edge_count = int'(u_clock_core.rises - released);
      if (edge_count == 1) begin
        bus_first = wbus_in;
      end
      #(1.0);
      if (edge_count == 2) begin
        check(CHECK_DIRECTED, wbus_out === bus_first,
              $sformatf("test mode: wbus_out after the second clk_test edge is %h, not the first edge's wbus_in %h",
                        wbus_out, bus_first));
      end
      if (reg_ack === 1'b1 && access_edge < 0) begin
        access_edge = edge_count;
        data = reg_rdata;
      end
    end while (edge_count < 8);
    reg_req = 1'b0;
    repeat (4) @(posedge clk_core);
    check(CHECK_DIRECTED, reg_ack === 1'b0, "test mode: reg_ack stays high after reg_req fell");
  endtask

  // rst_core_n in test mode: each region leaves reset at the release, before any clk_test edge
  task automatic check_test_mode_reset();
    int access_edge;
    logic [31:0] data;
    compare_on = 1'b0;
    note("rst_core_n in test mode, clk_test stopped");

    // North (register port) and solver (time base): the time base counts from the first edge
    test_reset_read(REG_TIME_LO, access_edge, data);
    check(CHECK_DIRECTED, access_edge == 3,
          $sformatf("test mode: a read held across the release was made at clk_test edge %0d, not 3", access_edge));
    check(CHECK_DIRECTED, data === 32'd2,
          $sformatf("test mode: TIME_LO read at the third clk_test edge is %0d, not 2", data));

    // Each partition's core region: PSTATq[24] is 0 in the core reset and reads 1 for two edges
    // after the region leaves reset, so a read at the third edge sees 1 only if the region left
    // reset at the release
    for (int q = 0; q < 4; q++) begin
      test_reset_read(REG_PSTAT + 8'(q), access_edge, data);
      check(CHECK_DIRECTED, access_edge == 3,
            $sformatf("test mode: a read of PSTAT%0d held across the release was made at clk_test edge %0d, not 3",
                      q, access_edge));
      check(CHECK_DIRECTED, data[24] === 1'b1,
            $sformatf("test mode: PSTAT%0d[24] read at the third clk_test edge is %b, so partition %0d's core region left reset after the release",
                      q, data[24], q));
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
  endtask

  task automatic run_resets();
    int unsigned segments [4];
    real phase_ns;
    power_on();
    check_reset_values();
    check_register_fields();
    configure();
    wait_running(40.0);
    wait_us(3.0);

    note("rst_core_n alone");
    pulse_reset(RESET_CORE, 200.0, 1'b1, REG_TIME_LO);
    configure();
    wait_running(40.0);
    wait_us(2.0);

    note("rst_svo_n alone");
    for (int q = 0; q < 4; q++) begin
      segments[q] = model.segment[q];
    end
    pulse_reset(RESET_SVO, 150.0, 1'b1, REG_FIT_STAT);
    wait_us(14.0);
    for (int q = 0; q < 4; q++) begin
      check(CHECK_DIRECTED, model.segment[q] == segments[q], $sformatf("partition %0d restarted after rst_svo_n alone", q));
    end

    for (int q = 0; q < 4; q++) begin
      note($sformatf("rst_adc%0d_n alone", q));
      restart_wanted[q] = 1'b1;
      pulse_reset(RESET_ADC + q, 120.0, 1'b1, REG_FIT_STAT);
      wait_core(RESTART_LIMIT);
      wait_us(1.0);
    end

    // Assert rst_adc0_n at eight phases of clk_core while partition 0 sends
    for (int k = 0; k < 8; k++) begin
      wait_running(10.0);
      while (det_valid[0] !== 1'b1) begin
        @(negedge clk_core);
      end
      @(posedge clk_core);
      phase_ns = core_period_ns * real'(k) / 8.0 + 0.04;
      #(phase_ns);
      note($sformatf("rst_adc0_n at %0.2f ns after a clk_core edge", phase_ns));
      restart_wanted[0] = 1'b1;
      pulse_reset(RESET_ADC, minimum_reset_ps(RESET_ADC) / 1000.0 + 1.0, 1'b0, REG_ID);
      wait_core(RESTART_LIMIT);
    end
    wait_us(3.0);
    end_checks(1'b1);
    check_test_mode_reset();
    finish_run();
  endtask

  // Resets at their minimum lengths from a random start, together and alone
  task automatic run_reset_min();
    logic [31:0] data;
    int unsigned longest;
    note("starting from random inputs with every reset released");
    svo_noise = 1'b1;
    scan_in = 10'(random32());
    reg_write = 1'(random32());
    reg_addr = 8'(random32());
    reg_wdata = random32();
    u_clock_core.set_period(core_period_ps);
    u_clock_svo.set_period(svo_period_ps);
    for (int q = 0; q < 4; q++) begin
      adc_clock_period(q, adc_period_ps[q]);
    end
    rst_core_n = 1'b1;
    rst_svo_n = 1'b1;
    rst_adc_n = 4'b1111;
    u_clock_core.start(1 + random_below(core_period_ps));
    u_clock_svo.start(1 + random_below(svo_period_ps));
    for (int q = 0; q < 4; q++) begin
      adc_clock_start(q, 1 + random_below(adc_period_ps[q]));
    end
    #(800 + random_below(400));

    note("asserting every reset together for its minimum length");
    wait_quiet();
    rst_core_n = 1'b0;
    core_reset_time = $realtime;
    rst_svo_n = 1'b0;
    rst_adc_n = 4'b0000;
    for (int q = 0; q < 4; q++) begin
      adc_reset_held[q] = 1'b1;
      adc_reset_rise[q] = u_clock_core.rises;
    end
    #0.001;
    compare_on = 1'b1;
    delivery_start();

    // Skip the fits and stamps that the model logged from its random state before any reset acted
    fits_seen = model.fit_log.size();
    stamps_seen = model.stamp_log.size();
    fork
      begin
        #(minimum_reset_ps(RESET_CORE) / 1000.0);
        drive_reset(RESET_CORE, 1'b1);
      end
      begin
        #(minimum_reset_ps(RESET_SVO) / 1000.0);
        drive_reset(RESET_SVO, 1'b1);
      end
      begin
        #(minimum_reset_ps(RESET_ADC) / 1000.0);
        drive_reset(RESET_ADC, 1'b1);
      end
      begin
        #(minimum_reset_ps(RESET_ADC + 1) / 1000.0);
        drive_reset(RESET_ADC + 1, 1'b1);
      end
      begin
        #(minimum_reset_ps(RESET_ADC + 2) / 1000.0);
        drive_reset(RESET_ADC + 2, 1'b1);
      end
      begin
        #(minimum_reset_ps(RESET_ADC + 3) / 1000.0);
        drive_reset(RESET_ADC + 3, 1'b1);
      end
    join
    svo_noise = 1'b0;
    wait_core(3);
    reg_read(REG_TIME_LO, data);
    configure();
    wait_running(40.0);
    wait_us(3.0);

    note("rst_core_n alone at its minimum length");
    pulse_reset(RESET_CORE, minimum_reset_ps(RESET_CORE) / 1000.0, 1'b1, REG_TIME_LO);
    configure();
    wait_running(40.0);
    wait_us(1.0);

    note("rst_svo_n alone at its minimum length");
    pulse_reset(RESET_SVO, minimum_reset_ps(RESET_SVO) / 1000.0, 1'b1, REG_FIT_STAT);
    wait_us(2.0);

    for (int q = 0; q < 4; q++) begin
      note($sformatf("rst_adc%0d_n alone at its minimum length", q));
      restart_wanted[q] = 1'b1;
      pulse_reset(RESET_ADC + q, minimum_reset_ps(RESET_ADC + q) / 1000.0, 1'b1, REG_FIT_STAT);
      wait_core(RESTART_LIMIT);
    end
    wait_us(2.0);
    final_checks(1'b1);
  endtask

  // Resets in each core cycle of a stamp handshake and of a register access
  task automatic run_reset_sweep();
    logic [31:0] data;
    realtime target;
    power_on();
    configure();
    wait_running(40.0);
    wait_us(2.0);

    for (int which = RESET_CORE; which <= RESET_SVO; which++) begin
      note($sformatf("%s at each core cycle of a stamp handshake", which == RESET_CORE ? "rst_core_n" : "rst_svo_n"));
      for (int k = 0; k < 36; k++) begin
        wait_strong_peaks(0, 1);
        target = peak_time[0] + 60.0 + real'(k) * core_period_ns;
        #(target - $realtime);
        pulse_reset(which, minimum_reset_ps(which) / 1000.0, 1'b0, REG_ID);
        if (which == RESET_CORE) begin
          write_ctrl();
        end
        reg_read(REG_FIT_STAT, data);
      end
      if (which == RESET_CORE) begin
        configure();
      end
      reg_read(REG_COUNTS, data);
    end
    wait_running(40.0);

    for (int which = RESET_CORE; which <= RESET_SVO; which++) begin
      note($sformatf("%s at each core cycle of a register access", which == RESET_CORE ? "rst_core_n" : "rst_svo_n"));
      for (int k = 0; k < 14; k++) begin
        fork
          reg_write_word(REG_PITCH, pitch_value + 32'(k));
          begin
            @(posedge reg_req);
            #(real'(k) * core_period_ns + core_period_ns * 0.3);
            pulse_reset(which, minimum_reset_ps(which) / 1000.0, 1'b0, REG_ID);
          end
        join
        wait_core(4);
        reg_read(REG_PITCH, data);
        fork
          reg_read(REG_TIME_LO, data);
          begin
            @(posedge reg_req);
            #(real'(k) * core_period_ns + core_period_ns * 0.6);
            pulse_reset(which, minimum_reset_ps(which) / 1000.0, 1'b0, REG_ID);
          end
        join
        reg_read(REG_TIME_HI, data);
      end
    end
    configure();
    wait_running(40.0);
    wait_us(4.0);
    final_checks(1'b1);
  endtask

  // Slow format on two quads, D = 256 everywhere, with a restart at each rate
  task automatic run_slow();
    power_on();
    configure();
    wait_running(40.0);
    wait_us(30.0);
    for (int q = 0; q < 4; q += 2) begin
      note($sformatf("stopping clk_adc%0d (%0.3f ns)", q, adc_period_ps[q] / 1000.0));
      adc_clock_stop(q);
      #(adc_period_ps[q] / 1000.0 + 40.0);
      drive_reset(RESET_ADC + q, 1'b0);
      wait_us(2.0);
      adc_clock_start(q, 1 + random_below(adc_period_ps[q]));
      #(5.0 * adc_period_ps[q] / 1000.0);
      restart_wanted[q] = 1'b1;
      drive_reset(RESET_ADC + q, 1'b1);
      wait_core(RESTART_LIMIT + 20);
      wait_us(3.0);
    end
    wait_us(5.0);
    final_checks(1'b1);
  endtask

  // Stripe index through its wrap, band selection and a speed ramp
  task automatic run_wrap();
    power_on();
    configure();
    wait_running(40.0);
    wait_strong_peaks(0, 40);
    wait_core(150);
    check_velocity(0.02, "window across the stripe wrap", 1'b0);
    check(CHECK_DIRECTED, same_cycle_fits[1] > 0, "no band 1 fit came from a stamp made in the same cycle as band 0's");
    note("selecting band 0 and moving band 1 off its phase");
    fit_select = 0;
    write_ctrl();
    set_band_offset(0.3);
    wait_strong_peaks(0, 10);
    wait_core(150);
    check_velocity(0.02, "band 0 after the wrap", 1'b0);
    note("ramping the tape speed up by a fifth");
    fit_select = 2;
    write_ctrl();
    set_tape(50.0, 1000.0);
    wait_us(25.0);
    wait_strong_peaks(0, 20);
    make_lane_clears(10);
    final_checks(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Settings of each run

  function automatic void default_settings();
    svo_period_ps = 25000;
    for (int q = 0; q < 4; q++) begin
      adc_period_ps[q] = 11111;
    end
    delay_samples = 128;
    step_target = 1.1;
    step_reference_ps = 11111;
    stripe_interval = 50.5;
    fit_timeout = 24'h010000;
    fit_scale = 0;
    irq_enable = 32'h1FF;
    fit_select = 2;
    part_enable = 4'hF;
    nominal_offset = 0;
    stripe_preset = 24'h00_1000;
    humps_on = 1'b1;
    band_offset = 0.5;
    run_limit_ns = 200000.0;
    min_words = 2000;
    min_stamps = 20;
  endfunction

  function automatic void apply_test_settings();
    case (test_name)
      "workload": begin
        stripe_interval = 49.3;
        band_offset = 0.0;
        step_target = 1.05;
        nominal_offset = -150;
        run_limit_ns = 420000.0;
        min_words = 25000;
        min_stamps = 257;
      end
      "stop_adc": begin
        run_limit_ns = 120000.0;
      end
      "stop_svo": begin
        fit_timeout = 1200;
        irq_enable = 32'h00F;
        run_limit_ns = 200000.0;
      end
      "tape_stop": begin
        stripe_interval = 60.0;
        fit_timeout = 1500;
        fit_select = 0;
        min_stamps = 65;
        run_limit_ns = 280000.0;
      end
      "overrun": begin
        run_limit_ns = 120000.0;
      end
      "resets": begin
        stripe_preset = 24'h00_7FE0;
        run_limit_ns = 200000.0;
      end
      "reset_min": begin
        for (int q = 0; q < 4; q++) begin
          adc_period_ps[q] = random_below(2) == 0 ? 11111 : 16667;
        end
        delay_samples = 128 + 64 * random_below(3);
        step_target = 1.0 + real'(random_below(50)) / 100.0;
        nominal_offset = int'(random_below(101)) - 50;
        band_offset = real'(random_below(100)) / 100.0;
        stripe_preset = random32() & 32'h00FF_FFFF;
        run_limit_ns = 150000.0;
        min_words = 1000;
      end
      "reset_sweep": begin
        run_limit_ns = 250000.0;
        min_words = 500;
      end
      "slow": begin
        adc_period_ps[0] = 16667;
        adc_period_ps[1] = 16667;
        delay_samples = 256;
        step_target = 1.3;
        run_limit_ns = 150000.0;
      end
      "wrap": begin
        adc_period_ps[1] = 16667;
        adc_period_ps[3] = 16667;
        stripe_interval = 60.0;
        step_target = 1.3;
        stripe_preset = 24'hFF_FFE2;
        band_offset = 0.0;
        fit_select = 1;
        min_stamps = 65;
        run_limit_ns = 250000.0;
      end
      default: begin
      end
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Main

  initial begin
    $timeformat(-9, 3, " ns", 14);
    check_name[CHECK_ACK] = "reg_ack";
    check_name[CHECK_RDATA] = "reg_rdata";
    check_name[CHECK_IRQ] = "irq";
    check_name[CHECK_WBUS] = "wbus_out";
    check_name[CHECK_WORDS] = "det words";
    check_name[CHECK_FITS] = "fit timing";
    check_name[CHECK_DIRECTED] = "directed";
    for (int kind = 0; kind < CHECKS; kind++) begin
      passed[kind] = 0;
      failed[kind] = 0;
    end
    for (int q = 0; q < 4; q++) begin
      matched[q] = 0;
      dropped[q] = 0;
      last_index[q] = 0;
      expect_overrun[q] = 1'b0;
      parked[q] = 1'b0;
      adc_reset_held[q] = 1'b0;
      adc_reset_rise[q] = 0;
      restart_armed[q] = 1'b0;
      restart_wanted[q] = 1'b0;
      restart_rise[q] = 0;
      adc_rises[q] = 0;
      period_measured[q] = 1'b0;
      base_expected[q] = 0;
      base_consumed[q] = 0;
      base_queue[q] = 0;
      for (int i = 0; i < 256; i++) begin
        expected_ring[q][i] = 0;
      end
    end
    for (int band = 0; band < 2; band++) begin
      pulse_index[band] = -1;
      pulse_weak[band] = 1'b0;
      weak_request[band] = 1'b0;
      hump_wait[band] = -1;
      hump_index[band] = -1;
      humps_sent[band] = 0;
      scripted[band] = 1'b0;
      script_count[band] = 0;
      strong_peaks[band] = 0;
      band1_shift = 0.0;
      weak_peaks[band] = 0;
      peak_time[band] = 0.0;
      stamps_per_band[band] = 0;
      fits_per_band[band] = 0;
      same_cycle_fits[band] = 0;
    end
    compare_on = 1'b0;
    irq_compare = 1'b1;
    irq_must_be_low = 1'b0;
    overrun_phase = 1'b0;
    rdata_exact = 1'b0;
    rdata_reported = 1'b0;
    rdata_addr = 8'd0;
    previous_ack = 1'b0;
    previous_rdata = 32'd0;
    cycle = 0;
    hold_armed = 1'b0;
    core_reset_time = 0.0;
    restart_worst = 0;
    restarts_measured = 0;
    fits_seen = 0;
    stamps_seen = 0;
    fit_delay_worst = 0;
    same_cycle_stamps = 0;
    reg_busy = 1'b0;
    access_done = 1'b1;
    access_write = 1'b1;
    access_addr = 8'd0;
    svo_noise = 1'b0;

    // Quiet inputs
    rst_core_n = 1'b0;
    rst_svo_n = 1'b0;
    rst_adc_n = 4'b0000;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'd0;
    reg_wdata = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 10'd0;

    // Read the run's plusargs
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 8.333;
    end
    core_period_ps = int'($floor(core_period_ns * 1000.0 + 0.5));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'(seed), 32'(test_name.len())};
    for (int i = 0; i < test_name.len(); i++) begin
      random_state = random_state ^ (64'(test_name.getc(i)) << (8 * (i % 8)));
      void'(random32());
    end
    adc0_data = random64();
    adc1_data = random64();
    adc2_data = random64();
    adc3_data = random64();
    wbus_in = {16'(random32()), random64(), random64()};
    svo_band0 = 8'd0;
    svo_band1 = 8'd0;

    default_settings();
    apply_test_settings();
    derive_settings();
    tape_position = 0.0;
    next_peak[0] = 3.3;
    next_peak[1] = 3.3 + band_offset;
    set_tape(stripe_interval, 0.0);
    note($sformatf("run %s, seed %0d, clk_core %0.3f ns, clk_adc %0.3f %0.3f %0.3f %0.3f ns, D %0d, pitch %h",
                   test_name, seed, core_period_ns, adc_period_ps[0] / 1000.0, adc_period_ps[1] / 1000.0,
                   adc_period_ps[2] / 1000.0, adc_period_ps[3] / 1000.0, delay_samples, pitch_value));

    // Watchdog
    fork
      begin
        #(run_limit_ns);
        fail(CHECK_DIRECTED, $sformatf("watchdog: run %s still going at %0.0f ns", test_name, run_limit_ns));
        finish_run();
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "stop_adc": run_stop_adc();
      "stop_svo": run_stop_svo();
      "tape_stop": run_tape_stop();
      "overrun": run_overrun();
      "resets": run_resets();
      "reset_min": run_reset_min();
      "reset_sweep": run_reset_sweep();
      "slow": run_slow();
      "wrap": run_wrap();
      default: begin
        fail(CHECK_DIRECTED, $sformatf("unknown run %s", test_name));
        finish_run();
      end
    endcase
  end

endmodule
