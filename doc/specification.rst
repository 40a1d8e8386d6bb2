Revati-TVR specification
========================

Revati-TVR reconstructs the velocity of the tape in a 32-track tape channel
and resamples every data track onto a grid that is uniform in tape position.
Two servo detectors time-stamp stripe peaks against a core-clock time base.
One fit solver lane per servo band keeps a quadratic least-squares fit of
tape position against time over its last 64 stamps. The latest fit is
broadcast to four identical partitions. Each partition writes the samples of
one AFE quad (8 tracks) into two dual-clock SRAMs, turns the fit into a phase
step for each 64-sample block, and resamples its tracks with a cubic Farrow
interpolator. It sends at most one 64-bit word per core cycle to the
detectors.

The block is built as a top level (tvr_top, the spine) and one hardened
partition (tvr_part) used four times. Ports and registers are listed in
*Revati-TVR interface*. This document gives every rule and number that
verification needs. A reference model (model/) follows it bit for bit.

Notation
--------

All arithmetic is on integers. ``floor(x / 2^k)`` is an arithmetic shift
right, so it rounds towards minus infinity for negative values. ``a mod 2^n``
is the two's complement wrap to n bits. "Edge" is a rising clock edge. A
register "holds" a value between two edges. When a rule says that a register
is loaded at edge E from a value, the value is the one held just before E.
Edges of two clocks that fall at the same instant are ordered so that each
register samples the value the other held before that instant.

Constants
---------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - TAPS
     - 4
     - input samples per Farrow output (accepted range 4 to 6)
   * - LANE_LATENCY
     - 64
     - core edges from a stamp's capture to the lane's result register
   * - WINDOW
     - 64
     - stamps per lane window
   * - MIN_STAMPS
     - 8
     - stamps needed for a fit
   * - BLOCK
     - 64
     - samples per block
   * - RING
     - 512
     - samples per partition buffer
   * - LAG_LIMIT
     - 512 - TAPS - 8 = 500
     - largest lag of the read position behind the writer
   * - PERIOD_SPAN
     - 256 blocks (16,384 samples)
     - span of one sample-period measurement

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - clk_core
     - 8.333 ns (120 MHz)
     - time base, solver, register file, partition read sides, write bus, outputs
   * - clk_adc0 to clk_adc3 (clk_adc in a partition)
     - 11.111 ns (90 MHz) or 16.667 ns (60 MHz)
     - partition write sides
   * - clk_svo
     - 25.0 ns (40 MHz)
     - servo detectors and the servo side of the stamp crossings
   * - clk_test
     - 40.0 ns (25 MHz)
     - every clock port in shift mode

clk_adcN and clk_svo may stop at any time, and every clock is asynchronous
to the others. A stopped clk_adcN may start again only while rst_adcN_n is
asserted. A sample clock must not be faster than clk_core, because the
read side expects the synchronized write count to advance by at most one a
core cycle.

Resets
------

Every reset port is active low and asserted asynchronously. Each domain
leaves reset through its own synchronizer (tvr_reset_sync: two flops, cleared
asynchronously, released after two edges of the destination clock). The
core regions leave reset at the third clk_core edge after rst_core_n rises
(two synchronizer edges and the retiming flop). In a partition, the core
reset's status in clk_adc is synchronized from the partition's rst_core_n
pin, which is the top's synchronized core reset (in test mode the
rst_core_n port), so it is released two clk_adc edges after that signal.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronized on
     - Clears
   * - rst_core_n
     - clk_core at the top, then one retiming flop (tvr_reset_retime) per region: each partition's core logic and the spine
     - time base, solver, register file, write bus, detector outputs, partition read sides
   * - rst_core_n
     - clk_svo (top), clk_adc (each partition)
     - servo side of both stamp crossings, the time-base synchronizer in clk_svo, the time-base synchronizer and block-stamp file in each clk_adc
   * - rst_svo_n
     - clk_svo (top)
     - servo detectors; also the servo side of the stamp crossings
   * - rst_svo_n
     - clk_core (top)
     - status for the solver: clears both lanes while asserted
   * - rst_adcN_n
     - clk_adc (in partition N)
     - write side of partition N
   * - rst_adcN_n
     - clk_core (in partition N)
     - status for the read side of partition N; also asserted by the
       partition's core reset, and released two clk_core edges after the
       partition's core region leaves reset

