// Fit lane window state

module tvr_fit_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic [5:0]  step,
  input  logic [5:0]  step_next,
  input  logic [39:0] stamp_time,
  input  logic [23:0] stamp_stripe,
  input  logic        svo_reset,
  input  logic [3:0]  cfg_scale,
  input  logic [23:0] cfg_timeout,
  /* verilator lint_off UNUSEDSIGNAL */
  // The leaving stamp needs only the low bits of its time and position
  input  logic [63:0] sram_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        sram_enable,
  output logic        sram_write,
  output logic [5:0]  sram_address,
  output logic [63:0] sram_write_data,
  output logic        x_set,
  output logic [15:0] u_x,
  output logic [15:0] u_y,
  output logic [15:0] u_leave,
  output logic [9:0]  y_x,
  output logic [9:0]  y_y,
  output logic [9:0]  y_leave,
  output logic        restart_x,
  output logic        restart_y,
  output logic        restart_now,
  output logic        solve_enable,
  output logic [6:0]  solve_count,
  output logic [3:0]  scale,
  output logic [39:0] last_time,
  output logic [6:0]  count,
  output logic        clear
);

  // Edges after the capture edge, as the step held before them
  localparam logic [5:0] STEP_NEW_TERMS = 6'd1;
  localparam logic [5:0] STEP_READ = 6'd2;
  localparam logic [5:0] STEP_LEAVE_TERMS = 6'd3;
  localparam logic [5:0] STEP_SEARCH_LAST = 6'd8;
  localparam logic [5:0] STEP_ACCEPT = 6'd9;
  localparam logic [5:0] STEP_WRITTEN = 6'd10;

  localparam logic [6:0] WINDOW = 7'd64;
  localparam logic [6:0] MIN_STAMPS = 7'd8;

  logic        accept;
  logic        new_terms;
  logic        read_capture;
  logic        leave_terms;
  logic        search;

  // Decode the steps one edge early, so the strobes leave registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_terms <= 1'b0;
      read_capture <= 1'b0;
      leave_terms <= 1'b0;
      search <= 1'b0;
      accept <= 1'b0;
    end else begin
      new_terms <= (step_next == STEP_NEW_TERMS);
      read_capture <= (step_next == STEP_READ);
      leave_terms <= (step_next == STEP_LEAVE_TERMS);
      search <= (step_next >= STEP_NEW_TERMS) && (step_next <= STEP_SEARCH_LAST);
      accept <= (step_next == STEP_ACCEPT);
    end
  end

  // Lane state
  logic [5:0]  slot;
  logic [23:0] last_stripe;
  logic [23:0] last_pos;
  logic [24:0] interval;
  logic        known;
  logic        live;
  logic [6:0]  young_count;
  logic [23:0] idle_cycles;
  logic [39:0] epoch_time [2];
  logic [9:0]  epoch_pos [2];

  // Stamp in process
  logic [24:0] gap;
  logic        gap_large;
  logic [2:0]  stripes;
  logic        leave;
  logic        span_exceeded;
  logic [30:0] leave_time;
  logic [9:0]  leave_pos;
  logic [29:0] threshold;
  logic        above_lower;
  logic        found;
  logic [2:0]  missed;

  // Take the stamp at the edge after its capture
  logic        start_clock;
  logic [39:0] gap_full;
  logic [23:0] stripes_full;
  logic        x_set_next;

  assign x_set_next = (young_count == WINDOW - 7'd1) ? ~live : live;

  assign gap_full = stamp_time - last_time;
  assign stripes_full = stamp_stripe - last_stripe;

  tvr_clock_gate u_start_gate (
    .clk(clk),
    .enable(start),
    .test_enable(test_enable),
    .gclk(start_clock)
  );

  always_ff @(posedge start_clock or negedge rst_n) begin
    if (!rst_n) begin
      last_time <= '0;
      last_stripe <= '0;
      gap <= '0;
      gap_large <= 1'b0;
      stripes <= '0;
      x_set <= 1'b0;
      leave <= 1'b0;
    end else begin
      last_time <= stamp_time;
      last_stripe <= stamp_stripe;
      gap <= gap_full[24:0];
      gap_large <= (gap_full[39:25] != '0);
      stripes <= (stripes_full > 24'd5) ? 3'd5 : stripes_full[2:0];
      x_set <= x_set_next;
      leave <= (count == WINDOW) && (young_count != WINDOW - 7'd1);
    end
  end

  // Time since an epoch, in units of 2^scale core cycles: the new stamp
  // against X, then against Y, then the leaving stamp against X. The
  // difference is held for one edge before it is scaled.
  logic        y_terms;
  logic        epoch_select;
  logic [39:0] since;
  logic        since_clock;
  logic [30:0] since_low;
  logic        since_high;
  logic        since_live;
  logic        x_scaled;
  logic        y_scaled;
  logic        leave_scaled;
  logic [15:0] scaled;
  logic [14:0] span_mask;
  logic        span_bit;

  assign y_terms = read_capture;

  // Register the epoch select beside x_set, so that x_set's loads stay off
  // the subtraction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_select <= 1'b0;
    end else if (start) begin
      epoch_select <= x_set_next;
    end else if (step_next == STEP_READ) begin
      epoch_select <= ~x_set;
    end else begin
      epoch_select <= x_set;
    end
  end

  // The leaving stamp was in the window, so its difference needs no span
  // check and only its low bits are kept
  assign since = (leave_terms ? 40'(leave_time) : last_time) - epoch_time[epoch_select];

  tvr_clock_gate u_since_gate (
    .clk(clk),
    .enable(new_terms || y_terms || leave_terms),
    .test_enable(test_enable),
    .gclk(since_clock)
  );

  // Keep the bits that a scale up to 15 can reach, and whether any above
  // them is set
  always_ff @(posedge since_clock) begin
    since_low <= since[30:0];
    since_high <= (since[39:31] != '0);
    since_live <= (epoch_select == live);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_scaled <= 1'b0;
      y_scaled <= 1'b0;
      leave_scaled <= 1'b0;
    end else begin
      x_scaled <= new_terms;
      y_scaled <= y_terms;
      leave_scaled <= leave_terms;
    end
  end

  assign scaled = 16'(since_low >> scale);
  assign span_mask = 15'h7FFF << scale;
  assign span_bit = since_high || ((since_low[30:16] & span_mask) != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_exceeded <= 1'b0;
    end else if ((x_scaled || y_scaled) && since_live) begin
      span_exceeded <= span_bit;
    end
  end

  logic x_term_clock;
  logic y_term_clock;

  tvr_clock_gate u_x_term_gate (
    .clk(clk),
    .enable(x_scaled),
    .test_enable(test_enable),
    .gclk(x_term_clock)
  );

  always_ff @(posedge x_term_clock) begin
    u_x <= scaled;
  end

  tvr_clock_gate u_y_term_gate (
    .clk(clk),
    .enable(y_scaled),
    .test_enable(test_enable),
    .gclk(y_term_clock)
  );

  always_ff @(posedge y_term_clock) begin
    u_y <= scaled;
  end

  // Leaving stamp, read from the slot that the new stamp replaces
  logic read_clock;
  logic leave_clock;

  tvr_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_capture),
    .test_enable(test_enable),
    .gclk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    leave_time <= sram_read_data[54:24];
    leave_pos <= sram_read_data[9:0];
  end

  tvr_clock_gate u_leave_gate (
    .clk(clk),
    .enable(leave_scaled),
    .test_enable(test_enable),
    .gclk(leave_clock)
  );

  always_ff @(posedge leave_clock) begin
    u_leave <= leave ? scaled : '0;
    y_leave <= leave ? (leave_pos - epoch_pos[x_set]) : '0;
  end

  // Find m with (4m-1)I <= 4 gap <= (4m+1)I, one bound per edge
  logic [26:0] gap_times_four;
  logic [29:0] interval_twice;
  logic        at_upper;
  logic [30:0] margin;
  logic        at_or_above;
  logic        at_or_below;

  assign gap_times_four = {gap, 2'b00};
  assign interval_twice = {4'd0, interval, 1'b0};
  assign at_upper = ~step[0];
  assign margin = 31'(gap_times_four) - 31'(threshold);
  assign at_or_above = ~margin[30];
  assign at_or_below = margin[30] || (margin == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '0;
      above_lower <= 1'b0;
      found <= 1'b0;
      missed <= '0;
    end else if (start) begin
      threshold <= 30'(interval) + interval_twice;
      above_lower <= 1'b0;
      found <= 1'b0;
      missed <= '0;
    end else if (search) begin
      threshold <= threshold + interval_twice;
      if (!at_upper) begin
        above_lower <= at_or_above;
      end else if (!found && above_lower && at_or_below) begin
        found <= 1'b1;
        missed <= 3'(step[5:1]);
      end
    end
  end

  // Accept the stamp: missed stripes, clears, update and hand-over
  logic        empty;
  logic [6:0]  base_count;
  logic [2:0]  stripe_step;
  logic        uncertain;
  logic        fresh;
  logic        handover;
  logic [23:0] pos;
  logic [6:0]  count_next;

  assign empty = svo_reset || ((count != '0) && (idle_cycles >= cfg_timeout));
  assign base_count = empty ? '0 : count;
  assign stripe_step = known ? missed : 3'd1;
  assign uncertain = gap_large || (known ? (!found || (missed < stripes)) : (stripes != 3'd1));
  assign fresh = (base_count == '0) || uncertain || span_exceeded;
  assign handover = !fresh && (young_count == WINDOW - 7'd1);
  assign pos = fresh ? last_stripe : (last_pos + 24'(stripe_step));
  assign count_next = fresh ? 7'd1 : ((base_count == WINDOW) ? WINDOW : base_count + 7'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      known <= 1'b0;
      idle_cycles <= '0;
      clear <= 1'b0;
    end else if (accept) begin
      count <= count_next;
      known <= !fresh;
      idle_cycles <= '0;
      clear <= (base_count != '0) && uncertain;
    end else begin
      if (empty) begin
        count <= '0;
        known <= 1'b0;
      end
      if (idle_cycles != '1) begin
        idle_cycles <= idle_cycles + 24'd1;
      end
      clear <= 1'b0;
    end
  end

  logic accept_clock;

  tvr_clock_gate u_accept_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(test_enable),
    .gclk(accept_clock)
  );

  always_ff @(posedge accept_clock or negedge rst_n) begin
    if (!rst_n) begin
      interval <= '0;
      last_pos <= '0;
      live <= 1'b0;
      young_count <= '0;
      scale <= '0;
      solve_enable <= 1'b0;
      solve_count <= '0;
    end else begin
      if (!fresh && (!known || (missed == 3'd1))) begin
        interval <= gap;
      end
      last_pos <= pos;
      live <= x_set;
      young_count <= (fresh || handover) ? 7'd1 : young_count + 7'd1;
      if (fresh) begin
        scale <= cfg_scale;
      end
      solve_enable <= !fresh && (count_next >= MIN_STAMPS);
      solve_count <= count_next;
    end
  end

  // A restarting set takes zero in every update written after the accept
  // edge, and a fresh window clears X one edge after the accept edge. The
  // sums are seen only inside the lane, so the clear may lag by that edge,
  // which keeps the timeout compare off the sum registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_x <= 1'b0;
      restart_y <= 1'b0;
    end else if (start) begin
      restart_x <= 1'b0;
      restart_y <= 1'b0;
    end else if (accept) begin
      restart_x <= fresh;
      restart_y <= fresh || handover;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_now <= 1'b0;
    end else begin
      restart_now <= accept && fresh;
    end
  end

  // Position terms of the new stamp; a restarting set ignores them, so they
  // need not wait for the clear decision
  logic [9:0] pos_if_kept;

  assign pos_if_kept = last_pos[9:0] + 10'(stripe_step);

  always_ff @(posedge accept_clock) begin
    y_x <= pos_if_kept - epoch_pos[x_set];
    y_y <= pos_if_kept - epoch_pos[~x_set];
  end

  // Epochs: both restart on a fresh window, the young set alone on a hand-over
  for (genvar set = 0; set < 2; set++) begin : g_epoch
    logic        epoch_load;
    logic        epoch_clock;
    logic [39:0] time_value;
    logic [9:0]  pos_value;

    assign epoch_load = accept && (fresh || (handover && (x_set != 1'(set))));

    tvr_clock_gate u_gate (
      .clk(clk),
      .enable(epoch_load),
      .test_enable(test_enable),
      .gclk(epoch_clock)
    );

    always_ff @(posedge epoch_clock or negedge rst_n) begin
      if (!rst_n) begin
        time_value <= '0;
        pos_value <= '0;
      end else begin
        time_value <= last_time;
        pos_value <= pos[9:0];
      end
    end

    assign epoch_time[set] = time_value;
    assign epoch_pos[set] = pos_value;
  end

  // Ring: read the leaving slot at the edge after the start, write after the accept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      slot <= '0;
    end else begin
      sram_enable <= start || accept;
      sram_write <= accept;
      if (step == STEP_WRITTEN) begin
        slot <= slot + 6'd1;
      end
    end
  end

  assign sram_address = slot;
  assign sram_write_data = {last_time, last_pos};

endmodule
