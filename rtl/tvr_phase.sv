// Read-side phase control

module tvr_phase #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  wcount,
  input  logic        quad_reset,
  input  logic        fit_valid,
  input  logic [31:0] fit_vel,
  input  logic [31:0] fit_acc,
  input  logic [39:0] fit_tref,
  input  logic        cfg_enable,
  input  logic [8:0]  cfg_delay,
  input  logic [31:0] cfg_pitch,
  input  logic [17:0] cfg_nom_period,
  output logic [2:0]  stamp_entry,
  input  logic [39:0] stamp_time,
  input  logic        stamp_valid,
  output logic [8:0]  read_addr,
  output logic        read_enable,
  output logic        token_fetch,
  output logic        token_issue,
  output logic        token_zero,
  output logic [7:0]  token_mu,
  output logic        reset_state,
  output logic        running,
  output logic        overrun_event,
  output logic [1:0]  state,
  output logic [3:0]  resume_block,
  output logic [17:0] period
);

  localparam int LEFT = (TAPS - 1) / 2;
  localparam int RIGHT = TAPS - 1 - LEFT;
  localparam int LAG_LIMIT = 512 - TAPS - 8;

  localparam logic [1:0] STATE_RESET = 2'd0;
  localparam logic [1:0] STATE_FOLLOW = 2'd1;
  localparam logic [1:0] STATE_RUN = 2'd2;

  logic [5:0]  wcount_low_previous;
  logic        take;
  logic [39:0] stamp_time_early;
  logic        stamp_valid_early;
  logic        following;
  logic        follow_known;
  logic [3:0]  follow_block;
  logic [9:0]  delay;
  logic [9:0]  lag_follow;
  logic [9:0]  lag_next;
  logic        resume;
  logic        advance;
  logic [2:0]  read_entry;
  logic        entry_valid;
  logic [27:0] entry_step;
  logic [33:0] position;
  logic [27:0] step;
  logic [9:0]  fetch_next;
  logic [1:0]  fill_left;
  logic        blocked;
  logic [9:0]  sample;
  logic [9:0]  lag_sample;
  logic        overrun;
  logic        active;
  logic [9:0]  ahead;
  logic        jump;
  logic [9:0]  fetch_address;
  logic [9:0]  last_sample;
  logic [9:0]  first_sample;
  logic        fetch_done;
  logic        fetch_last;
  logic        ready_next;
  logic        ready_first;
  logic        fetch_ready;
  logic        fetch;
  logic        issue;
  logic [33:0] position_advanced;
  logic        crossing;
  logic [3:0]  overrun_block;

  // Reset state of the read side
  assign reset_state = quad_reset || !cfg_enable;
  assign following = !reset_state && (state != STATE_RUN);
  assign running = !reset_state && (state == STATE_RUN);

  // Take a block when the write count first passes its first sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wcount_low_previous <= '0;
    end else begin
      wcount_low_previous <= wcount[5:0];
    end
  end

  assign take = !reset_state && (wcount[5:0] == 6'd1) && (wcount_low_previous == 6'd0);

  // Read the block stamp one edge ahead of its take, when the write count
  // reads 64b. The entry was written before that count could be seen, so it
  // is already stable, and the take then starts from a register instead of
  // an 8-way select across the crossing.
  assign stamp_entry = wcount[8:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_valid_early <= 1'b0;
    end else begin
      stamp_valid_early <= stamp_valid;
    end
  end

  always_ff @(posedge clk) begin
    stamp_time_early <= stamp_time;
  end

  // Read the entry of the follow block, or of the next block while running
  assign read_entry = (state == STATE_RUN) ? position[32:30] + 3'd1 : follow_block[2:0];

  tvr_step_unit u_step (
    .clk(clk),
    .rst_n(rst_n),
    .clear(reset_state),
    .take(take),
    .take_entry(wcount[8:6]),
    .stamp_time(stamp_time_early),
    .stamp_valid(stamp_valid_early),
    .fit_valid(fit_valid),
    .fit_vel(fit_vel),
    .fit_acc(fit_acc),
    .fit_tref(fit_tref),
    .pitch(cfg_pitch),
    .nom_period(cfg_nom_period),
    .read_entry(read_entry),
    .entry_valid(entry_valid),
    .entry_step(entry_step),
    .period(period)
  );

  // Follow the writer until a block with a valid step is due
  assign delay = {1'b0, cfg_delay};
  assign lag_follow = wcount - {follow_block, 6'd0};
  assign lag_next = wcount - {follow_block + 4'd1, 6'd0};
  assign resume = following && follow_known && entry_valid && (lag_follow >= delay);
  assign advance = following && follow_known && !entry_valid && (lag_next >= delay);

  // Check the lag of the next output
  assign sample = position[33:24];
  assign lag_sample = wcount - sample;
  assign overrun = running && (lag_sample > 10'(LAG_LIMIT));
  assign active = running && !blocked && !overrun;

  // Pick the next SRAM address. A large step skips samples that no output
  // uses, so only the taps of the next output are ever read. Both candidate
  // addresses are checked against the writer in parallel to keep the issue
  // decision short.
  assign last_sample = sample + 10'(RIGHT);
  assign fetch_done = fetch_next == last_sample + 10'd1;
  assign fetch_last = fetch_next == last_sample;
  assign ahead = last_sample + 10'd1 - fetch_next;
  assign jump = ahead > 10'(TAPS);
  assign first_sample = sample - 10'(LEFT);
  assign ready_next = (wcount - fetch_next) >= delay;
  assign ready_first = (wcount - first_sample) >= delay;
  assign fetch_address = jump ? first_sample : fetch_next;
  assign fetch_ready = jump ? ready_first : ready_next;
  assign fetch = active && !fetch_done && fetch_ready;
  assign issue = active && (fetch_done || (fetch_last && ready_next));

  assign read_addr = fetch_address[8:0];
  assign read_enable = fetch && (fill_left == 2'd0);

  // Advance the accumulator by one step per output
  assign position_advanced = position + {6'd0, step};
  assign crossing = position_advanced[33:30] != position[33:30];
  assign overrun_block = 4'((wcount - delay) >> 6);

  // Read-side state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_RESET;
      follow_known <= 1'b0;
      follow_block <= '0;
      blocked <= 1'b0;
      resume_block <= '0;
    end else if (reset_state) begin
      state <= STATE_RESET;
      follow_known <= 1'b0;
      blocked <= 1'b0;
    end else if (state != STATE_RUN) begin
      state <= STATE_FOLLOW;
      if (!follow_known) begin
        if (take) begin
          follow_known <= 1'b1;
          follow_block <= wcount[9:6];
        end
      end else if (resume) begin
        state <= STATE_RUN;
        resume_block <= follow_block;
      end else if (advance) begin
        follow_block <= follow_block + 4'd1;
      end
    end else if (overrun) begin
      state <= STATE_FOLLOW;
      follow_block <= overrun_block;
      blocked <= 1'b0;
    end else if (blocked) begin
      state <= STATE_FOLLOW;
      follow_block <= position[33:30];
      blocked <= 1'b0;
    end else if (issue && crossing && !entry_valid) begin
      blocked <= 1'b1;
    end
  end

  // Accumulator, step in use and next read address. A resume starts the
  // reads LEFT samples early and feeds zeros for them instead of SRAM words,
  // so the taps before the resume sample read as zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      step <= '0;
      fetch_next <= '0;
      fill_left <= '0;
    end else if (resume) begin
      position <= {follow_block, 30'd0};
      step <= entry_step;
      fetch_next <= {follow_block, 6'd0} - 10'(LEFT);
      fill_left <= 2'(LEFT);
    end else if (active) begin
      if (fetch) begin
        fetch_next <= fetch_address + 10'd1;
        if (fill_left != 2'd0) begin
          fill_left <= fill_left - 2'd1;
        end
      end
      if (issue) begin
        position <= position_advanced;
        if (crossing && entry_valid) begin
          step <= entry_step;
        end
      end
    end
  end

  // Tokens for the window and the lanes
  assign token_fetch = fetch;
  assign token_issue = issue;
  assign token_zero = fetch && (fill_left != 2'd0);
  assign token_mu = position[23:16];
  assign overrun_event = overrun;

endmodule