A status that crosses into clk_core (rst_svo_n, rst_adcN_n) passes through
the reset synchronizer and then through two plain clk_core flops before any logic uses it. The status therefore reaches the logic no later than the
data of the crossing that the same reset clears (see Crossings). The servo
side of a stamp crossing is cleared by either of its two synchronized resets.

In test_mode the raw rst_core_n port replaces the output of every retiming
flop, so the tester controls each region's reset during shift. Reset
synchronizer and retiming flops are not in scan chains.

**What a reset of one domain alone does.**

* rst_core_n: the time base restarts at 0, both lanes are emptied, the
  broadcast fit is invalid, every register returns to its reset value and
  every partition's read side returns to its reset state (det_valid low).
  The servo side of each stamp crossing is cleared, so a stamp in flight is
  lost, and no handshake begun before the reset can complete after it. The
  write sides keep writing. CTRL returns to its reset value, so both band
  enables fall and the detectors reload the stripe preset.
* rst_svo_n: the detectors stop and their stripe counters return to the
  preset. Both lanes are emptied while the status is asserted. The
  broadcast fit keeps its value until it times out.
* rst_adcN_n: partition N stops writing and its write count returns to 0.
  Its read side drops det_valid within 4 core edges of the assertion and
  stays in its reset state until the status is released. The other
  partitions are not affected.

**Minimum lengths.** A reset must be held for at least 4 cycles of the
slowest clock that must see it while it runs: rst_core_n and rst_svo_n 100 ns
(4 clk_svo cycles), rst_adcN_n 4 clk_adcN cycles (67 ns at 60 MHz). Every
synchronizer is cleared asynchronously, so a shorter pulse still clears every
flop. The minimum length makes sure that every running destination clock
sees the reset for at least two edges.

No port accepts a transfer while the logic behind it is in reset. The
register port gives no acknowledge in core reset. A write side in reset
writes nothing. A detector in reset stamps nothing.

Time base
---------

tvr_timebase holds a 40-bit count ``time``, cleared by the core reset and
incremented at every clk_core edge. A second register holds
``tbase_gray = time ^ (time >> 1)``, loaded at the same edge from the next
count, so that the two always agree. tbase_gray is sent to the servo
synchronizer and to every partition (``tbase_gray`` port), where it is
registered once more on clk_core next to the pins. "Core time" in this
document always means ``time``.

A clk_svo or clk_adc domain reads the time base through a two-flop
synchronizer on tbase_gray (in a partition, on its pin register) followed
by one register that converts Gray to binary. The converted register is called ``tsvo`` (servo side) or ``tadc``
(write side). All three flops are cleared by the core reset's status in that
domain.

Servo detector
--------------

tvr_svo_detector (one per band) runs on clk_svo. Samples are unsigned.

Registers, at each clk_svo edge:

* ``x0`` is loaded from svo_bandN, ``x1`` from x0, ``x2`` from x1.
* ``t0`` is loaded from tsvo's next value (the Gray-to-binary result loaded
  at the same edge, so t0 is the time that arrives with sample x0), and
  ``t1`` from t0.
* ``enable`` is the band enable (CTRL), through a two-flop synchronizer.

The servo reset clears every detector register to 0, and the stripe counter
takes the preset at the first edge after the release. A peak is found,
between two edges, when::

    enable and dead == 0 and x1 > threshold and x1 > x2 and x1 >= x0

At the next edge a found peak loads the stamp register with
``{t1, stripe}`` (core time in bits 63 to 24, stripe index in bits 23 to 0),
pulses ``stamp_valid`` for one clk_svo cycle, increments ``stripe`` (modulo
2^24) and loads ``dead`` with ``max(DEAD, 48) - 1``. Otherwise a non-zero
``dead`` counts down by one. While ``enable`` is 0, ``stripe`` is loaded
from the stripe preset at every edge. So two peaks are at least
``max(DEAD, 48)`` samples apart. The threshold, the dead time and the preset
are detector settings that must be written only while the band is disabled.
They are used without synchronization.

Stamp crossing
--------------

tvr_stamp_cdc (one per band) carries each stamp from clk_svo into clk_core
with a four-phase handshake and a 64-bit holding register.

Servo side (clk_svo), with ``ack_sync`` the two-flop synchronized core ack:

