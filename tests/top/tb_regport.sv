// Register port and register file testbench

`timescale 1ns / 1ps

module tb_regport;

  localparam real CLK_HALF = 4.1665;

  logic clk;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        write_strobe;
  logic        read_strobe;
  logic [31:0] read_data;
  logic        irq;

  logic [1:0]       band_enable;
  logic [1:0]       fit_select;
  logic [3:0]       part_enable;
  logic [7:0]       threshold0;
  logic [7:0]       threshold1;
  logic [15:0]      dead_time;
  logic [3:0]       fit_scale;
  logic [23:0]      fit_timeout;
  logic [8:0]       read_delay;
  logic [31:0]      pitch;
  logic [3:0][17:0] nom_period;
  logic [23:0]      stripe_preset;

  logic [39:0]      time_count;
  logic             fit_valid = 1'b0;
  logic [31:0]      fit_vel = 32'd0;
  logic [31:0]      fit_acc = 32'd0;
  logic [39:0]      fit_tref = 40'd0;
  logic             fit_band = 1'b0;
  logic [7:0]       fit_seq = 8'd0;
  logic [6:0]       lane_count0 = 7'd0;
  logic [6:0]       lane_count1 = 7'd0;
  logic [3:0]       overrun = 4'd0;
  logic [1:0]       stamp_drop = 2'd0;
  logic [1:0]       lane_drop = 2'd0;
  logic [1:0]       lane_clear = 2'd0;
  logic             fit_lost = 1'b0;
  logic [3:0][17:0] part_period = '0;
  logic [3:0][3:0]  part_resume_block = '0;
  logic [3:0][1:0]  part_state = '0;
  logic [3:0]       part_quad_reset = '0;

  logic        time_hold = 1'b0;
  logic        time_load = 1'b0;
  logic [39:0] time_load_value = 40'd0;
  int          errors = 0;
  int          accesses;
  logic        started;

  initial begin
    clk = 1'b0;
    time_count = 40'd0;
    accesses = 0;
    started = 1'b0;
  end

  always #(CLK_HALF) clk = !clk;

  tvr_regport u_regport (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .write_strobe(write_strobe),
    .read_strobe(read_strobe),
    .read_data(read_data)
  );

  tvr_regfile u_regfile (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_strobe(write_strobe),
    .read_strobe(read_strobe),
    .addr(reg_addr),
    .wdata(reg_wdata),
    .read_data(read_data),
    .irq(irq),
    .band_enable(band_enable),
    .fit_select(fit_select),
    .part_enable(part_enable),
    .threshold0(threshold0),
    .threshold1(threshold1),
    .dead_time(dead_time),
    .fit_scale(fit_scale),
    .fit_timeout(fit_timeout),
    .read_delay(read_delay),
    .pitch(pitch),
    .nom_period(nom_period),
    .stripe_preset(stripe_preset),
    .time_count(time_count),
    .fit_valid(fit_valid),
    .fit_vel(fit_vel),
    .fit_acc(fit_acc),
    .fit_tref(fit_tref),
    .fit_band(fit_band),
    .fit_seq(fit_seq),
    .lane_count0(lane_count0),
    .lane_count1(lane_count1),
    .overrun(overrun),
    .stamp_drop(stamp_drop),
    .lane_drop(lane_drop),
    .lane_clear(lane_clear),
    .fit_lost(fit_lost),
    .part_period(part_period),
    .part_resume_block(part_resume_block),
    .part_state(part_state),
    .part_quad_reset(part_quad_reset)
  );

  // Reference model of the port and the register map

  logic        m_sync1;
  logic        m_sync2;
  logic        m_ack;
  logic [31:0] m_rdata;
  logic        m_irq;
  logic [31:0] m_reg [256];
  logic [8:0]  m_status;
  logic [7:0]  m_time_high;
  logic [7:0]  m_drops [2];
  logic [7:0]  m_clears [2];

  function automatic logic [31:0] rw_mask(input logic [7:0] addr);
    case (addr)
      8'h01: return 32'h0000_00FF;
      8'h02: return 32'hFFFF_FFFF;
      8'h03: return 32'hFFFF_FF0F;
      8'h04: return 32'h0000_01FF;
      8'h05: return 32'hFFFF_FFFF;
      8'h06: return 32'h0000_01FF;
      8'h08, 8'h09, 8'h0A, 8'h0B: return 32'h0003_FFFF;
      8'h0C: return 32'h00FF_FFFF;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] m_read(input logic [7:0] addr);
    logic [31:0] pstat;
    if (addr < 8'h20 && rw_mask(addr) != 32'd0) begin
      return m_reg[addr];
    end
    case (addr)
      8'h00: return 32'h5456_5231;
      8'h07: return {23'd0, m_status};
      8'h10: return {1'b0, lane_count1, 1'b0, lane_count0, 6'd0, fit_valid, fit_band, fit_seq};
      8'h11: return fit_vel;
      8'h12: return fit_acc;
      8'h13: return fit_tref[31:0];
      8'h14: return {24'd0, fit_tref[39:32]};
      8'h15: return time_count[31:0];
      8'h16: return {24'd0, m_time_high};
      8'h17: return {m_clears[1], m_clears[0], m_drops[1], m_drops[0]};
      8'h18, 8'h19, 8'h1A, 8'h1B: begin
        pstat = {7'd0, part_quad_reset[addr[1:0]], part_state[addr[1:0]],
                 part_resume_block[addr[1:0]], part_period[addr[1:0]]};
        return pstat;
      end
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [7:0] saturate(input int value);
    return (value > 255) ? 8'd255 : 8'(value);
  endfunction

  task automatic m_reset();
    m_sync1 = 1'b0;
    m_sync2 = 1'b0;
    m_ack = 1'b0;
    m_rdata = 32'd0;
    m_irq = 1'b0;
    m_status = 9'd0;
    m_time_high = 8'd0;
    m_drops = '{8'd0, 8'd0};
    m_clears = '{8'd0, 8'd0};
    foreach (m_reg[i]) begin
      m_reg[i] = 32'd0;
    end
    m_reg[8'h01] = 32'h0000_0008;
    m_reg[8'h02] = 32'h0030_8080;
    m_reg[8'h03] = 32'h0100_0000;
    m_reg[8'h04] = 32'h0000_0080;
    m_reg[8'h05] = 32'h0200_0000;
    for (int q = 0; q < 4; q++) begin
      m_reg[8 + q] = 32'h0000_5555;
    end
  endtask

  // Advance the model at every edge from the values held before it
  // The model updates its state in order within each edge, so it uses blocking assignments.
  /* verilator lint_off BLKSEQ */
  always @(posedge clk or negedge rst_n) begin
    logic [8:0]  set_bits;
    logic [8:0]  clear_bits;
    logic [31:0] value;
    logic [7:0]  addr;
    if (!rst_n) begin
      m_reset();
    end else begin
      m_irq = |(m_status & m_reg[8'h06][8:0]);
      addr = reg_addr;
      set_bits = {fit_lost, lane_clear, stamp_drop | lane_drop, overrun};
      clear_bits = 9'd0;
      if (m_sync2 && !m_ack) begin
        accesses++;
        if (reg_write) begin
          if (addr == 8'h07) begin
            clear_bits = reg_wdata[8:0];
          end else if (addr < 8'h20 && rw_mask(addr) != 32'd0) begin
            value = reg_wdata & rw_mask(addr);
            if (addr == 8'h04) begin
              value = (value < 32'd128) ? 32'd128 : (value > 32'd256) ? 32'd256 : value;
            end
            m_reg[addr] = value;
          end
        end else begin
          m_rdata = m_read(addr);
          if (addr == 8'h15) begin
            m_time_high = time_count[39:32];
          end
        end
        m_ack = 1'b1;
      end else if (!m_sync2) begin
        m_ack = 1'b0;
      end
      m_status = (m_status & ~clear_bits) | set_bits;
      for (int b = 0; b < 2; b++) begin
        m_drops[b] = saturate(int'(m_drops[b]) + int'(stamp_drop[b]) + int'(lane_drop[b]));
        m_clears[b] = saturate(int'(m_clears[b]) + int'(lane_clear[b]));
      end
      m_sync2 = m_sync1;
      m_sync1 = reg_req;
    end
  end
  /* verilator lint_on BLKSEQ */

  // Compare the outputs with the model between edges
  always @(negedge clk) begin
    if (started) begin
      compare();
    end
  end

  task automatic compare();
    check(reg_ack === m_ack, "reg_ack");
    check(reg_rdata === m_rdata, "reg_rdata");
    check(irq === m_irq, "irq");
    check({24'd0, part_enable, fit_select, band_enable} === m_reg[8'h01], "CTRL fields");
    check({dead_time, threshold1, threshold0} === m_reg[8'h02], "SVO_CFG fields");
    check({fit_timeout, 4'd0, fit_scale} === m_reg[8'h03], "FIT_CFG fields");
    check(read_delay === m_reg[8'h04][8:0], "RD_DELAY");
    check(pitch === m_reg[8'h05], "PITCH");
    for (int q = 0; q < 4; q++) begin
      check(nom_period[q] === m_reg[8 + q][17:0], "NOM_PERIOD");
    end
    check(stripe_preset === m_reg[8'h0C][23:0], "STRIPE_PRESET");
  endtask

  // Run the time count unless a test holds or loads it
  always @(posedge clk) begin
    if (time_load) begin
      time_count <= time_load_value;
    end else if (!time_hold) begin
      time_count <= time_count + 40'd1;
    end
  end

  function automatic void check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR at %0t ns: %s", $time, what);
      end
    end
  endfunction

  // Four-phase access with the request raised after a negative edge
  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    @(negedge clk);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    repeat (2) @(posedge clk);
    #1;
    check(reg_ack === 1'b0, "ack before the third edge");
    @(posedge clk);
    #1;
    check(reg_ack === 1'b1, "ack at the third edge");
    rdata = reg_rdata;
    @(negedge clk);
    reg_req = 1'b0;
    reg_write = 1'($urandom());
    reg_addr = 8'($urandom());
    reg_wdata = $urandom();
    repeat (3) @(posedge clk);
    #1;
    check(reg_ack === 1'b0, "ack falls at the third edge");
  endtask

  // Wait a random time that never falls on a rising edge
  /* verilator lint_off ZERODLY */
  task automatic async_delay();
    repeat ($urandom_range(0, 3)) @(negedge clk);
    @(negedge clk);
    #($urandom_range(100, 4000) * 1ps);
  endtask
  /* verilator lint_on ZERODLY */

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused);
  endtask

  task automatic read_reg(input logic [7:0] addr, output logic [31:0] rdata);
    access(1'b0, addr, 32'd0, rdata);
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    read_reg(addr, rdata);
    if (rdata !== value) begin
      $display("ERROR: %s: register 0x%02h read 0x%08h, expected 0x%08h", what, addr, rdata, value);
      errors++;
    end
  endtask

  task automatic pulse_event(input int which);
    case (which)
      0, 1, 2, 3: overrun[which] = 1'b1;
      4, 5: stamp_drop[which - 4] = 1'b1;
      6, 7: lane_clear[which - 6] = 1'b1;
      default: fit_lost = 1'b1;
    endcase
  endtask

  task automatic clear_events();
    overrun = 4'd0;
    stamp_drop = 2'd0;
    lane_drop = 2'd0;
    lane_clear = 2'd0;
    fit_lost = 1'b0;
  endtask

  // Tests

  logic [31:0] rdata;
  logic [31:0] reset_values [32];
  logic [7:0]  unlisted [6] = '{8'h0D, 8'h0E, 8'h0F, 8'h1C, 8'h80, 8'hFF};
  logic [31:0] patterns [3] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5C3_5A3C};
  logic [8:0]  delays [8] = '{9'd0, 9'd127, 9'd128, 9'd200, 9'd256, 9'd257, 9'd511, 9'd384};
  logic        random_phase = 1'b0;

  initial begin
    foreach (reset_values[i]) begin
      reset_values[i] = 32'd0;
    end
    reset_values[0] = 32'h5456_5231;
    reset_values[1] = 32'h0000_0008;
    reset_values[2] = 32'h0030_8080;
    reset_values[3] = 32'h0100_0000;
    reset_values[4] = 32'h0000_0080;
    reset_values[5] = 32'h0200_0000;
    for (int q = 0; q < 4; q++) begin
      reset_values[8 + q] = 32'h0000_5555;
    end

    // Hold the reset from time 0 without a falling edge, which the gated
    // registers must survive
    #1;
    started = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    $display("reset values");
    time_hold = 1'b1;
    for (int a = 0; a < 32; a++) begin
      if (a != 'h15) begin
        expect_reg(8'(a), reset_values[a], "reset value");
      end
    end
    time_hold = 1'b0;

    $display("write and read every register");
    for (int a = 0; a < 32; a++) begin
      foreach (patterns[k]) begin
        logic [31:0] pattern;
        logic [31:0] expected;
        pattern = patterns[k];
        if (a == 'h07 || a == 'h15) begin
          continue;
        end
        expected = (rw_mask(8'(a)) != 32'd0) ? (pattern & rw_mask(8'(a))) : reset_values[a];
        if (a == 'h04) begin
          expected = (expected < 128) ? 32'd128 : (expected > 256) ? 32'd256 : expected;
        end
        write_reg(8'(a), pattern);
        expect_reg(8'(a), expected, "write and read back");
      end
    end
    foreach (unlisted[i]) begin
      write_reg(unlisted[i], 32'hFFFF_FFFF);
      expect_reg(unlisted[i], 32'd0, "unlisted register");
    end

    $display("clamp of D");
    foreach (delays[k]) begin
      logic [8:0] d;
      logic [8:0] stored;
      d = delays[k];
      stored = (d < 128) ? 9'd128 : (d > 256) ? 9'd256 : d;
      write_reg(8'h04, {23'd0, d});
      expect_reg(8'h04, {23'd0, stored}, "RD_DELAY clamp");
    end

    $display("status inputs");
    fit_valid = 1'b1;
    fit_band = 1'b1;
    fit_seq = 8'hC3;
    fit_vel = 32'h1234_5678;
    fit_acc = 32'h8765_4321;
    fit_tref = 40'hAB_CDEF_0123;
    lane_count0 = 7'd64;
    lane_count1 = 7'd37;
    for (int q = 0; q < 4; q++) begin
      part_period[q] = 18'h2_0000 + 18'(q);
      part_resume_block[q] = 4'(15 - q);
      part_state[q] = 2'(q % 3);
      part_quad_reset[q] = q[0];
    end
    expect_reg(8'h10, 32'h2540_03C3, "FIT_STAT");
    expect_reg(8'h11, 32'h1234_5678, "FIT_VEL");
    expect_reg(8'h12, 32'h8765_4321, "FIT_ACC");
    expect_reg(8'h13, 32'hCDEF_0123, "FIT_TREF_LO");
    expect_reg(8'h14, 32'h0000_00AB, "FIT_TREF_HI");
    expect_reg(8'h18, 32'h003E_0000, "PSTAT0");
    expect_reg(8'h19, 32'h017A_0001, "PSTAT1");
    expect_reg(8'h1A, 32'h00B6_0002, "PSTAT2");
    expect_reg(8'h1B, 32'h0132_0003, "PSTAT3");

    $display("STATUS set, W1C and irq");
    write_reg(8'h06, 32'h0000_01FF);
    for (int i = 0; i < 9; i++) begin
      @(negedge clk);
      pulse_event(i);
      @(negedge clk);
      clear_events();
    end
    expect_reg(8'h07, 32'h0000_01FF, "all status bits set");
    check(irq === 1'b1, "irq with all bits set");
    write_reg(8'h07, 32'h0000_00F0);
    expect_reg(8'h07, 32'h0000_010F, "W1C of bits 7 to 4");
    write_reg(8'h06, 32'h0000_00F0);
    check(irq === 1'b0, "irq with no enabled bit set");
    write_reg(8'h07, 32'hFFFF_FFFF);
    expect_reg(8'h07, 32'h0000_0000, "W1C of every bit");

    $display("irq one edge after the status bit");
    write_reg(8'h06, 32'h0000_0001);
    @(negedge clk);
    pulse_event(0);
    @(negedge clk);
    clear_events();
    check(u_regfile.status[0] === 1'b1 && irq === 1'b0, "status set, irq not yet");
    @(negedge clk);
    check(irq === 1'b1, "irq one edge later");
    write_reg(8'h07, 32'h0000_0001);
    @(negedge clk);
    check(irq === 1'b0, "irq falls one edge after the clear");

    $display("status set and cleared at the same edge");
    for (int i = 0; i < 9; i++) begin
      @(negedge clk);
      pulse_event(i);
      @(negedge clk);
      clear_events();
      @(negedge clk);
      reg_write = 1'b1;
      reg_addr = 8'h07;
      reg_wdata = 32'h1FF;
      reg_req = 1'b1;
      @(negedge clk);
      @(negedge clk);
      // The next edge is the access edge
      check(write_strobe === 1'b1, "write strobe before the access edge");
      pulse_event(i);
      @(negedge clk);
      clear_events();
      reg_req = 1'b0;
      repeat (3) @(negedge clk);
      expect_reg(8'h07, 32'(1) << i, "set wins over clear");
      write_reg(8'h07, 32'h1FF);
    end

    $display("read in the cycle in which a bit is set");
    @(negedge clk);
    reg_write = 1'b0;
    reg_addr = 8'h07;
    reg_req = 1'b1;
    @(negedge clk);
    @(negedge clk);
    check(read_strobe === 1'b1, "read strobe before the access edge");
    pulse_event(2);
    @(negedge clk);
    clear_events();
    check(reg_rdata === 32'd0, "read returns the value before the set");
    reg_req = 1'b0;
    repeat (3) @(negedge clk);
    expect_reg(8'h07, 32'h0000_0004, "next read returns the set bit");
    write_reg(8'h07, 32'h1FF);

    $display("COUNTS");
    for (int i = 0; i < 300; i++) begin
      @(negedge clk);
      stamp_drop = 2'b01;
      lane_drop = (i < 10) ? 2'b11 : 2'b00;
      lane_clear = (i < 100) ? 2'b10 : 2'b01;
      @(negedge clk);
      clear_events();
    end
    // Each count had 3 events from the status tests
    expect_reg(8'h17, 32'h67CB_0DFF, "saturating counts");

    $display("TIME_LO and TIME_HI");
    @(negedge clk);
    time_load = 1'b1;
    time_load_value = 40'h00_FFFF_FFF8;
    @(negedge clk);
    time_load = 1'b0;
    read_reg(8'h15, rdata);
    check(rdata[31:4] == 28'hFFF_FFFF, "TIME_LO before the carry");
    expect_reg(8'h16, 32'h0000_0000, "TIME_HI keeps the copy after the carry");
    check(time_count[39:32] == 8'h01, "time passed the carry");
    read_reg(8'h15, rdata);
    check(rdata < 32'h100, "TIME_LO after the carry");
    expect_reg(8'h16, 32'h0000_0001, "TIME_HI after a new TIME_LO read");
    @(negedge clk);
    time_load = 1'b1;
    time_load_value = 40'h7F_FFFF_FFFE;
    @(negedge clk);
    time_load = 1'b0;
    read_reg(8'h16, rdata);
    check(rdata == 32'h1, "TIME_HI changes only on a TIME_LO read");

    $display("no access in reset");
    @(negedge clk);
    reg_write = 1'b1;
    reg_addr = 8'h05;
    reg_wdata = 32'hDEAD_BEEF;
    reg_req = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) begin
      @(negedge clk);
      check(reg_ack === 1'b0, "no ack in reset");
      check(pitch === 32'h0200_0000, "no write in reset");
    end
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #1;
    check(reg_ack === 1'b0 && pitch === 32'h0200_0000, "no access before the synchronizer sees the request");
    @(posedge clk);
    #1;
    check(reg_ack === 1'b1 && pitch === 32'hDEAD_BEEF, "access at the third edge after the release");
    @(negedge clk);
    reg_req = 1'b0;
    repeat (4) @(negedge clk);

    $display("random accesses with asynchronous requests");
    random_phase = 1'b1;
    for (int i = 0; i < 3000; i++) begin
      int          pick;
      logic [7:0]  addr;
      pick = $urandom_range(0, 40);
      addr = (pick < 32) ? 8'(pick) : unlisted[pick % 6];
      reg_write = 1'($urandom_range(0, 1));
      reg_addr = addr;
      reg_wdata = $urandom();
      async_delay();
      reg_req = 1'b1;
      wait (reg_ack === 1'b1);
      async_delay();
      reg_req = 1'b0;
      reg_addr = 8'($urandom());
      wait (reg_ack === 1'b0);
    end
    random_phase = 1'b0;

    $display("%0d accesses", accesses);
    if (errors == 0) begin
      $display("PASS tb_regport");
    end else begin
      $display("FAIL tb_regport: %0d errors", errors);
    end
    $finish;
  end

  // Change the status inputs and pulse events at random during the random phase
  initial begin
    wait (random_phase);
    while (random_phase) begin
      @(negedge clk);
      if ($urandom_range(0, 9) == 0) begin
        overrun = 4'($urandom());
        stamp_drop = 2'($urandom());
        lane_drop = 2'($urandom());
        lane_clear = 2'($urandom());
        fit_lost = 1'($urandom());
      end else begin
        clear_events();
      end
      fit_vel = $urandom();
      fit_seq = 8'($urandom());
      part_period[$urandom_range(0, 3)] = 18'($urandom());
    end
  end

endmodule
