// Testbench clock source

module tvr_tb_clock (
  output logic clk
);

  timeunit 1ns;
  timeprecision 1ps;

  // Set before any process runs, since the bench may start the clock at time 0
  int unsigned high_ps = 5000;
  int unsigned low_ps = 5000;
  int unsigned start_ps = 1;
  bit running = 1'b0;
  longint unsigned rises = 0;
  longint last_rise_ps = -1000000;
  longint next_rise_ps = -1000000;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // Stop only after a whole period, so a stopped clock always rests low
  initial begin
    clk = 1'b0;
    forever begin
      wait (running);
      next_rise_ps = now_ps() + longint'(start_ps);
      #(real'(start_ps) / 1000.0);
      while (running) begin
        clk = 1'b1;
        rises = rises + 1;
        last_rise_ps = now_ps();
        next_rise_ps = last_rise_ps + longint'(high_ps) + longint'(low_ps);
        #(real'(high_ps) / 1000.0);
        clk = 1'b0;
        #(real'(low_ps) / 1000.0);
      end
      next_rise_ps = -1000000;
    end
  end

  // Set the period, split into whole picoseconds
  function automatic void set_period(input int unsigned period_ps);
    high_ps = (period_ps + 1) / 2;
    low_ps = period_ps - high_ps;
  endfunction

  function automatic void start(input int unsigned delay_ps);
    start_ps = delay_ps == 0 ? 1 : delay_ps;
    running = 1'b1;
  endfunction

  function automatic void stop();
    running = 1'b0;
  endfunction

  // Tell whether a rising edge lies within margin_ps of now
  function automatic bit near_edge(input longint margin_ps);
    longint now;
    now = now_ps();
    if (now - last_rise_ps < margin_ps) begin
      return 1'b1;
    end
    if (running && next_rise_ps - now < margin_ps && next_rise_ps - now > -margin_ps) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

endmodule