* A stamp_valid while ``req == 0`` and ``ack_sync == 0`` loads ``hold`` with
  the stamp and sets ``req``.
* A stamp_valid at any other time is dropped and toggles ``drop_toggle``.
* ``req == 1`` and ``ack_sync == 1`` clear ``req``.

Core side (clk_core): ``req`` passes through a two-flop synchronizer and one
more register (``req_seen``, three edges in all).

* If ``req_seen == 1``, ``ack == 0`` and the servo reset status is released,
  ``hold`` is captured into the lane's stamp register and ``ack`` is set.
  This edge is the stamp's *capture edge*.
* If ``req_seen == 0``, ``ack`` is cleared.
* While the servo reset status is asserted, ``ack`` is cleared and nothing
  is captured.

``hold`` has no reset. A reset of the servo side clears ``req`` but leaves
``hold`` as it was, so a capture in the edges before the reset status
arrives takes a stamp that was really found. The lanes are emptied by the
status right after.

``drop_toggle`` passes through a two-flop synchronizer into clk_core, where
each change seen while the servo reset status is released increments the
band's saturating 8-bit drop count and sets STATUS.stamp_drop. A reset of
the servo side clears the toggle, and the status keeps that change from
being counted. The dead time is far longer than one handshake, so a drop
needs a fault such as a core clock far slower than specified.

The capture edge follows the stamp register's load by about 20 core edges:
the time value is already 2 to 3 clk_svo cycles old when it reaches the
detector, the peak is confirmed one sample later, and the request takes three
core edges. The core side of a crossing is reset with the core, and the servo
side is held in reset while the core is, so no handshake begun before a core
reset completes after it.

Fit solver
----------

tvr_fit_solver holds two lanes (tvr_fit_lane), one per band, and the
broadcast register. Each lane has its own 64x64 single-port SRAM
(u_stamp_ram0, u_stamp_ram1), its own sums and its own pipelined multiplier.
The lanes never share hardware, so both can take a stamp in the same cycle.

Lane state
~~~~~~~~~~

* ``count``: stamps in the window, 0 to 64.
* ``slot``: the ring slot that the next stamp writes, 0 to 63.
* ``scale``: the time scale (FIT_CFG.scale), copied when a stamp enters an
  empty window and held until the window is emptied.
* ``last_time``, ``last_stripe``: time and detector stripe index of the last
  accepted stamp. ``last_pos``: its lane position (24 bits).
* ``interval``: the reference stripe interval in core cycles (25 bits), and
  whether it is known.
* Two sum sets A and B, each with an epoch (``epoch_time`` 40 bits,
  ``epoch_pos`` 24 bits) and eight sums ``S0`` to ``S4`` and ``P0`` to
  ``P2``. ``live`` names the set whose window is the whole ring; the other
  set is ``young``. ``young_count`` counts the stamps in the young set.
* ``idle_cycles``: core cycles since the last accepted stamp.

The SRAM word of a slot is ``{time (40 bits), pos (24 bits)}``.

Emptying the window sets ``count`` to 0 and forgets ``interval``. The sums
are then rebuilt from the next stamp, so their old values do not matter.
The window is emptied by the core reset, while the servo reset status is
asserted, at an edge at which ``idle_cycles`` (as held) is at least
FIT_CFG.timeout with ``count > 0``, and by the two stamp rules below. A
stamp accepted at that same edge starts the new window. A lane result is
discarded if the servo reset status is asserted at any edge from the one
after its capture edge to its result edge.

The lane takes a stamp into its state at the *accept edge*, 10 core edges
after the capture edge, with the values held before that edge. Emptying is
applied first at that edge. Every effect of the stamp on the lane state
(count, positions, interval, sums, idle count, FIT_STAT lane counts) appears
at the accept edge, and STATUS.lane_clear and the clear count are set one
edge later. A stamp captured 1 to 63 edges after the last accepted capture
finds the lane busy and is dropped, also when a servo reset came between
them. STATUS.stamp_drop and the drop count are
then set 2 edges after its capture edge.

Accepting a stamp
~~~~~~~~~~~~~~~~~

A captured stamp ``(t, s)`` is handled as follows. ``gap = (t - last_time)
mod 2^40`` and ``n = (s - last_stripe) mod 2^24``.

