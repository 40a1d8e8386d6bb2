// Partition testbench

`timescale 1ps / 1ps

module tvr_part_tb #(
  parameter int TAPS = 4
);

  localparam int LEFT = (TAPS - 1) / 2;
  localparam int RIGHT = TAPS - 1 - LEFT;
  localparam int SCALE = (TAPS == 4) ? 1 : 6;

  // A word that reaches det_valid this many core edges after a resume edge
  // or later belongs to the new run. Words of the previous run leave the
  // pipeline within 7 edges, and the first new word needs at least 11.
  localparam int NEW_RUN_EDGES = 9;

  // Steps in 2^-24 samples per output, at vel = 2^20 and period 0x5555
  localparam logic [31:0] PITCH_STEP_0P75 = 32'd65535;
  localparam logic [31:0] PITCH_STEP_1P0 = 32'd87380;
  localparam logic [31:0] PITCH_STEP_0P5 = 32'd43690;

  // Catmull-Rom words of track 0 after a resume at sample 0 with step 0.75,
  // for samples 0 to 7 of 40, 80, 100, 60, -20, -90, -120, 10 and sample -1
  // taken as 0. For example x = 0.75 has taps 0, 40, 80, 100 and mu = 192,
  // so C = 80, 80, 20, -20 and h2 = 320 - 240 = 80, h1 = 1280 + 60 = 1340,
  // h0 = 1280 + 1005 = 2285, out = floor((2285 + 16) / 32) = 71.
  localparam int HAND_SAMPLES [8] = '{40, 80, 100, 60, -20, -90, -120, 10};
  localparam int HAND_WORDS [8] = '{40, 71, 95, 95, 60, 0, -58, -104};

  // Coefficient tables of the interpolator
  localparam int H4 [4][6] = '{
    '{0, 2, 0, 0, 0, 0},
    '{-1, 0, 1, 0, 0, 0},
    '{2, -5, 4, -1, 0, 0},
    '{-1, 3, -3, 1, 0, 0}
  };
  localparam int H5 [4][6] = '{
    '{-5, 22, 30, 22, -5, 0},
    '{5, -43, 0, 43, -5, 0},
    '{9, -5, -8, -5, 9, 0},
    '{-5, 11, 0, -11, 5, 0}
  };
  localparam int H6 [4][6] = '{
    '{-7, 26, 30, 16, 1, -2},
    '{-2, -22, -8, 17, 24, -9},
    '{10, -7, -8, -1, 5, 1},
    '{-3, 4, 2, -2, -4, 3}
  };

  // Ports
  logic        clk_adc = 1'b0;
  logic        rst_adc_n = 1'b0;
  logic [63:0] adc_data = '0;
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic [39:0] tbase_gray;
  logic        fit_valid = 1'b0;
  logic [31:0] fit_vel = '0;
  logic [31:0] fit_acc = '0;
  logic [39:0] fit_tref = '0;
  logic        cfg_enable = 1'b0;
  logic [8:0]  cfg_delay = 9'd128;
  logic [31:0] cfg_pitch = 32'h0200_0000;
  logic [17:0] cfg_nom_period = 18'h05555;
  logic [63:0] det_data;
  logic        det_valid;
  logic        sts_overrun;
  logic [1:0]  sts_state;
  logic [3:0]  sts_resume_block;
  logic [17:0] sts_period;
  logic        sts_quad_reset;
  logic [1:0]  scan_out;

  tvr_part #(
    .TAPS(TAPS)
  ) dut (
    .clk_adc(clk_adc),
    .rst_adc_n(rst_adc_n),
    .adc_data(adc_data),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .tbase_gray(tbase_gray),
    .fit_valid(fit_valid),
    .fit_vel(fit_vel),
    .fit_acc(fit_acc),
    .fit_tref(fit_tref),
    .cfg_enable(cfg_enable),
    .cfg_delay(cfg_delay),
    .cfg_pitch(cfg_pitch),
    .cfg_nom_period(cfg_nom_period),
    .det_data(det_data),
    .det_valid(det_valid),
    .sts_overrun(sts_overrun),
    .sts_state(sts_state),
    .sts_resume_block(sts_resume_block),
    .sts_period(sts_period),
    .sts_quad_reset(sts_quad_reset),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out)
  );

  // Bookkeeping
  int errors = 0;
  int words_checked = 0;
  int hand_checked = 0;
  int entries_checked = 0;
  int periods_checked = 0;
  int overruns = 0;
  int resumes = 0;
  int follow_seen = 0;
  longint core_edge = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t ps: %s", $time, message);
    end
  endtask

  // Clocks, clk_adc with its own phase and able to stop
  int  adc_high_ps = 5555;
  int  adc_low_ps = 5556;
  bit  adc_running = 1'b1;

  always begin
    #4166;
    clk_core = 1'b1;
    #4167;
    clk_core = 1'b0;
  end

  initial begin
    #1234;
    forever begin
      if (adc_running) begin
        clk_adc = 1'b1;
      end
      #(adc_high_ps);
      clk_adc = 1'b0;
      #(adc_low_ps);
    end
  end

  always @(posedge clk_core) begin
    core_edge <= core_edge + 1;
  end

  // Sample pattern: track 0 starts with the hand-checked values, tracks 0
  // to 3 are noise and tracks 4 to 7 are wrapping ramps
  function automatic logic [7:0] noise(input int n, input int track);
    logic [31:0] x;
    x = n * 32'h9E37_79B1 + track * 32'h85EB_CA77 + 32'h1234_5678;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A_2D39;
    x = x ^ (x >> 15);
    return x[7:0];
  endfunction

  function automatic logic [63:0] sample_word(input int n);
    logic [63:0] word;
    if (n < 0) begin
      return 64'hA5C3_5A3C_A5C3_5A3C;
    end
    for (int track = 0; track < 8; track++) begin
      if (track == 0 && n < 8) begin
        word[7:0] = 8'(HAND_SAMPLES[n]);
      end else if (track < 4) begin
        word[8*track +: 8] = noise(n, track);
      end else begin
        word[8*track +: 8] = 8'(n * (2 * track - 7));
      end
    end
    return word;
  endfunction

  // Drive sample n at the edge n + 2 after the port release: the reset
  // synchronizer takes two edges, and the write side loads sample 0 at the
  // first edge after that
  int adc_edges;

  always @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      adc_edges <= 0;
      adc_data <= 64'hDEAD_BEEF_DEAD_BEEF;
    end else begin
      adc_edges <= adc_edges + 1;
      adc_data <= sample_word(adc_edges + 1 - 2);
    end
  end

  // Time base as the top drives it
  logic [39:0] time_count;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      time_count <= '0;
      tbase_gray <= '0;
    end else begin
      time_count <= time_count + 40'd1;
      tbase_gray <= (time_count + 40'd1) ^ ((time_count + 40'd1) >> 1);
    end
  end

  function automatic logic [39:0] gray_to_binary(input logic [39:0] gray);
    logic [39:0] binary;
    binary[39] = gray[39];
    for (int i = 38; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // Expected behaviour, derived from the ports only

  // Reset synchronizers and the retimed core reset
  logic em_core_n;
  logic em_adc_stage;
  logic em_adc_n;
  logic em_status_stage;
  logic em_status_n;
  logic em_quad_stage;
  logic em_quad_sync_n;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      em_core_n <= 1'b0;
    end else begin
      em_core_n <= 1'b1;
    end
  end

  always @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      em_adc_stage <= 1'b0;
      em_adc_n <= 1'b0;
    end else begin
      em_adc_stage <= 1'b1;
      em_adc_n <= em_adc_stage;
    end
  end

  always @(posedge clk_adc or negedge rst_core_n) begin
    if (!rst_core_n) begin
      em_status_stage <= 1'b0;
      em_status_n <= 1'b0;
    end else begin
      em_status_stage <= 1'b1;
      em_status_n <= em_status_stage;
    end
  end

  always @(posedge clk_core or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      em_quad_stage <= 1'b0;
      em_quad_sync_n <= 1'b0;
    end else begin
      em_quad_stage <= 1'b1;
      em_quad_sync_n <= em_quad_stage;
    end
  end

  // Write side, block stamps and the time base in clk_adc
  logic        em_active;
  int          em_count;
  logic [9:0]  em_wgray;
  logic [39:0] em_tbase_q;
  logic [39:0] em_time_stage1;
  logic [39:0] em_time_stage2;
  logic [39:0] em_tadc;
  logic [39:0] stamp_time [int];

  always @(posedge clk_adc or negedge em_adc_n) begin
    if (!em_adc_n) begin
      em_active <= 1'b0;
      em_count <= 0;
      em_wgray <= '0;
      stamp_time.delete();
    end else begin
      em_active <= 1'b1;
      if (em_active) begin
        if ((em_count % 64) == 0 && em_status_n) begin
          stamp_time[em_count / 64] = em_tadc;
        end
        em_count <= em_count + 1;
        em_wgray <= 10'(em_count + 1) ^ (10'(em_count + 1) >> 1);
      end
    end
  end

  always @(posedge clk_adc or negedge em_status_n) begin
    if (!em_status_n) begin
      em_time_stage1 <= '0;
      em_time_stage2 <= '0;
      em_tadc <= '0;
    end else begin
      em_time_stage1 <= em_tbase_q;
      em_time_stage2 <= em_time_stage1;
      em_tadc <= gray_to_binary(em_time_stage2);
    end
  end

  // Read side bookkeeping in clk_core
  logic        em_fit_valid_q;
  logic [31:0] em_fit_vel_q;
  logic [31:0] em_fit_acc_q;
  logic [39:0] em_fit_tref_q;
  logic        em_enable_q;
  logic [31:0] em_pitch_q;
  logic [17:0] em_nom_period_q;
  logic [8:0]  em_delay_q;
  logic [9:0]  em_wcount_last;
  logic [8:0]  em_delay_last;
  logic [9:0]  em_count_stage1;
  logic [9:0]  em_count_stage2;
  logic [9:0]  em_count_binary;
  logic [9:0]  em_wcount;
  logic [5:0]  em_wcount_previous;
  logic        em_quad_stage1_n;
  logic        em_quad_stage2_n;

  bit          em_anchor_known;
  logic [39:0] em_anchor;
  int          em_takes_since_anchor;
  logic [17:0] em_period;
  int          em_measurements = 0;
  int          em_first_take = -1;
  bit          expected_valid [int];
  logic [27:0] expected_step [int];
  longint      check_edge [$];
  int          check_block [$];

  function automatic logic [9:0] count_decode(input logic [9:0] gray);
    logic [9:0] binary;
    binary[9] = gray[9];
    for (int i = 8; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // Step of one block from the rules of a take
  task automatic evaluate_take(input int block);
    logic [39:0]  stamp;
    bit           stamp_valid;
    logic [39:0]  offset;
    longint       dt;
    longint       velocity;
    longint       scaled;
    longint unsigned quotient;
    bit           valid;

    stamp_valid = stamp_time.exists(block);
    stamp = stamp_valid ? stamp_time[block] : '0;

    // Period first, a measurement applies to this take
    if (!em_anchor_known) begin
      if (stamp_valid) begin
        em_anchor_known = 1'b1;
        em_anchor = stamp;
        em_takes_since_anchor = 0;
      end
    end else if (em_takes_since_anchor == 255) begin
      if (stamp_valid && ((stamp - em_anchor) < 40'h4_0000)) begin
        em_period = 18'(stamp - em_anchor);
        em_measurements++;
      end
      em_anchor = stamp;
      em_takes_since_anchor = 0;
    end else begin
      em_takes_since_anchor++;
    end

    offset = stamp - em_fit_tref_q;
    dt = longint'($signed(offset));
    if (dt > 64'sd16777215) begin
      dt = 64'sd16777215;
    end else if (dt < -64'sd16777216) begin
      dt = -64'sd16777216;
    end

    velocity = longint'(em_fit_vel_q) + ((longint'($signed(em_fit_acc_q)) * dt) >>> 20);
    scaled = (longint'(velocity[31:0]) * longint'(em_period)) >>> 10;
    valid = stamp_valid && em_fit_valid_q && velocity > 0 && velocity < 64'sd4294967296 && scaled > 0;
    quotient = 0;
    if (scaled > 0) begin
      quotient = {em_pitch_q, 32'd0} / $unsigned(scaled);
    end
    valid = valid && quotient < 64'd268435456;
    expected_valid[block] = valid;
    expected_step[block] = quotient[27:0];
    if (em_first_take < 0) begin
      em_first_take = block;
    end
  endtask

  always @(posedge clk_core or negedge em_core_n) begin
    if (!em_core_n) begin
      em_tbase_q <= '0;
      em_fit_valid_q <= 1'b0;
      em_fit_vel_q <= '0;
      em_fit_acc_q <= '0;
      em_fit_tref_q <= '0;
      em_enable_q <= 1'b0;
      em_pitch_q <= 32'h0200_0000;
      em_nom_period_q <= 18'h05555;
      em_delay_q <= 9'd128;
      em_wcount_last <= '0;
      em_delay_last <= 9'd128;
      em_count_stage1 <= '0;
      em_count_stage2 <= '0;
      em_count_binary <= '0;
      em_wcount <= '0;
      em_wcount_previous <= '0;
      em_quad_stage1_n <= 1'b0;
      em_quad_stage2_n <= 1'b0;
      em_anchor_known = 1'b0;
      em_period = '0;
    end else begin
      bit reset_state;

      em_tbase_q <= tbase_gray;
      em_fit_valid_q <= fit_valid;
      em_fit_vel_q <= fit_vel;
      em_fit_acc_q <= fit_acc;
      em_fit_tref_q <= fit_tref;
      em_enable_q <= cfg_enable;
      em_pitch_q <= cfg_pitch;
      em_nom_period_q <= cfg_nom_period;
      em_delay_q <= cfg_delay;
      em_wcount_last <= em_wcount;
      em_delay_last <= em_delay_q;
      em_count_stage1 <= em_wgray;
      em_count_stage2 <= em_count_stage1;
      em_count_binary <= count_decode(em_count_stage2);
      em_wcount <= em_count_binary;
      em_wcount_previous <= em_wcount[5:0];
      em_quad_stage1_n <= em_quad_sync_n;
      em_quad_stage2_n <= em_quad_stage1_n;

      reset_state = !em_quad_stage2_n || !em_enable_q;
      if (reset_state) begin
        em_anchor_known = 1'b0;
        em_takes_since_anchor = 0;
        em_period = em_nom_period_q;
        em_first_take = -1;
        expected_valid.delete();
        check_edge.delete();
        check_block.delete();
      end else if (em_wcount[5:0] == 6'd1 && em_wcount_previous == 6'd0) begin
        int latest;
        int block;

        // Map the 4-bit block number onto the absolute block
        latest = em_count / 64;
        block = latest - ((latest - int'(em_wcount[9:6])) & 15);
        evaluate_take(block);
        check_edge.push_back(core_edge + 60);
        check_block.push_back(block);
      end
    end
  end

  // Compare the take edges and the reset state of the read side, which carry
  // the latencies of the write count and quad status crossings
  logic em_reset_state;
  logic em_take;
  int   takes_checked = 0;

  assign em_reset_state = !em_quad_stage2_n || !em_enable_q;
  assign em_take = !em_reset_state && em_wcount[5:0] == 6'd1 && em_wcount_previous == 6'd0;

  always @(posedge clk_core) begin
    if (em_core_n) begin
      if (dut.u_phase.reset_state !== em_reset_state) begin
        fail($sformatf("read side reset state %b, expected %b", dut.u_phase.reset_state, em_reset_state));
      end
      if (dut.u_phase.take !== em_take) begin
        fail($sformatf("take %b, expected %b", dut.u_phase.take, em_take));
      end
      if (em_take) begin
        takes_checked++;
      end
    end
  end

  // Compare the velocity file and the period with the expectation once the
  // step of a take must have been written
  always @(posedge clk_core) begin
    if (check_edge.size() > 0 && core_edge >= check_edge[0]) begin
      int block;
      int entry;

      block = check_block.pop_front();
      void'(check_edge.pop_front());
      entry = block % 8;
      entries_checked++;
      if (dut.u_phase.u_step.file_valid[entry] !== expected_valid[block]) begin
        fail($sformatf("block %0d: velocity entry valid %b, expected %b",
                       block, dut.u_phase.u_step.file_valid[entry], expected_valid[block]));
      end else if (expected_valid[block] && dut.u_phase.u_step.file_step[entry] !== expected_step[block]) begin
        fail($sformatf("block %0d: step %h, expected %h",
                       block, dut.u_phase.u_step.file_step[entry], expected_step[block]));
      end
      if (sts_period !== em_period) begin
        fail($sformatf("sts_period %h, expected %h", sts_period, em_period));
      end
      periods_checked++;
    end
  end

  // Interpolator as the specification writes it
  function automatic logic [7:0] interpolate(input int taps [6], input int mu);
    int coefficient [4];
    int h;
    int word;

    for (int k = 0; k < 4; k++) begin
      coefficient[k] = 0;
      for (int j = 0; j < TAPS; j++) begin
        if (TAPS == 4) begin
          coefficient[k] += H4[k][j] * taps[j];
        end else if (TAPS == 5) begin
          coefficient[k] += H5[k][j] * taps[j];
        end else begin
          coefficient[k] += H6[k][j] * taps[j];
        end
      end
    end
    h = coefficient[3] * 16;
    h = coefficient[2] * 16 + ((h * mu) >>> 8);
    h = coefficient[1] * 16 + ((h * mu) >>> 8);
    h = coefficient[0] * 16 + ((h * mu) >>> 8);
    word = (h + (1 << (SCALE + 3))) >>> (SCALE + 4);
    if (word > 127) begin
      word = 127;
    end else if (word < -128) begin
      word = -128;
    end
    return 8'(word);
  endfunction

  // Output runs. Each resume starts a new expected sequence.
  typedef struct {
    longint first_edge;
    int     first_block;
    longint position;
    logic [27:0] step;
    bit     stopped;
    int     index;
  } run_t;

  run_t   current_run;
  run_t   next_run;
  bit     have_current = 1'b0;
  bit     have_next = 1'b0;
  bit     hand_check = 1'b0;
  int     resume_blocks [$];
  int     overrun_block;
  longint overrun_edge;
  bit     overrun_pending = 1'b0;
  logic [1:0] state_previous = 2'd0;

  always @(posedge clk_core) begin
    // Resume: the state register turned to run two edges before sts_state
    // shows it here
    if (sts_state == 2'd1) begin
      follow_seen++;
    end
    if (sts_state == 2'd2 && state_previous != 2'd2) begin
      int latest;
      int block;

      latest = em_count / 64;
      block = latest - ((latest - int'(sts_resume_block)) & 15);
      resumes++;
      resume_blocks.push_back(block);
      if (overrun_pending) begin
        overrun_pending = 1'b0;
        if (int'(sts_resume_block) != overrun_block) begin
          fail($sformatf("resume at block %0d after an overrun, expected %0d", sts_resume_block, overrun_block));
        end else if (core_edge - overrun_edge != 2) begin
          fail($sformatf("resume %0d edges after the overrun, expected 2", core_edge - overrun_edge));
        end
      end
      if (!expected_valid.exists(block) || !expected_valid[block]) begin
        fail($sformatf("resume at block %0d, which has no valid step", block));
      end
      next_run.first_edge = core_edge - 1 + NEW_RUN_EDGES;
      next_run.first_block = block;
      next_run.position = longint'(block) <<< 30;
      next_run.step = expected_step[block];
      next_run.stopped = 1'b0;
      next_run.index = 0;
      have_next = 1'b1;
    end
    state_previous <= sts_state;

    // An overrun follows from the block D behind the write count of its
    // cycle, and that block is due at once
    if (sts_overrun) begin
      overruns++;
      overrun_block = int'(10'(em_wcount_last - 10'(em_delay_last)) >> 6);
      overrun_edge = core_edge;
      overrun_pending = 1'b1;
    end

    if (det_valid) begin
      int taps [6];
      int sample;
      int mu;
      logic [63:0] wanted;
      longint advanced;

      if (have_next && core_edge >= next_run.first_edge) begin
        current_run = next_run;
        have_current = 1'b1;
        have_next = 1'b0;
      end

      if (!have_current || current_run.stopped) begin
        fail("word outside a run");
      end else begin
        sample = int'(current_run.position >>> 24);
        mu = int'(current_run.position[23:16]);
        for (int track = 0; track < 8; track++) begin
          for (int j = 0; j < 6; j++) begin
            int n;
            logic [63:0] word;

            n = sample - LEFT + j;
            word = sample_word(n);
            if (j >= TAPS || n < 64 * current_run.first_block) begin
              taps[j] = 0;
            end else begin
              taps[j] = int'($signed(word[8*track +: 8]));
            end
          end
          wanted[8*track +: 8] = interpolate(taps, mu);
        end
        words_checked++;
        if (det_data !== wanted) begin
          fail($sformatf("word %0d of the run from block %0d at x = %0d + %0d/2^24: %h, expected %h",
                         current_run.index, current_run.first_block, sample,
                         current_run.position[23:0], det_data, wanted));
        end

        // Hand-checked words of track 0 after a resume at sample 0
        if (hand_check && TAPS == 4 && current_run.first_block == 0 && current_run.index < 8) begin
          hand_checked++;
          if ($signed(det_data[7:0]) != HAND_WORDS[current_run.index]) begin
            fail($sformatf("hand-checked word %0d: %0d, expected %0d",
                           current_run.index, $signed(det_data[7:0]), HAND_WORDS[current_run.index]));
          end
        end

        // Advance, and take the step of a new block or stop
        advanced = current_run.position + longint'(current_run.step);
        if ((advanced >>> 30) != (current_run.position >>> 30)) begin
          int block;

          block = int'(advanced >>> 30);
          if (expected_valid.exists(block) && expected_valid[block]) begin
            current_run.step = expected_step[block];
          end else begin
            current_run.stopped = 1'b1;
          end
        end
        current_run.position = advanced;
        current_run.index++;
      end
    end
  end

  // Stimulus helpers
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_blocks(input int blocks);
    int target;
    target = em_count + 64 * blocks;
    while (em_count < target) begin
      @(posedge clk_core);
    end
  endtask

  task automatic set_fit(input bit valid, input logic [31:0] vel, input logic [31:0] acc,
                         input logic [39:0] tref);
    @(posedge clk_core);
    fit_valid <= valid;
    fit_vel <= vel;
    fit_acc <= acc;
    fit_tref <= tref;
  endtask

  task automatic set_pitch(input logic [31:0] pitch);
    @(posedge clk_core);
    cfg_pitch <= pitch;
  endtask

  task automatic release_quad();
    @(negedge clk_adc);
    #100;
    rst_adc_n = 1'b1;
  endtask

  task automatic expect_resume(input int block, input string phase);
    int resumes_before;
    int waited;

    resumes_before = resumes;
    waited = 0;
    while (resumes == resumes_before && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    if (resumes == resumes_before) begin
      fail($sformatf("%s: no resume", phase));
    end else if (resume_blocks[$] != block) begin
      fail($sformatf("%s: resumed at block %0d, expected %0d", phase, resume_blocks[$], block));
    end
  endtask

  task automatic report(input string phase);
    $display("%-34s words %0d, entries %0d, resumes %0d, overruns %0d, errors %0d",
             phase, words_checked, entries_checked, resumes, overruns, errors);
  endtask

  // Watchdog
  initial begin
    #20ms;
    fail("watchdog expired");
    $fatal(1, "FAIL tvr_part_tb TAPS=%0d", TAPS);
  end

  initial begin
    int words_before;
    int overruns_before;
    int follow_before;
    int edges;
    longint release_edge;

    $display("tvr_part_tb: TAPS = %0d", TAPS);

    // Core reset, then configuration with the read side disabled
    #100ns;
    @(posedge clk_core);
    rst_core_n <= 1'b1;
    wait_core(8);
    @(posedge clk_core);
    cfg_delay <= 9'd128;
    cfg_pitch <= PITCH_STEP_0P75;
    cfg_nom_period <= 18'h05555;
    set_fit(1'b1, 32'h0010_0000, 32'd0, 40'd0);
    wait_core(4);
    @(posedge clk_core);
    cfg_enable <= 1'b1;
    wait_core(4);

    // Resume at sample 0 after the quad reset, step 0.75
    hand_check = 1'b1;
    release_quad();
    expect_resume(0, "first resume");
    wait_blocks(30);
    hand_check = 1'b0;
    report("constant step 0.75");
    if (TAPS == 4 && hand_checked != 8) begin
      fail($sformatf("%0d hand-checked words seen, expected 8", hand_checked));
    end

    // Steps that change from block to block, with dt of both signs and then
    // clamped, past the first period measurement
    set_pitch(32'd104856);
    set_fit(1'b1, 32'h0010_0000, 32'd40000000, 40'(time_count + 40'd2000));
    wait_blocks(120);
    set_fit(1'b1, 32'h0010_0000, 32'hFFFF_FC18, 40'(time_count - 40'h40_0000_0000));
    wait_blocks(20);
    set_fit(1'b1, 32'h0010_0000, 32'd1000, 40'(time_count + 40'h10_0000_0000));
    wait_blocks(20);
    set_pitch(PITCH_STEP_1P0);
    set_fit(1'b1, 32'h0010_0000, 32'd0, 40'd0);
    wait_blocks(120);
    report("varying step, period measured");
    if (em_measurements == 0) begin
      fail("no period measurement");
    end

    // Follow the writer while the fit is invalid, resume at the first block
    // whose take sees it valid again
    follow_before = follow_seen;
    set_fit(1'b0, 32'h0010_0000, 32'd0, 40'd0);
    wait_blocks(8);
    words_before = words_checked;
    wait_blocks(4);
    if (words_checked != words_before) begin
      fail("words while the fit is invalid");
    end
    set_fit(1'b1, 32'h0010_0000, 32'd0, 40'd0);
    begin
      int first_valid;
      int resumes_before;

      resumes_before = resumes;
      wait_blocks(8);
      if (resumes == resumes_before) begin
        fail("no resume after the fit returned");
      end else begin
        first_valid = resume_blocks[$];
        if (!expected_valid[first_valid] || expected_valid[first_valid-1]) begin
          fail($sformatf("resume at block %0d is not the first valid block", first_valid));
        end
      end
    end
    if (follow_seen == follow_before) begin
      fail("follow state not seen");
    end
    report("fit invalid, follow");

    // Large steps skip samples, and a step of 16 or more is invalid
    set_pitch(32'd463114);
    wait_blocks(10);
    set_pitch(32'd1284486);
    wait_blocks(10);
    words_before = words_checked;
    set_pitch(32'd1485460);
    wait_blocks(10);
    if (expected_valid[em_count / 64 - 2]) begin
      fail("a step of 17 was taken as valid");
    end
    set_pitch(PITCH_STEP_1P0);
    wait_blocks(10);
    report("large steps");

    // Step 0.5 at 90 MHz: overruns, then recovery at step 1
    overruns_before = overruns;
    set_pitch(PITCH_STEP_0P5);
    wait_blocks(50);
    if (overruns == overruns_before) begin
      fail("no overrun at step 0.5");
    end
    set_pitch(PITCH_STEP_1P0);
    wait_blocks(12);
    overruns_before = overruns;
    words_before = words_checked;
    wait_blocks(20);
    if (overruns != overruns_before || words_checked == words_before) begin
      fail("read side did not recover from the overrun");
    end
    report("overrun and recovery");

    // Quad reset in mid-run with the clock stopped, then restart
    words_before = words_checked;
    wait_blocks(4);
    if (words_checked == words_before) begin
      fail("no output resumes_before the quad reset");
    end
    set_pitch(PITCH_STEP_0P75);
    @(posedge clk_core);
    #3001;
    rst_adc_n = 1'b0;
    edges = 0;
    while (edges < 4) begin
      @(posedge clk_core);
      edges++;
      #1;
    end
    if (det_valid) begin
      fail("det_valid still high 4 core edges after the quad reset");
    end
    words_before = words_checked;
    wait_core(4);
    if (!sts_quad_reset || sts_state != 2'd0) begin
      fail($sformatf("quad reset not seen (sts_quad_reset %b, sts_state %0d)", sts_quad_reset, sts_state));
    end
    adc_running = 1'b0;
    #3us;
    adc_running = 1'b1;
    #100ns;
    if (words_checked != words_before) begin
      fail("words during the quad reset");
    end
    hand_check = 1'b1;
    hand_checked = 0;
    release_quad();
    expect_resume(0, "resume after the quad reset");
    wait_blocks(20);
    hand_check = 1'b0;
    if (TAPS == 4 && hand_checked != 8) begin
      fail($sformatf("%0d hand-checked words after the restart, expected 8", hand_checked));
    end
    report("quad reset and restart");

    // Read side disabled and enabled again: the first take sets the follow
    // block, which is where output resumes
    @(posedge clk_core);
    cfg_enable <= 1'b0;
    wait_core(20);
    if (sts_state != 2'd0 || det_valid) begin
      fail("read side not in its reset state while disabled");
    end
    @(posedge clk_core);
    cfg_enable <= 1'b1;
    wait_core(100);
    expect_resume(em_first_take, "resume after enable");
    wait_blocks(10);
    report("disable and enable");

    // Slow format: 60 MHz, D = 256, step 0.6
    rst_adc_n = 1'b0;
    wait_core(8);
    adc_running = 1'b0;
    #1us;
    adc_high_ps = 8333;
    adc_low_ps = 8334;
    adc_running = 1'b1;
    @(posedge clk_core);
    cfg_delay <= 9'd256;
    cfg_nom_period <= 18'h08000;
    cfg_pitch <= 32'd78643;
    cfg_enable <= 1'b0;
    wait_core(4);
    @(posedge clk_core);
    cfg_enable <= 1'b1;
    wait_core(4);
    release_quad();
    release_edge = core_edge;
    words_before = words_checked;
    while (words_checked == words_before && core_edge < release_edge + 2000) begin
      @(posedge clk_core);
    end
    $display("first word %0d core cycles after the quad reset release", core_edge - release_edge);
    if (core_edge - release_edge >= 800) begin
      fail("no valid output within 800 core cycles of the restart");
    end
    if (resume_blocks[$] != 0) begin
      fail($sformatf("restart at 60 MHz resumed at block %0d", resume_blocks[$]));
    end
    wait_blocks(40);
    report("60 MHz, D = 256");

    // Every check must have run
    if (words_checked == 0 || entries_checked == 0 || periods_checked == 0 || takes_checked == 0) begin
      fail("a check did not run");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL tvr_part_tb TAPS=%0d: %0d errors", TAPS, errors);
    end
    $display("takes %0d, hand-checked words %0d", takes_checked, hand_checked);
    $display("PASS tvr_part_tb TAPS=%0d", TAPS);
    $finish;
  end

endmodule
