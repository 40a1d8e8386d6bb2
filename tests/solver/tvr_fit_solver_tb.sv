// Fit solver unit testbench

module tvr_fit_solver_tb;

  logic        clk;
  logic        rst_n;
  logic [39:0] time_now;
  logic        svo_reset;
  logic        stamp0_valid;
  logic [63:0] stamp0_data;
  logic        stamp1_valid;
  logic [63:0] stamp1_data;
  logic [3:0]  cfg_scale;
  logic [23:0] cfg_timeout;
  logic [1:0]  cfg_fit_select;
  logic        fit_valid;
  logic [31:0] fit_vel;
  logic [31:0] fit_acc;
  logic [39:0] fit_tref;
  logic        fit_band;
  logic [7:0]  fit_seq;
  logic        fit_lost;
  logic [1:0]  lane_clear;
  logic [1:0]  lane_drop;
  logic [6:0]  lane_count0;
  logic [6:0]  lane_count1;

  tvr_fit_solver dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .svo_reset(svo_reset),
    .stamp0_valid(stamp0_valid),
    .stamp0_data(stamp0_data),
    .stamp1_valid(stamp1_valid),
    .stamp1_data(stamp1_data),
    .cfg_scale(cfg_scale),
    .cfg_timeout(cfg_timeout),
    .cfg_fit_select(cfg_fit_select),
    .fit_valid(fit_valid),
    .fit_vel(fit_vel),
    .fit_acc(fit_acc),
    .fit_tref(fit_tref),
    .fit_band(fit_band),
    .fit_seq(fit_seq),
    .fit_lost(fit_lost),
    .lane_clear(lane_clear),
    .lane_drop(lane_drop),
    .lane_count0(lane_count0),
    .lane_count1(lane_count1)
  );

  initial clk = 1'b0;
  always #4 clk = ~clk;

  // Stimulus and expected events, one line each: cycle, kind, fields
  typedef struct {
    int unsigned cycle;
    string       kind;
    string       line;
  } event_t;

  event_t stimulus [$];
  event_t expected [$];
  logic [39:0] time_start;

  task automatic load(input string path, ref event_t events [$]);
    int          file;
    string       line;
    int unsigned cycle;
    string       kind;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "time_start %h", time_start) == 1) begin
        continue;
      end
      if ($sscanf(line, "%d %s", cycle, kind) == 2) begin
        events.push_back('{cycle, kind, line});
      end
    end
    $fclose(file);
  endtask

  // Expected state of the level outputs
  logic [6:0]  want_count [2];
  logic        want_valid;
  logic [31:0] want_vel;
  logic [31:0] want_acc;
  logic [39:0] want_tref;
  logic        want_band;
  logic [7:0]  want_seq;
  logic        want_lost;

  int unsigned cycle;
  int unsigned end_cycle;
  int unsigned errors;
  int unsigned results;
  int unsigned stamps;
  int unsigned checked_cycles;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Lane outputs, compared in the cycle after each edge
  task automatic check_cycle();
    logic        want_done [2];
    logic [31:0] want_result_vel [2];
    logic [31:0] want_result_acc [2];
    logic [39:0] want_result_tref [2];
    logic        want_clear [2];
    logic        want_drop [2];
    logic        done [2];
    logic [31:0] result_vel [2];
    logic [31:0] result_acc [2];
    logic [39:0] result_tref [2];

    for (int band = 0; band < 2; band++) begin
      want_done[band] = 1'b0;
      want_clear[band] = 1'b0;
      want_drop[band] = 1'b0;
      want_result_vel[band] = '0;
      want_result_acc[band] = '0;
      want_result_tref[band] = '0;
    end

    while (expected.size() > 0 && expected[0].cycle == cycle) begin
      event_t      item;
      int unsigned value_cycle;
      string       kind;
      int          band;
      int          level;
      logic [31:0] vel;
      logic [31:0] acc;
      logic [39:0] tref;
      logic [7:0]  seq;
      int          lost;
      item = expected.pop_front();
      case (item.kind)
        "done": begin
          void'($sscanf(item.line, "%d %s %d %h %h %h", value_cycle, kind, band, vel, acc, tref));
          want_done[band] = 1'b1;
          want_result_vel[band] = vel;
          want_result_acc[band] = acc;
          want_result_tref[band] = tref;
        end
        "clear": begin
          void'($sscanf(item.line, "%d %s %d", value_cycle, kind, band));
          want_clear[band] = 1'b1;
        end
        "drop": begin
          void'($sscanf(item.line, "%d %s %d", value_cycle, kind, band));
          want_drop[band] = 1'b1;
        end
        "count": begin
          void'($sscanf(item.line, "%d %s %d %d", value_cycle, kind, band, level));
          want_count[band] = 7'(level);
        end
        "fit": begin
          void'($sscanf(item.line, "%d %s %d %h %h %h %d %h %d", value_cycle, kind, level, vel, acc, tref, band, seq, lost));
          want_valid = 1'(level);
          want_vel = vel;
          want_acc = acc;
          want_tref = tref;
          want_band = 1'(band);
          want_seq = seq;
          want_lost = 1'(lost);
        end
        default: begin
          fail($sformatf("unknown expected event %s", item.line));
        end
      endcase
    end

    done[0] = dut.u_lane0.done;
    done[1] = dut.u_lane1.done;
    result_vel[0] = dut.u_lane0.result_vel;
    result_vel[1] = dut.u_lane1.result_vel;
    result_acc[0] = dut.u_lane0.result_acc;
    result_acc[1] = dut.u_lane1.result_acc;
    result_tref[0] = dut.u_lane0.result_tref;
    result_tref[1] = dut.u_lane1.result_tref;

    for (int band = 0; band < 2; band++) begin
      if (done[band] !== want_done[band]) begin
        fail($sformatf("lane %0d done %b, expected %b", band, done[band], want_done[band]));
      end else if (want_done[band]) begin
        results++;
        if (result_vel[band] !== want_result_vel[band] || result_acc[band] !== want_result_acc[band] || result_tref[band] !== want_result_tref[band]) begin
          fail($sformatf("lane %0d result vel %h acc %h tref %h, expected %h %h %h", band, result_vel[band], result_acc[band], result_tref[band], want_result_vel[band], want_result_acc[band], want_result_tref[band]));
        end
      end
      if (lane_clear[band] !== want_clear[band]) begin
        fail($sformatf("lane %0d clear %b, expected %b", band, lane_clear[band], want_clear[band]));
      end
      if (lane_drop[band] !== want_drop[band]) begin
        fail($sformatf("lane %0d drop %b, expected %b", band, lane_drop[band], want_drop[band]));
      end
    end
    if (lane_count0 !== want_count[0] || lane_count1 !== want_count[1]) begin
      fail($sformatf("lane counts %0d %0d, expected %0d %0d", lane_count0, lane_count1, want_count[0], want_count[1]));
    end
    if ({fit_valid, fit_vel, fit_acc, fit_tref, fit_band, fit_seq, fit_lost} !== {want_valid, want_vel, want_acc, want_tref, want_band, want_seq, want_lost}) begin
      fail($sformatf("broadcast %b %h %h %h %b %h %b, expected %b %h %h %h %b %h %b", fit_valid, fit_vel, fit_acc, fit_tref, fit_band, fit_seq, fit_lost, want_valid, want_vel, want_acc, want_tref, want_band, want_seq, want_lost));
    end
    checked_cycles++;
  endtask

  // Inputs for the cycle after each edge
  task automatic drive_cycle();
    stamp0_valid = 1'b0;
    stamp1_valid = 1'b0;
    time_now = time_start + 40'(cycle);
    while (stimulus.size() > 0 && stimulus[0].cycle == cycle) begin
      event_t      item;
      int unsigned value_cycle;
      string       kind;
      int          band;
      int          level;
      int          scale;
      int          timeout;
      int          select;
      logic [39:0] stamp_time;
      logic [23:0] stamp_stripe;
      item = stimulus.pop_front();
      case (item.kind)
        "stamp": begin
          void'($sscanf(item.line, "%d %s %d %h %h", value_cycle, kind, band, stamp_time, stamp_stripe));
          stamps++;
          if (band == 0) begin
            stamp0_valid = 1'b1;
            stamp0_data = {stamp_time, stamp_stripe};
          end else begin
            stamp1_valid = 1'b1;
            stamp1_data = {stamp_time, stamp_stripe};
          end
          if (stamps % 100 == 0) begin
            $display("tvr_fit_solver_tb: cycle %0d, %0d stamps, %0d results checked, %0d errors", cycle, stamps, results, errors);
          end
        end
        "svo_reset": begin
          void'($sscanf(item.line, "%d %s %d", value_cycle, kind, level));
          svo_reset = 1'(level);
        end
        "config": begin
          void'($sscanf(item.line, "%d %s %d %d %d", value_cycle, kind, scale, timeout, select));
          cfg_scale = 4'(scale);
          cfg_timeout = 24'(timeout);
          cfg_fit_select = 2'(select);
        end
        "end": begin
          end_cycle = cycle;
        end
        default: begin
          fail($sformatf("unknown stimulus %s", item.line));
        end
      endcase
    end
  endtask

  initial begin
    string stimulus_path;
    string expected_path;
    if (!$value$plusargs("stimulus=%s", stimulus_path)) begin
      stimulus_path = "tests/cases/solver/stream_stimulus.txt";
    end
    if (!$value$plusargs("expected=%s", expected_path)) begin
      expected_path = "tests/cases/solver/stream_expected.txt";
    end
    load(stimulus_path, stimulus);
    load(expected_path, expected);
    $display("tvr_fit_solver_tb: %0d stimulus and %0d expected events from %s", stimulus.size(), expected.size(), stimulus_path);

    errors = 0;
    results = 0;
    stamps = 0;
    checked_cycles = 0;
    end_cycle = 0;
    want_count[0] = '0;
    want_count[1] = '0;
    {want_valid, want_vel, want_acc, want_tref, want_band, want_seq, want_lost} = '0;
    rst_n = 1'b0;
    svo_reset = 1'b0;
    stamp0_valid = 1'b0;
    stamp1_valid = 1'b0;
    stamp0_data = '0;
    stamp1_data = '0;
    cfg_scale = '0;
    cfg_timeout = '0;
    cfg_fit_select = '0;
    cycle = 0;
    time_now = time_start;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    drive_cycle();

    // Cycle n lies between edge n and edge n + 1 after the reset release
    while (end_cycle == 0 || cycle < end_cycle) begin
      @(posedge clk);
      cycle++;
      @(negedge clk);
      check_cycle();
      drive_cycle();
    end

    if (expected.size() != 0) begin
      fail($sformatf("%0d expected events left over", expected.size()));
    end
    $display("tvr_fit_solver_tb: %0d cycles, %0d stamps, %0d lane results compared, %0d errors", checked_cycles, stamps, results, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