1. **Empty window** (``count == 0``): the stamp is the first. ``pos = s``.
   ``scale`` is copied from FIT_CFG. Both sets take the stamp as their
   epoch with sums ``S0 = 1`` and all others 0. ``live = A``,
   ``young_count = 1``, ``count = 1``. The stamp is written to ``slot``, and
   ``slot`` increments.
2. **Missed stripes.** Otherwise the number of stripe intervals ``m`` that
   the gap spans is found.

   * If ``interval`` is not known: if ``n == 1`` and ``gap < 2^25``,
     ``m = 1`` and ``interval = gap``. Otherwise the stamp is *uncertain*.
   * If ``interval`` is known (``I``): ``m`` is the smallest value from 1 to
     4 for which ``(4m - 1) * I <= 4 * gap <= (4m + 1) * I``. If no value fits,
     or ``m < n``, or ``gap >= 2^25``, the stamp is uncertain. If ``m == 1``,
     ``interval = gap``.

   ``pos = (last_pos + m) mod 2^24``. The lane thereby adds stripes that the
   detector missed (a weak peak) to the position, and clears its window when
   it cannot tell how many were missed.
3. **Uncertain stamp**: the window is emptied, STATUS.lane_clear of the band
   is set, the band's clear count increments, and the stamp is taken as the
   first of a new window (step 1).
4. **Span**: ``delta = (t - epoch_time of live) mod 2^40``. If
   ``delta >= 2^(16 + scale)``, the window is emptied and the stamp is taken
   as the first of a new window (step 1). This rule bounds every width. The
   scale must be set so that 127 stripe intervals fit in ``2^(16 + scale)``
   core cycles (see Limits).
5. **Update.** If ``count == 64``, the slot ``slot`` is read first and its
   stamp ``(tl, pl)`` leaves: its terms relative to the live epoch are
   subtracted from the live set. The new stamp's terms are then added to both
   sets, each relative to its own epoch, and the new stamp is written to
   ``slot``. ``slot`` increments, ``count`` becomes ``min(count + 1, 64)``
   and ``young_count`` increments.
6. **Hand-over.** If ``young_count == 64``, the young set holds exactly the
   64 stamps of the window and becomes live. The other set restarts with the
   new stamp as its epoch (``S0 = 1``, all other sums 0) and
   ``young_count = 1``.

``last_time``, ``last_stripe`` and ``last_pos`` take the new stamp's values
and ``idle_cycles`` returns to 0 in every case.

The live epoch is never more than 127 stamps older than the newest stamp, so
the window sums never need a re-read of the ring.

Terms
~~~~~

For a stamp ``(t, pos)`` and an epoch ``(et, ep)``::

    u = floor(((t - et) mod 2^40) / 2^scale)          0 <= u < 2^16
    y = (pos - ep) mod 2^24, as a signed 24-bit value  0 <= y < 2^10

.. list-table::
   :header-rows: 1

   * - Sum
     - Term
     - Width of the sum
   * - S0
     - 1
     - 7 bits
   * - S1
     - u
     - 22 bits
   * - S2
     - u^2
     - 38 bits
   * - S3
     - floor(u^3 / 2^8)
     - 46 bits
   * - S4
     - floor(u^4 / 2^24)
     - 46 bits
   * - P0
     - y
     - 16 bits
   * - P1
     - y * u
     - 32 bits
   * - P2
     - floor(y * u^2 / 2^8)
     - 40 bits

A leaving stamp's terms are computed in the same way as they were on entry,
so the sums cancel exactly. The sums are unsigned and never negative.

Solution
~~~~~~~~

After the hand-over (step 6), if ``count >= 8`` the lane solves the normal
equations of the set that is then live. The solve uses a normalized number format with a 32-bit
two's-complement mantissa ``m`` and an exponent ``e`` (value ``m * 2^e``).
A number is normalized when ``m == 0`` (then ``e == 0``) or bit 31 of ``m``
differs from bit 30. Every operation is exact up to one final rounding
towards minus infinity.

``norm(x, e)`` for any integer x: if ``x == 0`` the result is ``(0, 0)``.
Otherwise let w be the smallest width with ``-2^(w-1) <= x < 2^(w-1)``. If
``w > 32`` the result is ``(floor(x / 2^(w-32)), e + w - 32)``, else
``(x * 2^(32-w), e - (32 - w))``.

