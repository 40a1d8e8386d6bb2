// Revati-TVR reference model

// The read side keeps its own state in blocking assignments, read only by its own block.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */

module tvr_model
  import tvr_model_pkg::*;
#(
  parameter int TAPS = 4
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_svo,
  input  logic         rst_svo_n,
  input  logic [7:0]   svo_band0,
  input  logic [7:0]   svo_band1,
  input  logic         clk_adc0,
  input  logic         clk_adc1,
  input  logic         clk_adc2,
  input  logic         clk_adc3,
  input  logic         rst_adc0_n,
  input  logic         rst_adc1_n,
  input  logic         rst_adc2_n,
  input  logic         rst_adc3_n,
  input  logic [63:0]  adc0_data,
  input  logic [63:0]  adc1_data,
  input  logic [63:0]  adc2_data,
  input  logic [63:0]  adc3_data,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  input  logic [143:0] wbus_in,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [9:0]   scan_in,
  output logic         exp_reg_ack,
  output logic [31:0]  exp_reg_rdata,
  output logic         exp_irq,
  output logic [143:0] exp_wbus_out
);

  localparam int L = (TAPS - 1) / 2;
  localparam int LAG_LIMIT = 512 - TAPS - 8;
  localparam int LANE_LATENCY = 64;
  localparam int ACCEPT_DELAY = 10;

  // Testbench view
  model_word_t det_q[4][$];
  int unsigned segment[4];
  bit overrun_model_enable = 1;
  model_fit_t fit_log[$];
  model_stamp_t stamp_log[$];
  logic [1:0] state[4];
  int unsigned words_expected[4];
  bit fit_valid;

  bit resync_request[4];
  int unsigned resync_block[4];
  bit overrun_seen;

  wire unused_scan = &{1'b0, scan_en, scan_in};

  // Core reset synchronizer and retiming
  logic core_sync1;
  logic core_sync2;
  logic core_retime;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_sync1 <= 1'b0;
      core_sync2 <= 1'b0;
    end else begin
      core_sync1 <= 1'b1;
      core_sync2 <= core_sync1;
    end
  end

  always_ff @(posedge clk_core or negedge core_sync2) begin
    if (!core_sync2) core_retime <= 1'b0;
    else core_retime <= 1'b1;
  end

  // The partitions retime the same synchronized reset, so one signal serves every region.
  wire core_rst_n = test_mode ? rst_core_n : core_retime;

  // Servo reset status in clk_core
  logic svo_status_sync1;
  logic svo_status_sync2;
  logic svo_status1 = 1'b0;
  logic svo_status2 = 1'b0;

  always_ff @(posedge clk_core or negedge rst_svo_n) begin
    if (!rst_svo_n) begin
      svo_status_sync1 <= 1'b0;
      svo_status_sync2 <= 1'b0;
    end else begin
      svo_status_sync1 <= 1'b1;
      svo_status_sync2 <= svo_status_sync1;
    end
  end

  always_ff @(posedge clk_core) begin
    svo_status1 <= svo_status_sync2;
    svo_status2 <= svo_status1;
  end

  wire svo_in_reset = !svo_status2;

  // Model edge count
  longint unsigned core_edges = 0;

  always_ff @(posedge clk_core) core_edges <= core_edges + 1;

  // Spine registers
  logic [39:0]  core_time;
  logic [39:0]  tbase_gray;
  logic         rq_sync1;
  logic         rq_sync2;
  logic         ack_q;
  logic [31:0]  rdata_q;
  logic         irq_q;
  logic [143:0] wbus_first;
  logic [143:0] wbus_second;

  logic [7:0]   ctrl;
  logic [31:0]  svo_cfg;
  logic [3:0]   fit_scale;
  logic [23:0]  fit_timeout;
  logic [8:0]   rd_delay;
  logic [31:0]  pitch;
  logic [8:0]   irq_en;
  logic [8:0]   status;
  logic [17:0]  nom_period [4];
  logic [23:0]  stripe_preset;
  logic [7:0]   time_hi;
  logic [7:0]   drop_count [2];
  logic [7:0]   clear_count [2];

  // Stamp crossing core side
  logic [1:0]   sreq_sync1;
  logic [1:0]   sreq_sync2;
  logic [1:0]   sreq_seen;
  logic [1:0]   sack;
  logic [1:0]   drop_sync1;
  logic [1:0]   drop_sync2;
  logic [1:0]   drop_sync3;

  // Lanes
  lane_t        lane [2];
  logic [63:0]  stamp_ring [2][64];
  logic [24:0]  idle_cycles [2];
  logic [1:0]   pend_valid;
  longint unsigned pend_start [2];
  logic [1:0]   started;
  longint unsigned start_edge [2];
  logic [1:0]   accept_valid;
  longint unsigned accept_edge [2];
  logic [63:0]  accept_stamp [2];
  logic [1:0]   drop_delay1;
  logic [1:0]   drop_delay2;
  logic [1:0]   clear_delay;
  logic [1:0]   pend_ok;
  logic [31:0]  pend_vel [2];
  logic [31:0]  pend_acc [2];
  logic [39:0]  pend_tref [2];
  logic [1:0]   lane_done;
  logic [31:0]  lane_vel [2];
  logic [31:0]  lane_acc [2];
  logic [39:0]  lane_tref [2];

  // Fit broadcast
  logic [31:0]  bc_vel;
  logic [31:0]  bc_acc;
  logic [39:0]  bc_tref;
  logic         bc_band;
  logic [7:0]   bc_seq;
  logic [24:0]  bc_age;
  logic         bc_loaded;
  logic         fit_valid_prev;

  assign fit_valid = bc_loaded && (bc_age < 25'(fit_timeout));

  // Servo side signals
  logic [1:0]   svo_req;
  logic [1:0]   svo_drop_toggle;
  logic [63:0]  svo_hold [2];

  // Partition status, from the partition blocks
  wire  [3:0]   part_overrun;
  wire  [31:0]  part_pstat [4];

  // Register read value
  function automatic logic [31:0] read_value(logic [7:0] addr);
    case (addr)
      8'h00: return 32'h54565231;
      8'h01: return {24'd0, ctrl};
      8'h02: return svo_cfg;
      8'h03: return {fit_timeout, 4'd0, fit_scale};
      8'h04: return {23'd0, rd_delay};
      8'h05: return pitch;
      8'h06: return {23'd0, irq_en};
      8'h07: return {23'd0, status};
      8'h08, 8'h09, 8'h0a, 8'h0b: return {14'd0, nom_period[addr[1:0]]};
      8'h0c: return {8'd0, stripe_preset};
      8'h10: return {1'b0, lane[1].count, 1'b0, lane[0].count, 6'd0, fit_valid, bc_band, bc_seq};
      8'h11: return bc_vel;
      8'h12: return bc_acc;
      8'h13: return bc_tref[31:0];
      8'h14: return {24'd0, bc_tref[39:32]};
      8'h15: return core_time[31:0];
      8'h16: return {24'd0, time_hi};
      8'h17: return {clear_count[1], clear_count[0], drop_count[1], drop_count[0]};
      8'h18, 8'h19, 8'h1a, 8'h1b: return part_pstat[addr[1:0]];
      default: return 32'd0;
    endcase
  endfunction

  // Registers whose read timing the model predicts
  function automatic bit reg_exact(logic [7:0] addr);
    if (addr >= 8'h18 && addr <= 8'h1b) return 1'b0;
    if (addr == 8'h07 && overrun_seen) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [7:0] saturating_add(logic [7:0] value, int amount);
    int sum;
    sum = int'(value) + amount;
    return (sum > 255) ? 8'hff : 8'(sum);
  endfunction

  // Spine logic
  always @(posedge clk_core or negedge core_rst_n) begin : spine
    logic         access;
    logic [8:0]   status_set;
    logic [8:0]   status_clear;
    logic [1:0]   take;
    int           take_band;
    int           drop_events [2];
    int           clear_events [2];
    lane_t        next_lane;
    lane_t        updated;
    logic         capture;
    logic         busy;
    logic [39:0]  stamp_t;
    logic [23:0]  stamp_s;
    bit           uncertain;
    bit           solved;
    logic [31:0]  solved_vel;
    logic [31:0]  solved_acc;
    logic [8:0]   delay_value;
    model_fit_t   fit_entry;
    model_stamp_t stamp_entry;

    if (!core_rst_n) begin
      core_time <= '0;
      tbase_gray <= '0;
      rq_sync1 <= 1'b0;
      rq_sync2 <= 1'b0;
      ack_q <= 1'b0;
      rdata_q <= '0;
      irq_q <= 1'b0;
      wbus_first <= '0;
      wbus_second <= '0;
      ctrl <= 8'h08;
      svo_cfg <= 32'h00308080;
      fit_scale <= 4'd0;
      fit_timeout <= 24'h010000;
      rd_delay <= 9'd128;
      pitch <= 32'h02000000;
      irq_en <= '0;
      status <= '0;
      for (int q = 0; q < 4; q++) nom_period[q] <= 18'h05555;
      stripe_preset <= '0;
      time_hi <= '0;
      sreq_sync1 <= '0;
      sreq_sync2 <= '0;
      sreq_seen <= '0;
      sack <= '0;
      drop_sync1 <= '0;
      drop_sync2 <= '0;
      drop_sync3 <= '0;
      for (int b = 0; b < 2; b++) begin
        drop_count[b] <= '0;
        clear_count[b] <= '0;
        lane[b] <= '0;
        idle_cycles[b] <= '0;
        pend_start[b] <= 0;
        start_edge[b] <= 0;
        accept_edge[b] <= 0;
        accept_stamp[b] <= '0;
        pend_vel[b] <= '0;
        pend_acc[b] <= '0;
        pend_tref[b] <= '0;
        lane_vel[b] <= '0;
        lane_acc[b] <= '0;
        lane_tref[b] <= '0;
      end
      pend_valid <= '0;
      started <= '0;
      accept_valid <= '0;
      drop_delay1 <= '0;
      drop_delay2 <= '0;
      clear_delay <= '0;
      pend_ok <= '0;
      lane_done <= '0;
      bc_vel <= '0;
      bc_acc <= '0;
      bc_tref <= '0;
      bc_band <= 1'b0;
      bc_seq <= '0;
      bc_age <= '0;
      bc_loaded <= 1'b0;
      fit_valid_prev <= 1'b0;
    end else begin
      status_set = '0;

      // time base
      core_time <= core_time + 40'd1;
      tbase_gray <= gray40(core_time + 40'd1);

      // write bus
      wbus_first <= wbus_in;
      wbus_second <= wbus_first;

      // stamp request and drop toggle synchronizers
      sreq_sync1 <= svo_req;
      sreq_sync2 <= sreq_sync1;
      sreq_seen <= sreq_sync2;
      drop_sync1 <= svo_drop_toggle;
      drop_sync2 <= drop_sync1;
      drop_sync3 <= drop_sync2;

      // lanes
      for (int b = 0; b < 2; b++) begin
        drop_events[b] = (drop_sync2[b] != drop_sync3[b] && !svo_in_reset) ? 1 : 0;
        clear_events[b] = 0;

        // Drop a result in flight while the servo reset status clears the lanes.
        if (svo_in_reset) begin
          lane_done[b] <= 1'b0;
          pend_valid[b] <= 1'b0;
        end else if (pend_valid[b] && core_edges - pend_start[b] == longint'(LANE_LATENCY)) begin
          lane_done[b] <= pend_ok[b];
          if (pend_ok[b]) begin
            lane_vel[b] <= pend_vel[b];
            lane_acc[b] <= pend_acc[b];
            lane_tref[b] <= pend_tref[b];
          end
          pend_valid[b] <= 1'b0;
        end else begin
          lane_done[b] <= 1'b0;
        end

        // empty the window on the servo reset status or a timeout
        next_lane = lane[b];
        if (svo_in_reset || (lane[b].count != 0 && idle_cycles[b] >= 25'(fit_timeout))) begin
          next_lane.count = '0;
          next_lane.interval_known = 1'b0;
        end

        // capture and accept a stamp
        capture = !svo_in_reset && sreq_seen[b] && !sack[b];
        if (svo_in_reset) sack[b] <= 1'b0;
        else if (capture) sack[b] <= 1'b1;
        else if (!sreq_seen[b]) sack[b] <= 1'b0;

        // A capture within LANE_LATENCY edges of the last accepted one is dropped.
        // The lane takes the stamp into its state ACCEPT_DELAY edges after capture.
        busy = started[b] && (core_edges - start_edge[b] < longint'(LANE_LATENCY));
        drop_delay1[b] <= capture && busy;
        drop_delay2[b] <= drop_delay1[b];
        if (drop_delay2[b]) drop_events[b]++;
        if (capture && !busy) begin
          started[b] <= 1'b1;
          start_edge[b] <= core_edges;
          accept_valid[b] <= 1'b1;
          accept_edge[b] <= core_edges + longint'(ACCEPT_DELAY);
          accept_stamp[b] <= svo_hold[b];
          pend_valid[b] <= 1'b1;
          pend_start[b] <= core_edges;
          pend_ok[b] <= 1'b0;
          stamp_entry.\time = longint'(core_time);
          stamp_entry.stamp_time = svo_hold[b][63:24];
          stamp_entry.stripe = svo_hold[b][23:0];
          stamp_entry.band = (b == 1);
          stamp_log.push_back(stamp_entry);
        end
        clear_delay[b] <= 1'b0;
        if (clear_delay[b]) clear_events[b] = 1;
        if (accept_valid[b] && core_edges == accept_edge[b]) begin
          stamp_t = accept_stamp[b][63:24];
          stamp_s = accept_stamp[b][23:0];
          updated = lane_accept(next_lane, stamp_t, stamp_s, stamp_ring[b][next_lane.slot], fit_scale,
                                uncertain, solved, solved_vel, solved_acc);
          stamp_ring[b][next_lane.slot] <= {stamp_t, updated.last_pos};
          next_lane = updated;
          idle_cycles[b] <= '0;
          clear_delay[b] <= uncertain;
          accept_valid[b] <= 1'b0;
          if (!svo_in_reset) begin
            pend_ok[b] <= solved;
            pend_vel[b] <= solved_vel;
            pend_acc[b] <= solved_acc;
            pend_tref[b] <= stamp_t;
          end
        end else begin
          idle_cycles[b] <= (idle_cycles[b] == '1) ? idle_cycles[b] : idle_cycles[b] + 25'd1;
        end
        lane[b] <= next_lane;

        if (drop_events[b] != 0) status_set[4 + b] = 1'b1;
        if (clear_events[b] != 0) status_set[6 + b] = 1'b1;
        drop_count[b] <= saturating_add(drop_count[b], drop_events[b]);
        clear_count[b] <= saturating_add(clear_count[b], clear_events[b]);
      end

      // fit broadcast
      take[0] = lane_done[0] && (ctrl[3:2] != 2'd1);
      take[1] = lane_done[1] && (ctrl[3:2] == 2'd1 || (ctrl[3:2] >= 2'd2 && !lane_done[0]));
      if (take != 2'b00) begin
        take_band = take[0] ? 0 : 1;
        bc_vel <= lane_vel[take_band];
        bc_acc <= lane_acc[take_band];
        bc_tref <= lane_tref[take_band];
        bc_band <= (take_band == 1);
        bc_seq <= bc_seq + 8'd1;
        bc_age <= '0;
        bc_loaded <= 1'b1;
        fit_entry.\time = longint'(core_time);
        fit_entry.vel = lane_vel[take_band];
        fit_entry.acc = lane_acc[take_band];
        fit_entry.tref = lane_tref[take_band];
        fit_entry.band = (take_band == 1);
        fit_entry.seq = bc_seq + 8'd1;
        fit_log.push_back(fit_entry);
      end else begin
        bc_age <= (bc_age == '1) ? bc_age : bc_age + 25'd1;
      end

      fit_valid_prev <= fit_valid;
      if (fit_valid_prev && !fit_valid) status_set[8] = 1'b1;

      // partition overruns
      status_set[3:0] = part_overrun;

      // register port
      rq_sync1 <= reg_req;
      rq_sync2 <= rq_sync1;
      access = rq_sync2 && !ack_q;
      status_clear = '0;
      if (access) begin
        ack_q <= 1'b1;
        if (reg_write) begin
          case (reg_addr)
            8'h01: ctrl <= reg_wdata[7:0];
            8'h02: svo_cfg <= reg_wdata;
            8'h03: begin
              fit_scale <= reg_wdata[3:0];
              fit_timeout <= reg_wdata[31:8];
            end
            8'h04: begin
              delay_value = reg_wdata[8:0];
              if (delay_value < 9'd128) delay_value = 9'd128;
              if (delay_value > 9'd256) delay_value = 9'd256;
              rd_delay <= delay_value;
            end
            8'h05: pitch <= reg_wdata;
            8'h06: irq_en <= reg_wdata[8:0];
            8'h07: status_clear = reg_wdata[8:0];
            8'h08, 8'h09, 8'h0a, 8'h0b: nom_period[reg_addr[1:0]] <= reg_wdata[17:0];
            8'h0c: stripe_preset <= reg_wdata[23:0];
            default: ;
          endcase
        end else begin
          rdata_q <= read_value(reg_addr);
          if (reg_addr == 8'h15) time_hi <= core_time[39:32];
        end
      end else if (!rq_sync2) begin
        ack_q <= 1'b0;
      end

      // status and interrupt
      status <= (status & ~status_clear) | status_set;
      irq_q <= |(status & irq_en);
    end
  end

  assign exp_reg_ack = ack_q;
  assign exp_reg_rdata = rdata_q;
  assign exp_irq = irq_q;
  assign exp_wbus_out = wbus_second;

  // Servo domain reset synchronizers
  logic svo_sync1;
  logic svo_sync2;
  logic core_svo_sync1;
  logic core_svo_sync2;

  always_ff @(posedge clk_svo or negedge rst_svo_n) begin
    if (!rst_svo_n) begin
      svo_sync1 <= 1'b0;
      svo_sync2 <= 1'b0;
    end else begin
      svo_sync1 <= 1'b1;
      svo_sync2 <= svo_sync1;
    end
  end

  always_ff @(posedge clk_svo or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_svo_sync1 <= 1'b0;
      core_svo_sync2 <= 1'b0;
    end else begin
      core_svo_sync1 <= 1'b1;
      core_svo_sync2 <= core_svo_sync1;
    end
  end

  wire svo_cross_rst_n = svo_sync2 & core_svo_sync2;

  // Time base into clk_svo
  logic [39:0] tsvo_sync1;
  logic [39:0] tsvo_sync2;
  logic [39:0] tsvo;

  always_ff @(posedge clk_svo or negedge core_svo_sync2) begin
    if (!core_svo_sync2) begin
      tsvo_sync1 <= '0;
      tsvo_sync2 <= '0;
      tsvo <= '0;
    end else begin
      tsvo_sync1 <= tbase_gray;
      tsvo_sync2 <= tsvo_sync1;
      tsvo <= gray_to_bin40(tsvo_sync2);
    end
  end

  // Servo detectors
  logic [7:0]  det_x0 [2];
  logic [7:0]  det_x1 [2];
  logic [7:0]  det_x2 [2];
  logic [39:0] det_t0 [2];
  logic [39:0] det_t1 [2];
  logic [1:0]  det_enable_sync1;
  logic [1:0]  det_enable;
  logic [15:0] det_dead [2];
  logic [23:0] det_stripe [2];
  logic [63:0] det_stamp [2];
  logic [1:0]  det_stamp_valid;

  always_ff @(posedge clk_svo or negedge svo_sync2) begin
    logic [7:0]  threshold;
    logic [15:0] dead_time;
    logic        peak;
    if (!svo_sync2) begin
      for (int b = 0; b < 2; b++) begin
        det_x0[b] <= '0;
        det_x1[b] <= '0;
        det_x2[b] <= '0;
        det_t0[b] <= '0;
        det_t1[b] <= '0;
        det_dead[b] <= '0;
        det_stripe[b] <= '0;
        det_stamp[b] <= '0;
      end
      det_enable_sync1 <= '0;
      det_enable <= '0;
      det_stamp_valid <= '0;
    end else begin
      det_enable_sync1 <= ctrl[1:0];
      det_enable <= det_enable_sync1;
      dead_time = (svo_cfg[31:16] < 16'd48) ? 16'd48 : svo_cfg[31:16];
      for (int b = 0; b < 2; b++) begin
        threshold = (b == 0) ? svo_cfg[7:0] : svo_cfg[15:8];
        peak = det_enable[b] && det_dead[b] == 0 && det_x1[b] > threshold && det_x1[b] > det_x2[b]
               && det_x1[b] >= det_x0[b];
        det_x0[b] <= (b == 0) ? svo_band0 : svo_band1;
        det_x1[b] <= det_x0[b];
        det_x2[b] <= det_x1[b];
        det_t0[b] <= gray_to_bin40(tsvo_sync2);
        det_t1[b] <= det_t0[b];
        if (peak) begin
          det_stamp[b] <= {det_t1[b], det_stripe[b]};
          det_stamp_valid[b] <= 1'b1;
          det_stripe[b] <= det_stripe[b] + 24'd1;
          det_dead[b] <= dead_time - 16'd1;
        end else begin
          det_stamp_valid[b] <= 1'b0;
          if (det_dead[b] != 0) det_dead[b] <= det_dead[b] - 16'd1;
        end
        if (!det_enable[b]) det_stripe[b] <= stripe_preset;
      end
    end
  end

  // Stamp crossing servo side
  logic [1:0] svo_ack_sync1;
  logic [1:0] svo_ack_sync2;

  always_ff @(posedge clk_svo or negedge svo_cross_rst_n) begin
    if (!svo_cross_rst_n) begin
      svo_req <= '0;
      svo_drop_toggle <= '0;
      svo_ack_sync1 <= '0;
      svo_ack_sync2 <= '0;
    end else begin
      svo_ack_sync1 <= sack;
      svo_ack_sync2 <= svo_ack_sync1;
      for (int b = 0; b < 2; b++) begin
        if (det_stamp_valid[b]) begin
          if (!svo_req[b] && !svo_ack_sync2[b]) begin
            svo_req[b] <= 1'b1;
          end else begin
            svo_drop_toggle[b] <= ~svo_drop_toggle[b];
          end
        end
        if (svo_req[b] && svo_ack_sync2[b]) svo_req[b] <= 1'b0;
      end
    end
  end

  // Holding register, which no reset clears
  always_ff @(posedge clk_svo) begin
    for (int b = 0; b < 2; b++) begin
      if (svo_cross_rst_n && det_stamp_valid[b] && !svo_req[b] && !svo_ack_sync2[b]) begin
        svo_hold[b] <= det_stamp[b];
      end
    end
  end

  // Partitions
  wire        adc_clk [4];
  wire        adc_rst_n [4];
  wire [63:0] adc_word [4];

  assign adc_clk[0] = clk_adc0;
  assign adc_clk[1] = clk_adc1;
  assign adc_clk[2] = clk_adc2;
  assign adc_clk[3] = clk_adc3;
  assign adc_rst_n[0] = rst_adc0_n;
  assign adc_rst_n[1] = rst_adc1_n;
  assign adc_rst_n[2] = rst_adc2_n;
  assign adc_rst_n[3] = rst_adc3_n;
  assign adc_word[0] = adc0_data;
  assign adc_word[1] = adc1_data;
  assign adc_word[2] = adc2_data;
  assign adc_word[3] = adc3_data;

  for (genvar q = 0; q < 4; q++) begin : g_part
    wire clk_adc = adc_clk[q];
    wire rst_adc_n = adc_rst_n[q];

    // Write side reset and core reset status in clk_adc
    logic write_sync1;
    logic write_sync2;
    logic core_adc_sync1;
    logic core_adc_sync2;

    always_ff @(posedge clk_adc or negedge rst_adc_n) begin
      if (!rst_adc_n) begin
        write_sync1 <= 1'b0;
        write_sync2 <= 1'b0;
      end else begin
        write_sync1 <= 1'b1;
        write_sync2 <= write_sync1;
      end
    end

    // The partition sees the core reset already synchronized at the top.
    always_ff @(posedge clk_adc or negedge core_sync2) begin
      if (!core_sync2) begin
        core_adc_sync1 <= 1'b0;
        core_adc_sync2 <= 1'b0;
      end else begin
        core_adc_sync1 <= 1'b1;
        core_adc_sync2 <= core_adc_sync1;
      end
    end

    // Time base into clk_adc
    logic [39:0] tbase_pin;
    logic [39:0] tadc_sync1;
    logic [39:0] tadc_sync2;
    logic [39:0] tadc;

    always_ff @(posedge clk_adc or negedge core_adc_sync2) begin
      if (!core_adc_sync2) begin
        tadc_sync1 <= '0;
        tadc_sync2 <= '0;
        tadc <= '0;
      end else begin
        tadc_sync1 <= tbase_pin;
        tadc_sync2 <= tadc_sync1;
        tadc <= gray_to_bin40(tadc_sync2);
      end
    end

    // Write side
    logic [63:0] data_in;
    logic        active;
    logic [9:0]  write_count;
    logic [9:0]  wgray;
    logic [63:0] ring [512];

    always_ff @(posedge clk_adc or negedge write_sync2) begin
      if (!write_sync2) begin
        data_in <= '0;
        active <= 1'b0;
        write_count <= '0;
        wgray <= '0;
      end else begin
        data_in <= adc_word[q];
        active <= 1'b1;
        if (active) begin
          write_count <= write_count + 10'd1;
          wgray <= gray10(write_count + 10'd1);
        end
      end
    end

    always_ff @(posedge clk_adc) begin
      if (active) ring[write_count[8:0]] <= data_in;
    end

    // Block stamps
    logic [7:0][39:0] block_time;
    logic [7:0]       block_valid;

    always_ff @(posedge clk_adc or negedge core_adc_sync2) begin
      if (!core_adc_sync2) begin
        block_time <= '0;
        block_valid <= '0;
      end else if (active && write_count[5:0] == 6'd0) begin
        block_time[write_count[8:6]] <= tadc;
        block_valid[write_count[8:6]] <= 1'b1;
      end
    end

    // Quad reset status in clk_core
    logic quad_sync1;
    logic quad_sync2;
    logic quad_status1 = 1'b0;
    logic quad_status2 = 1'b0;

    always_ff @(posedge clk_core or negedge rst_adc_n) begin
      if (!rst_adc_n) begin
        quad_sync1 <= 1'b0;
        quad_sync2 <= 1'b0;
      end else begin
        quad_sync1 <= 1'b1;
        quad_sync2 <= quad_sync1;
      end
    end

    always_ff @(posedge clk_core) begin
      quad_status1 <= quad_sync2;
      quad_status2 <= quad_status1;
    end

    // Pin registers and write-count synchronizer
    logic        fit_valid_pin;
    logic [31:0] fit_vel_pin;
    logic [31:0] fit_acc_pin;
    logic [39:0] fit_tref_pin;
    logic        cfg_enable;
    logic [8:0]  cfg_delay;
    logic [31:0] cfg_pitch;
    logic [17:0] cfg_nom_period;
    logic [9:0]  wptr_sync1;
    logic [9:0]  wptr_sync2;
    logic [9:0]  wptr_bin;
    logic [9:0]  wcount;
    logic [9:0]  wcount_prev;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        tbase_pin <= '0;
        fit_valid_pin <= 1'b0;
        fit_vel_pin <= '0;
        fit_acc_pin <= '0;
        fit_tref_pin <= '0;
        cfg_enable <= 1'b0;
        cfg_delay <= 9'd128;
        cfg_pitch <= '0;
        cfg_nom_period <= '0;
        wptr_sync1 <= '0;
        wptr_sync2 <= '0;
        wptr_bin <= '0;
        wcount <= '0;
        wcount_prev <= '0;
      end else begin
        tbase_pin <= tbase_gray;
        fit_valid_pin <= fit_valid;
        fit_vel_pin <= bc_vel;
        fit_acc_pin <= bc_acc;
        fit_tref_pin <= bc_tref;
        cfg_enable <= ctrl[4 + q];
        cfg_delay <= rd_delay;
        cfg_pitch <= pitch;
        cfg_nom_period <= nom_period[q];
        wptr_sync1 <= wgray;
        wptr_sync2 <= wptr_sync1;
        wptr_bin <= gray_to_bin10(wptr_sync2);
        wcount <= wptr_bin;
        wcount_prev <= wcount;
      end
    end

    // Read side
    localparam logic [1:0] RESET = 2'd0;
    localparam logic [1:0] FOLLOW = 2'd1;
    localparam logic [1:0] RUN = 2'd2;

    logic [1:0]  read_state;
    logic        stalled;
    logic        first_take_done;
    logic        follow_known;
    logic [3:0]  follow_block;
    logic [27:0] entry_step [8];
    logic [7:0]  entry_valid;
    logic [17:0] period;
    logic        anchor_known;
    logic [39:0] anchor;
    int          takes_since_anchor;
    logic [3:0]  resume_block;
    longint      position;
    logic [27:0] step;
    longint unsigned next_issue;
    int unsigned word_index;
    longint unsigned edges = 0;

    logic        sts_overrun;
    logic [1:0]  sts_state;
    logic [3:0]  sts_resume_block;
    logic [17:0] sts_period;
    logic        sts_quad_reset;

    assign part_overrun[q] = sts_overrun;
    assign part_pstat[q] = {7'd0, sts_quad_reset, sts_state, sts_resume_block, sts_period};

    function automatic logic [63:0] sample_at(longint relative);
      if (relative < 0) return '0;
      return ring[9'((longint'(resume_block) * 64 + relative) & 511)];
    endfunction

    always @(posedge clk_core or negedge core_rst_n) begin : read_side
      logic        quad_in_reset;
      logic [9:0]  lag;
      logic [9:0]  ahead;
      logic [9:0]  sample_index;
      logic [3:0]  block;
      logic [3:0]  new_block;
      longint      moved;
      longint      first_tap;
      logic [47:0] taps;
      logic [63:0] word;
      logic [63:0] tap_word;
      model_word_t entry;
      bit          valid;
      logic [27:0] take_result;
      logic [39:0] measured;

      if (!core_rst_n) begin
        read_state = RESET;
        stalled = 1'b0;
        first_take_done = 1'b0;
        follow_known = 1'b0;
        follow_block = '0;
        entry_valid = '0;
        period = '0;
        anchor_known = 1'b0;
        anchor = '0;
        takes_since_anchor = 0;
        resume_block = '0;
        position = 0;
        step = '0;
        next_issue = 0;
        word_index = 0;
        resync_request[q] = 1'b0;
        overrun_seen = 1'b0;
        state[q] = RESET;
        sts_overrun <= 1'b0;
        sts_state <= RESET;
        sts_resume_block <= '0;
        sts_period <= '0;
        sts_quad_reset <= 1'b0;
      end else begin
        edges++;
        quad_in_reset = !quad_status2;
        sts_overrun <= 1'b0;

        if (quad_in_reset || !cfg_enable) begin
          // reset state
          read_state = RESET;
          stalled = 1'b0;
          first_take_done = 1'b0;
          follow_known = 1'b0;
          entry_valid = '0;
          period = cfg_nom_period;
          anchor_known = 1'b0;
          resync_request[q] = 1'b0;
        end else begin
          if (read_state == RESET) read_state = FOLLOW;

          // resume requested by the testbench
          if (resync_request[q]) begin
            resync_request[q] = 1'b0;
            follow_block = 4'(resync_block[q]);
            follow_known = 1'b1;
            stalled = 1'b0;
            if (entry_valid[follow_block[2:0]]) begin
              read_state = RUN;
              resume_block = follow_block;
              position = 0;
              step = entry_step[follow_block[2:0]];
              word_index = 0;
              next_issue = edges + 1;
            end else begin
              read_state = FOLLOW;
            end
          end

          // follow the writer
          else if (read_state == FOLLOW && follow_known) begin
            if (entry_valid[follow_block[2:0]] && 10'(wcount - {follow_block, 6'd0}) >= 10'(cfg_delay)) begin
              read_state = RUN;
              resume_block = follow_block;
              position = 0;
              step = entry_step[follow_block[2:0]];
              word_index = 0;
              next_issue = edges + 1;
              segment[q]++;
            end else if (!entry_valid[follow_block[2:0]]
                         && 10'(wcount - {follow_block + 4'd1, 6'd0}) >= 10'(cfg_delay)) begin
              follow_block = follow_block + 4'd1;
            end
          end

          // run
          else if (read_state == RUN && !stalled) begin
            sample_index = 10'(longint'(resume_block) * 64 + (position >>> 24));
            lag = wcount - sample_index;
            ahead = wcount - (sample_index + 10'(TAPS - 1 - L));
            // The design issues later than the model, so a lag near the limit
            // can already be an overrun there.
            if (32'(lag) > LAG_LIMIT - 32) overrun_seen = 1'b1;
            if (32'(lag) > LAG_LIMIT) begin
              sts_overrun <= 1'b1;
              if (overrun_model_enable) begin
                read_state = FOLLOW;
                follow_known = 1'b1;
                follow_block = 4'((wcount - cfg_delay) >> 6);
              end else begin
                stalled = 1'b1;
              end
            end else if (edges >= next_issue && ahead >= 10'(cfg_delay)) begin
              first_tap = (position >>> 24) - longint'(L);
              word = '0;
              for (int t = 0; t < 8; t++) begin
                taps = '0;
                for (int j = 0; j < TAPS; j++) begin
                  tap_word = sample_at(first_tap + longint'(j));
                  taps[8*j +: 8] = tap_word[8*t +: 8];
                end
                word[8*t +: 8] = farrow(TAPS, taps, position[23:16]);
              end
              entry.data = word;
              entry.segment = segment[q];
              entry.block = int'(sample_index[9:6]);
              entry.index = word_index;
              det_q[q].push_back(entry);
              words_expected[q]++;
              word_index++;

              // advance and check the block entered
              block = sample_index[9:6];
              moved = ((position + longint'(step)) >>> 24) - (position >>> 24);
              position = position + longint'(step);
              next_issue = edges + ((moved > 1) ? longint'(moved) : 1);
              new_block = 4'((longint'(resume_block) * 64 + (position >>> 24)) >> 6);
              if (new_block != block) begin
                if (entry_valid[new_block[2:0]]) begin
                  step = entry_step[new_block[2:0]];
                end else begin
                  read_state = FOLLOW;
                  follow_known = 1'b1;
                  follow_block = new_block;
                end
              end
            end
          end

          // take of a block
          if (wcount[5:0] == 6'd1 && wcount_prev[5:0] == 6'd0) begin
            block = wcount[9:6];
            if (!first_take_done) begin
              first_take_done = 1'b1;
              follow_known = 1'b1;
              follow_block = block;
            end
            if (!anchor_known) begin
              if (block_valid[block[2:0]]) begin
                anchor_known = 1'b1;
                anchor = block_time[block[2:0]];
                takes_since_anchor = 0;
              end
            end else begin
              takes_since_anchor++;
              if (takes_since_anchor == 256) begin
                measured = block_time[block[2:0]] - anchor;
                if (measured < 40'h40000 && block_valid[block[2:0]]) period = measured[17:0];
                anchor = block_time[block[2:0]];
                takes_since_anchor = 0;
              end
            end
            take_step(block_time[block[2:0]], block_valid[block[2:0]], fit_valid_pin, fit_vel_pin,
                      fit_acc_pin, fit_tref_pin, period, cfg_pitch, valid, take_result);
            entry_step[block[2:0]] = take_result;
            entry_valid[block[2:0]] = valid;
          end
        end

        state[q] = (read_state == RUN && stalled) ? FOLLOW : read_state;
        sts_state <= state[q];
        sts_resume_block <= resume_block;
        sts_period <= period;
        sts_quad_reset <= quad_in_reset;
      end
    end
  end

  // Restart partition q at a block, as the run state does on a resume
  task automatic resync(input int q, input int block);
    det_q[q].delete();
    segment[q]++;
    resync_block[q] = block % 16;
    resync_request[q] = 1'b1;
    overrun_seen = 1'b1;
  endtask

endmodule

/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
