// Reference model types and arithmetic

package tvr_model_pkg;

  // Records shared with the testbench
  typedef struct {
    logic [63:0] data;
    int unsigned segment;
    int unsigned block;
    int unsigned index;
  } model_word_t;

  // The member name time is a keyword, so it is written as an escaped identifier.
  typedef struct {
    longint unsigned \time ;
    logic [31:0] vel;
    logic [31:0] acc;
    logic [39:0] tref;
    bit band;
    logic [7:0] seq;
  } model_fit_t;

  typedef struct {
    longint unsigned \time ;
    logic [39:0] stamp_time;
    logic [23:0] stripe;
    bit band;
  } model_stamp_t;

  typedef logic signed [127:0] wide_t;

  // Normalized number, value m * 2^e
  typedef struct packed {
    logic signed [31:0] m;
    logic signed [31:0] e;
  } num_t;

  // One sum set of a lane, with its epoch
  typedef struct packed {
    logic [39:0] et;
    logic [23:0] ep;
    logic [6:0]  s0;
    logic [21:0] s1;
    logic [37:0] s2;
    logic [45:0] s3;
    logic [45:0] s4;
    logic [15:0] p0;
    logic [31:0] p1;
    logic [39:0] p2;
  } sumset_t;

  typedef struct packed {
    logic [6:0]       count;
    logic [5:0]       slot;
    logic [3:0]       scale;
    logic [39:0]      last_time;
    logic [23:0]      last_stripe;
    logic [23:0]      last_pos;
    logic [24:0]      interval;
    logic             interval_known;
    logic             live;
    logic [6:0]       young_count;
    sumset_t [1:0]    sets;
  } lane_t;

  // Gray code
  function automatic logic [39:0] gray40(logic [39:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [39:0] gray_to_bin40(logic [39:0] g);
    logic [39:0] b;
    b[39] = g[39];
    for (int i = 38; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  function automatic logic [9:0] gray10(logic [9:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [9:0] gray_to_bin10(logic [9:0] g);
    logic [9:0] b;
    b[9] = g[9];
    for (int i = 8; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // Normalized number operations
  function automatic num_t norm(wide_t x, int e);
    num_t r;
    int top;
    int w;
    if (x == 0) return '0;
    top = -1;
    for (int i = 126; i >= 0; i--) begin
      if (top < 0 && x[i] != x[127]) top = i;
    end
    w = top + 2;
    if (w > 32) begin
      r.m = 32'(x >>> (w - 32));
      r.e = e + w - 32;
    end else begin
      r.m = 32'(x <<< (32 - w));
      r.e = e - (32 - w);
    end
    return r;
  endfunction

  function automatic num_t num_mul(num_t a, num_t b);
    return norm(wide_t'(a.m) * wide_t'(b.m), a.e + b.e);
  endfunction

  function automatic num_t num_add(num_t a, num_t b);
    num_t larger;
    num_t smaller;
    int d;
    wide_t shifted;
    if (a.m == 0) return b;
    if (b.m == 0) return a;
    if (a.e >= b.e) begin
      larger = a;
      smaller = b;
    end else begin
      larger = b;
      smaller = a;
    end
    d = larger.e - smaller.e;
    if (d >= 64) shifted = (smaller.m < 0) ? -1 : 0;
    else shifted = (wide_t'(smaller.m) <<< 32) >>> d;
    return norm((wide_t'(larger.m) <<< 32) + shifted, larger.e - 32);
  endfunction

  function automatic num_t num_neg(num_t a);
    return norm(-wide_t'(a.m), a.e);
  endfunction

  function automatic num_t num_sub(num_t a, num_t b);
    return num_add(a, num_neg(b));
  endfunction

  function automatic num_t num_twice(num_t a);
    num_t r;
    if (a.m == 0) return '0;
    r.m = a.m;
    r.e = a.e + 1;
    return r;
  endfunction

  // Only defined for a.m > 0
  function automatic num_t num_recip(num_t a);
    wide_t q;
    q = (wide_t'(1) <<< 62) / wide_t'(a.m);
    return norm(q, -62 - a.e);
  endfunction

  // Large left shifts saturate at +-2^100, far outside every range that is checked
  function automatic wide_t num_fix(num_t a, int k);
    int s;
    s = a.e + k;
    if (a.m == 0) return 0;
    if (s >= 0) begin
      if (s > 64) return (a.m < 0) ? -(wide_t'(1) <<< 100) : (wide_t'(1) <<< 100);
      return wide_t'(a.m) <<< s;
    end
    if (-s > 100) return (a.m < 0) ? -1 : 0;
    return wide_t'(a.m) >>> (-s);
  endfunction

  // Lane terms
  function automatic sumset_t set_start(logic [39:0] t, logic [23:0] pos);
    sumset_t r;
    r = '0;
    r.et = t;
    r.ep = pos;
    r.s0 = 7'd1;
    return r;
  endfunction

  function automatic longint term_u(logic [39:0] t, logic [39:0] et, logic [3:0] scale);
    logic [39:0] d;
    d = t - et;
    return longint'({24'd0, d} >> scale);
  endfunction

  function automatic longint term_y(logic [23:0] pos, logic [23:0] ep);
    logic signed [23:0] y;
    y = pos - ep;
    return longint'(y);
  endfunction

  // Add (sign 1) or subtract (sign -1) one stamp's terms, each sum wrapping at its width
  function automatic sumset_t set_update(sumset_t s, logic [39:0] t, logic [23:0] pos,
                                         logic [3:0] scale, int sign);
    sumset_t r;
    wide_t u;
    wide_t y;
    wide_t u2;
    r = s;
    u = wide_t'(term_u(t, s.et, scale));
    y = wide_t'(term_y(pos, s.ep));
    u2 = u * u;
    r.s0 = 7'(wide_t'(s.s0) + sign);
    r.s1 = 22'(wide_t'(s.s1) + sign * u);
    r.s2 = 38'(wide_t'(s.s2) + sign * u2);
    r.s3 = 46'(wide_t'(s.s3) + sign * ((u2 * u) >>> 8));
    r.s4 = 46'(wide_t'(s.s4) + sign * ((u2 * u2) >>> 24));
    r.p0 = 16'(wide_t'(s.p0) + sign * y);
    r.p1 = 32'(wide_t'(s.p1) + sign * (y * u));
    r.p2 = 40'(wide_t'(s.p2) + sign * ((y * u2) >>> 8));
    return r;
  endfunction

  // Normal-equation solve of one sum set
  function automatic void lane_solve(input sumset_t s, input longint unew, input logic [3:0] scale,
                                     output bit ok, output logic [31:0] vel,
                                     output logic [31:0] acc);
    num_t s0, s1, s2, s3, s4, p0, p1, p2;
    num_t c00, c01, c02, c11, c12, c22;
    num_t det, n1, n2, ref_u, nv, r;
    wide_t vel_wide;
    wide_t acc_wide;

    s0 = norm(wide_t'(s.s0), 0);
    s1 = norm(wide_t'(s.s1), -16);
    s2 = norm(wide_t'(s.s2), -32);
    s3 = norm(wide_t'(s.s3), -40);
    s4 = norm(wide_t'(s.s4), -40);
    p0 = norm(wide_t'(s.p0), 0);
    p1 = norm(wide_t'(s.p1), -16);
    p2 = norm(wide_t'(s.p2), -24);

    c00 = num_sub(num_mul(s2, s4), num_mul(s3, s3));
    c01 = num_sub(num_mul(s2, s3), num_mul(s1, s4));
    c02 = num_sub(num_mul(s1, s3), num_mul(s2, s2));
    c11 = num_sub(num_mul(s0, s4), num_mul(s2, s2));
    c12 = num_sub(num_mul(s1, s2), num_mul(s0, s3));
    c22 = num_sub(num_mul(s0, s2), num_mul(s1, s1));

    det = num_add(num_add(num_mul(s0, c00), num_mul(s1, c01)), num_mul(s2, c02));
    n1 = num_add(num_add(num_mul(c01, p0), num_mul(c11, p1)), num_mul(c12, p2));
    n2 = num_add(num_add(num_mul(c02, p0), num_mul(c12, p1)), num_mul(c22, p2));

    ref_u = norm(wide_t'(unew), -16);
    nv = num_add(n1, num_twice(num_mul(ref_u, n2)));

    ok = 0;
    vel = '0;
    acc = '0;
    if (det.m > 0) begin
      r = num_recip(det);
      vel_wide = num_fix(num_mul(nv, r), 20 - int'(scale));
      acc_wide = num_fix(num_mul(n2, r), 25 - 2 * int'(scale));
      if (vel_wide > 0 && vel_wide < (wide_t'(1) <<< 32)) begin
        ok = 1;
        vel = vel_wide[31:0];
        if (acc_wide > wide_t'(32'sh7fffffff)) acc = 32'h7fffffff;
        else if (acc_wide < -(wide_t'(1) <<< 31)) acc = 32'h80000000;
        else acc = acc_wide[31:0];
      end
    end
  endfunction

  // Handle one captured stamp in a lane. The caller writes {t, last_pos} of the
  // result into the ring at the old slot and reads the leaving word from it first.
  function automatic lane_t lane_accept(input lane_t ln, input logic [39:0] t, input logic [23:0] s,
                                        input logic [63:0] leaving, input logic [3:0] cfg_scale,
                                        output bit uncertain, output bit ok,
                                        output logic [31:0] vel, output logic [31:0] acc);
    lane_t n;
    bit fresh;
    logic [39:0] gap;
    logic [23:0] stripes;
    logic [23:0] pos;
    logic [39:0] delta;
    longint interval;
    longint m;
    sumset_t live_set;

    n = ln;
    fresh = (ln.count == 0);
    uncertain = 0;
    gap = t - ln.last_time;
    stripes = s - ln.last_stripe;
    m = 0;
    pos = s;

    // find missed stripes
    if (!fresh) begin
      if (!ln.interval_known) begin
        if (stripes == 24'd1 && gap < 40'h2000000) begin
          m = 1;
          n.interval = gap[24:0];
          n.interval_known = 1;
        end else begin
          uncertain = 1;
        end
      end else begin
        interval = longint'(ln.interval);
        for (longint c = 4; c >= 1; c--) begin
          if ((4 * c - 1) * interval <= 4 * longint'(gap) && 4 * longint'(gap) <= (4 * c + 1) * interval)
            m = c;
        end
        if (m == 0 || m < longint'(stripes) || gap >= 40'h2000000) uncertain = 1;
        else if (m == 1) n.interval = gap[24:0];
      end
      if (uncertain) begin
        fresh = 1;
      end else begin
        pos = ln.last_pos + 24'(m);
        delta = t - ln.sets[ln.live].et;
        if (longint'(delta) >= (longint'(1) << (16 + int'(ln.scale)))) fresh = 1;
      end
    end

    // start a window or update both sets
    if (fresh) begin
      pos = s;
      n.scale = cfg_scale;
      n.sets[0] = set_start(t, pos);
      n.sets[1] = set_start(t, pos);
      n.live = 0;
      n.young_count = 7'd1;
      n.count = 7'd1;
      n.interval_known = 0;
      n.interval = '0;
    end else begin
      if (ln.count == 7'd64)
        n.sets[ln.live] = set_update(n.sets[ln.live], leaving[63:24], leaving[23:0], ln.scale, -1);
      n.sets[0] = set_update(n.sets[0], t, pos, ln.scale, 1);
      n.sets[1] = set_update(n.sets[1], t, pos, ln.scale, 1);
      n.count = (ln.count == 7'd64) ? 7'd64 : ln.count + 7'd1;
      n.young_count = ln.young_count + 7'd1;
      if (n.young_count == 7'd64) begin
        n.live = ~ln.live;
        n.sets[ln.live] = set_start(t, pos);
        n.young_count = 7'd1;
      end
    end

    n.slot = ln.slot + 6'd1;
    n.last_time = t;
    n.last_stripe = s;
    n.last_pos = pos;

    // solve the live set
    ok = 0;
    vel = '0;
    acc = '0;
    if (n.count >= 7'd8) begin
      live_set = n.sets[n.live];
      lane_solve(live_set, term_u(t, live_set.et, n.scale), n.scale, ok, vel, acc);
    end
    return n;
  endfunction

  // Velocity entry of one take
  function automatic void take_step(input logic [39:0] block_time, input logic block_valid,
                                    input logic fit_valid, input logic [31:0] fit_vel,
                                    input logic [31:0] fit_acc, input logic [39:0] fit_tref,
                                    input logic [17:0] period, input logic [31:0] pitch,
                                    output bit valid, output logic [27:0] step);
    logic signed [39:0] dt_raw;
    wide_t dt;
    wide_t v;
    wide_t m;
    wide_t q;
    dt_raw = block_time - fit_tref;
    dt = wide_t'(dt_raw);
    if (dt > (wide_t'(1) <<< 24) - 1) dt = (wide_t'(1) <<< 24) - 1;
    if (dt < -(wide_t'(1) <<< 24)) dt = -(wide_t'(1) <<< 24);
    v = wide_t'({1'b0, fit_vel}) + ((wide_t'($signed(fit_acc)) * dt) >>> 20);
    m = (v * wide_t'({1'b0, period})) >>> 10;
    valid = 0;
    step = '0;
    if (m > 0) begin
      q = (wide_t'({1'b0, pitch}) <<< 32) / m;
      step = q[27:0];
      valid = block_valid && fit_valid && v > 0 && v < (wide_t'(1) <<< 32) && q < (wide_t'(1) <<< 28);
    end
  endfunction

  // Farrow coefficient tables
  function automatic int farrow_h(int taps, int k, int j);
    int h4 [4][4] = '{'{0, 2, 0, 0}, '{-1, 0, 1, 0}, '{2, -5, 4, -1}, '{-1, 3, -3, 1}};
    int h5 [4][5] = '{'{-5, 22, 30, 22, -5}, '{5, -43, 0, 43, -5}, '{9, -5, -8, -5, 9},
                      '{-5, 11, 0, -11, 5}};
    int h6 [4][6] = '{'{-7, 26, 30, 16, 1, -2}, '{-2, -22, -8, 17, 24, -9},
                      '{10, -7, -8, -1, 5, 1}, '{-3, 4, 2, -2, -4, 3}};
    if (taps == 4) return h4[k][j];
    if (taps == 5) return h5[k][j];
    return h6[k][j];
  endfunction

  // One track of one output, with x_j in bits 8j+7 to 8j of samples
  function automatic logic [7:0] farrow(int taps, logic [47:0] samples, logic [7:0] mu);
    longint c [4];
    longint h;
    longint rounded;
    int shift;
    for (int k = 0; k < 4; k++) begin
      c[k] = 0;
      for (int j = 0; j < taps; j++)
        c[k] += longint'(farrow_h(taps, k, j)) * longint'($signed(samples[8*j +: 8]));
    end
    shift = (taps == 4) ? 1 : 6;
    h = c[3] <<< 4;
    h = (c[2] <<< 4) + ((h * longint'(mu)) >>> 8);
    h = (c[1] <<< 4) + ((h * longint'(mu)) >>> 8);
    h = (c[0] <<< 4) + ((h * longint'(mu)) >>> 8);
    rounded = (h + (longint'(1) <<< (shift + 3))) >>> (shift + 4);
    if (rounded > 127) return 8'h7f;
    if (rounded < -128) return 8'h80;
    return rounded[7:0];
  endfunction

endpackage