* ``mul(a, b) = norm(a.m * b.m, a.e + b.e)``.
* ``add(a, b)``: if ``a.m == 0`` the result is b, and if ``b.m == 0`` it is
  a. Otherwise ``big`` is the operand with the larger exponent (a on a tie)
  and ``small`` the other, ``d = big.e - small.e``,
  ``B = floor(small.m * 2^32 / 2^d)`` (for ``d >= 64``, ``B = -1`` if small
  is negative, else 0), and the result is ``norm(big.m * 2^32 + B,
  big.e - 32)``.
* ``neg(a) = norm(-a.m, a.e)``, ``sub(a, b) = add(a, neg(b))``.
* ``twice(a)`` is ``(a.m, a.e + 1)``, or ``(0, 0)`` for zero.
* ``recip(a)`` for ``a.m > 0``: ``q = floor(2^62 / a.m)``, result
  ``norm(q, -62 - a.e)``.
* ``fix(a, k) = floor(a.m * 2^(a.e + k))``.

The solve, in exactly this order of operations (operand order matters only
for ``add``)::

    s0 = norm(S0, 0)     s1 = norm(S1, -16)   s2 = norm(S2, -32)
    s3 = norm(S3, -40)   s4 = norm(S4, -40)
    p0 = norm(P0, 0)     p1 = norm(P1, -16)   p2 = norm(P2, -24)

    c00 = sub(mul(s2, s4), mul(s3, s3))
    c01 = sub(mul(s2, s3), mul(s1, s4))
    c02 = sub(mul(s1, s3), mul(s2, s2))
    c11 = sub(mul(s0, s4), mul(s2, s2))
    c12 = sub(mul(s1, s2), mul(s0, s3))
    c22 = sub(mul(s0, s2), mul(s1, s1))

    det = add(add(mul(s0, c00), mul(s1, c01)), mul(s2, c02))
    n1  = add(add(mul(c01, p0), mul(c11, p1)), mul(c12, p2))
    n2  = add(add(mul(c02, p0), mul(c12, p1)), mul(c22, p2))

    ref = norm(u_new, -16)           u_new: the new stamp's u for the live epoch
    nv  = add(n1, twice(mul(ref, n2)))

    r   = recip(det)                 only if det.m > 0
    vel = fix(mul(nv, r), 20 - scale)
    acc = fix(mul(n2, r), 25 - 2 * scale)

In the scaled time ``v = u / 2^16`` the fit is ``y = a0 + a1 v + a2 v^2``,
with ``a1 = n1 / det`` and ``a2 = n2 / det``. ``vel`` is the velocity at the
new stamp's time in units of 2^-36 stripes per core cycle, and ``acc`` its
rate of change in units of 2^-56 stripes per core cycle squared.

The lane gives a result only when ``det.m > 0`` and ``0 < vel < 2^32``.
``acc`` is then saturated to the signed 32-bit range. The result is
``{vel, acc, tref = t}`` and a one-cycle ``done`` pulse. A lane that gives no
result leaves the broadcast as it was.

Schedule
~~~~~~~~

The lane's result register is loaded exactly LANE_LATENCY (64) core edges
after the capture edge of its stamp. The dead time keeps two stamps of one
band at least 144 core cycles apart, so a lane is busy only for a peak
found just after a servo reset, which clears the dead time. A stamp that finds its lane busy is dropped like a stamp that meets
a busy holding register.

With about 20 core cycles from a stamp's time value to its capture edge, 64
in the lane and 2 for the broadcast and the partition's pin register, a fit
reaches the partitions about 86 core cycles after the stamp's own time
value, inside the 100 required. The testbench checks this bound for every
fit.

Fit broadcast
~~~~~~~~~~~~~

The broadcast register (in tvr_fit_solver) holds ``fit_vel``, ``fit_acc``,
``fit_tref``, the band and an 8-bit sequence number. At each core edge:

* CTRL.fit_select 0 takes band 0's done, 1 takes band 1's, 2 and 3 take the
  newest: band 0's if both are done in the same cycle.
* A taken result loads the register, increments the sequence number and
  restarts ``age`` at 0. Otherwise ``age`` counts up, saturating.
* ``fit_valid`` is a register. Each edge loads it with 1 when the broadcast
  register has been loaded since the core reset and the ``age`` that the edge
  leaves is below FIT_CFG.timeout as held before the edge.

STATUS.fit_lost is set one edge after the edge at which fit_valid falls. The broadcast goes to the four
partitions on clk_core, one register stage at each partition's pins.

Partition write side
--------------------

tvr_write_side runs on clk_adc, cleared by the quad's synchronized reset.

* ``data_in`` is loaded from adc_data at every edge.
* ``active`` is set at the first edge after the reset is released.
* At every edge with ``active == 1``: data_in is written through port A of
  u_ram_lo (tracks 0 to 3) and u_ram_hi (tracks 4 to 7) at address
  ``count mod 512``, and ``count`` (10 bits) increments.

Sample n of the quad is the word on adc_data at the (n+1)-th edge after the
reset release (the first edge loads data_in while active is still 0). Sample
n is written at the (n+2)-th edge.

``wgray`` holds the Gray code of ``count`` and is loaded at the same edges.

**Block stamps** (tvr_block_stamps). At the edge that writes sample 64b,
entry ``b mod 8`` of an 8-entry file is loaded with ``{valid, tadc}``, where
``valid`` is 1 when the core reset's status in clk_adc is released. The file
and tadc are cleared by that status. Block b therefore has the core time at
which its first sample was written, to within the synchronizer's delay.

Write-count crossing
--------------------

tvr_wptr_sync brings ``wgray`` into clk_core through a two-flop synchronizer,
a Gray-to-binary register and one more register. The last register is
``wcount``, the synchronized write count. The quad's reset status uses two
flops after its synchronizer, so it always reaches the read side no later
than a wcount that the reset has disturbed. The read side ignores wcount in
any cycle in which the status is asserted.

The SRAM words and the block stamps are qualified by wcount: the read side
uses sample n only when ``(wcount - n) mod 1024 >= D``, and block b's stamp
only after wcount has passed 64b.

Read side
---------

The read side (tvr_phase, tvr_window, tvr_farrow_lane, tvr_part_out) runs on
clk_core. D is cfg_delay.

**Reset state.** The read side is in its reset state while the partition's
core reset, the quad's reset status or ``cfg_enable == 0`` holds. It then
drives det_valid low, marks every velocity entry invalid, sets the period to
cfg_nom_period and forgets the period anchor and the follow block.

**Takes.** A take of block b happens at the core edge at which wcount, as
held before that edge, first equals 64b + 1 (its low six bits are 1 and were
0 one cycle earlier). At the take, the block stamp ``T`` (entry b mod 8),
fit_valid, fit_vel, fit_acc, fit_tref and cfg_pitch are sampled as held
before the edge. Then::

    period update (below)
    dt   = (T - fit_tref) mod 2^40, signed, saturated to -2^24 .. 2^24 - 1
    v    = fit_vel + floor(fit_acc * dt / 2^20)
    m    = floor(v * period / 2^10)                   stripes per sample, 2^-40
    step = floor(cfg_pitch * 2^32 / m)                samples per output, 2^-24

The entry of block b (``b mod 8`` of the velocity file) holds ``step`` and
is valid when the block stamp is valid, fit_valid is 1, ``0 < v < 2^32``,
``m > 0`` and ``step < 2^28``. The result is written within 64 core edges of
the take, long before the read side can reach block b.

**Period.** The sample period is held in units of 2^-14 core cycles per
sample (18 bits). The first take after the reset state whose block stamp is
valid sets the anchor to that stamp. Every 256th take after the anchor measures
``period = (T - anchor) mod 2^40``, which is the period over 16,384 samples,
keeps it if it is below 2^18 and T is valid, and moves the anchor to T.
Until the first measurement the period is cfg_nom_period. A measurement over
16,384 samples is exact to one core cycle in 16,384 sample periods, so
quantization of the block stamps does not bend the step.

**Follow.** After the reset state the read side follows the writer. The
first take sets the follow block k to its own block. While following, at
each edge:

* if entry k is valid and ``(wcount - 64k) mod 1024 >= D``, output resumes
  at sample 64k with phase 0 (state run);
* else if entry k is invalid and ``(wcount - 64(k + 1)) mod 1024 >= D``, k
  increments (modulo 16).

The read position thus stays D to D + 64 samples behind the writer and never
sets an overrun while no velocity is valid, and output resumes at the first
sample of the first block with a valid velocity.

**Run.** The accumulator holds the position ``x`` of the next output, with
a 10-bit integer part ``i`` (a sample number modulo 1024) and a 24-bit
fraction. On resume at block k, ``x = 64k`` and the step in use is entry k.
Each output at position x uses the samples ``i - L`` to ``i + TAPS - 1 - L``
with ``L = floor((TAPS - 1) / 2)``, and phase ``mu``, the top 8 bits of the
fraction. Samples before the resume sample 64k are taken as 0. After the
output, ``x`` advances by the step in use. When the integer part enters a
new block j, entry j is read: if valid, its step is used from then on; if
not, output stops and the read side follows from block j.

An output at x may be issued only when ``(wcount - (i + TAPS - 1 - L)) mod
1024 >= D``. The read side issues one output per core cycle while this holds
and the step is at most 1, and reads one sample per core cycle when the step
is larger.

**Overrun.** If ``(wcount - i) mod 1024 > LAG_LIMIT`` before the output at x
is issued, no output is issued for x. sts_overrun pulses, STATUS.overrun is
set, and the read side follows from block ``floor(((wcount - D) mod 1024) /
64)``. Port B therefore never reads a word that port A may be writing.

**Output sequence.** Between two entries into the run state, the output words
of a partition are fully determined by the resume block, the velocity file
and the samples. Which cycle carries each word is not specified beyond the
rules above. The reference model therefore checks each partition's words as
a sequence, restarted at each resume.

Farrow interpolator
-------------------

Each lane (tvr_farrow_lane, one per track) forms four coefficients from its
TAPS samples ``x_0`` to ``x_{TAPS-1}`` (two's complement, 8 bits) by
constant shifts and adds::

    C_k = sum over j of H[k][j] * x_j

then evaluates the cubic by Horner's rule with ``G = 4`` guard bits::

    h3 = C_3 * 2^G
    h2 = C_2 * 2^G + floor(h3 * mu / 2^8)
    h1 = C_1 * 2^G + floor(h2 * mu / 2^8)
    h0 = C_0 * 2^G + floor(h1 * mu / 2^8)
    out = saturate to -128 .. 127 of floor((h0 + 2^(SH + G - 1)) / 2^(SH + G))

TAPS 4 is the cubic Catmull-Rom interpolator (SH = 1), exact in integers:

.. list-table::
   :header-rows: 1

   * - k
     - x_0
     - x_1
     - x_2
     - x_3
   * - 0
     - 0
     - 2
     - 0
     - 0
   * - 1
     - -1
     - 0
     - 1
     - 0
   * - 2
     - 2
     - -5
     - 4
     - -1
   * - 3
     - -1
     - 3
     - -3
     - 1

TAPS 5 and 6 use the least-squares cubic over the tap positions (SH = 6),
rounded to 1/64 with each row's sum kept exact (64 for k = 0, 0 otherwise):

.. list-table:: TAPS 5 (positions -2 to 2)
   :header-rows: 1

   * - k
     - x_0
     - x_1
     - x_2
     - x_3
     - x_4
   * - 0
     - -5
     - 22
     - 30
     - 22
     - -5
   * - 1
     - 5
     - -43
     - 0
     - 43
     - -5
   * - 2
     - 9
     - -5
     - -8
     - -5
     - 9
   * - 3
     - -5
     - 11
     - 0
     - -11
     - 5

.. list-table:: TAPS 6 (positions -2 to 3)
   :header-rows: 1

   * - k
     - x_0
     - x_1
     - x_2
     - x_3
     - x_4
     - x_5
   * - 0
     - -7
     - 26
     - 30
     - 16
     - 1
     - -2
   * - 1
     - -2
     - -22
     - -8
     - 17
     - 24
     - -9
   * - 2
     - 10
     - -7
     - -8
     - -1
     - 5
     - 1
   * - 3
     - -3
     - 4
     - 2
     - -2
     - -4
     - 3

The partition's output word holds track i's result in bits 8i+7 to 8i.
det_valid marks a word. The top registers each partition's det_data and
det_valid once more (tvr_det_out) before the ports.

Write bus
---------

wbus_in is loaded into a register next to the north pins, which is loaded
into a second register next to the south pins, which drives wbus_out. A word
leaves exactly two core edges after it arrives. Both registers are cleared
by the core reset.

Register port
-------------

reg_req passes through a two-flop synchronizer into clk_core (``req_sync``).
At an edge with ``req_sync == 1`` and ``reg_ack == 0`` the access is made:
a write updates the addressed register, a read loads reg_rdata from it, and
reg_ack is set. At an edge with ``req_sync == 0`` reg_ack is cleared.
reg_write, reg_addr and reg_wdata must be stable from the rise of reg_req to
the rise of reg_ack. reg_rdata changes only at a read access and is cleared to 0 by the core
reset. The requester
may raise reg_req again once reg_ack has fallen. The register map is in
*Revati-TVR interface*.

irq is a register loaded at every core edge with the OR of
``STATUS & IRQ_EN`` as held before that edge, so it rises one edge after the
status bit that causes it.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Scheme
     - Latency in destination edges
   * - clk_core
     - clk_svo, clk_adc
     - tbase_gray
     - Gray count, two flops, one Gray-to-binary register
     - 3
   * - clk_svo
     - clk_core
     - stamp request
     - two flops and one register, holding register qualified by it
     - 3 to ``req_seen``, capture at the next edge
   * - clk_core
     - clk_svo
     - stamp acknowledge
     - two flops
     - 2
   * - clk_svo
     - clk_core
     - drop toggle
     - two flops
     - 2, counted at the next edge
   * - clk_adc
     - clk_core
     - write count
     - Gray count, two flops, Gray-to-binary register, one register
     - 4
   * - clk_adc
     - clk_core
     - SRAM words, block stamps
     - qualified by the write count
     - not applicable
   * - outside
     - clk_core
     - reg_req (reg_write, reg_addr, reg_wdata qualified)
     - two flops
     - 2
   * - clk_core
     - clk_svo
     - band enable
     - two flops
     - 2
   * - clk_core
     - clk_svo
     - threshold, dead time, stripe preset
     - static, written only while the band is disabled
     - not applicable
   * - rst_adcN_n, rst_svo_n
     - clk_core
     - reset status
     - reset synchronizer and two flops
     - 0 to assert at the synchronizer, 2 to the logic; release 4
   * - rst_core_n
     - clk_svo, clk_adc
     - core reset status
     - reset synchronizer (in a partition, on the top's synchronized core reset)
     - 0 to assert, 2 to release

Limits
------

* **Output pitch and tape speed.** The read side makes at most one output a
  core cycle, so the step must be at least the sample rate over 120 MHz:
  0.75 samples per output at 90 MHz, 0.5 at 60 MHz. In tape terms
  ``pitch >= 0.75 * v * Ts`` with v the velocity in stripes per core cycle
  and Ts the period in core cycles per sample. A smaller step ends in an
  overrun, never in a wrong word. The step must also stay below 16.
* **Stripe interval.** Two stripes at least 48 clk_svo cycles apart (the
  dead time), so at least 144 core cycles. The time scale must satisfy
  ``127 * interval < 2^(16 + scale)`` core cycles, and
  FIT_CFG.timeout must be longer than 4 intervals. Use the smallest scale
  that meets this, because each larger one halves the time resolution of the
  sums.
* **Velocity.** ``0 < v < 2^-4`` stripes per core cycle.
* **D** is 128 to 256 samples. Larger values are stored as 256 and smaller
  ones as 128.

Restart
-------

After rst_adcN_n is released, the write side starts within 3 clk_adc edges
and the read side leaves its reset state at the fourth clk_core edge after
rst_adcN_n rises, when its status is released. The first take is block 0. With a valid fit, output resumes at
sample 0 when wcount reaches D, about ``D * Ts`` core cycles later, plus the
synchronizers, the SRAM read, the window and the Farrow pipeline. At 60 MHz
and D = 256 this is about 512 + 40 core cycles, inside the 800 that are
required.

When clk_svo stops, stamps cease, each lane is emptied when its idle count
reaches the timeout, and the broadcast fit becomes invalid at the same
timeout. New blocks then have no valid entry and the partitions follow their
writers with det_valid low. The same happens when the tape stops with
clk_svo running. A lane fits again after 8 fresh stamps.

Test mode
---------

In shift mode scan_en and test_mode are 1 and every clock port carries
clk_test. The raw rst_core_n replaces every retiming flop's output. Every
clock gate (tvr_clock_gate, on the kit's gate with a test enable) is open
while scan_en is 1. Chains never mix clock domains. The block has no clock
multiplexer of its own.
