Top with port buffers on edge rows, two more routed-database rounds
===================================================================

The top was run again from its floorplan on the synthesis of top_route_5
(unchanged RTL and constraints), with commits e386dd0 to 1f5a1f3 of the
flow (10 threads). What changed, and why:

* Rows along the west and east core edges (``TVR_EDGE_ROWS`` = 7.68 um, 1,396
  rows of 16 sites), strapped by a TopMetal1 pair in each strip. The port
  buffers in front of the partitions are kept and put on these rows level
  with their ports (260 moved); top_route_5 removed them and failed
  sign-off's port-buffer check on 259 ports.
* A ``sg13g2_dlygate4sd3_1`` after the port buffer of each quad reset
  (``rst_adcN_n``), dont-touch, for the removal miss that flat timing found
  in shift mode (-0.148 ns at the fast corner on top_route_5).
* Load and slew margins of 40% and 30% in the repair before routing
  (``CAP_MARGIN``, ``SLEW_MARGIN``), and no ``sg13g2_buf_1`` in the routed
  repair (``TVR_ECO_DONT_USE``): top_route_5's routed repair had sized new
  buffers for pin loads alone.
* Jumpers on the global routes before the routed-database stage's
  detailed route (``repair_antennas -jumper_only``), for the 706.6 um
  Metal2 run into a buffer at a partition's edge that five diode rounds left
  at a ratio of 784 (pitch[2], top_route_5).

Placement, tree and global route
--------------------------------

Global placement put 260 port buffers and the four delay cells on the edge
rows; repair at placement inserted 561 buffers in 413 nets (251 in 202 nets
before, with the default margins). The tree step's repair read setup at
-0.205 ns at clock-gate enables (placement estimates) and inserted 5,299
hold buffers. Global routing placed 1,472 diodes at the partitions' edges
and ended with no overflow::

    Total          2350062        610235           25.97%             0 /  0 /  0
    worst slack max -0.83
    worst slack min 0.03

First routed-database round
---------------------------

Detailed routing ended with 0 violations. The round, on its own extraction,
buffered two clock sinks, put five ``sg13g2_buf_2`` ahead of the clk_svo
root, and read setup -0.54 ns and hold -0.14 ns before its repair; the
repair found 1 slew, 12 fanout and 4 load misses (14 buffers), brought setup
to +0.044 ns (7 endpoints, 5 cells resized) and inserted 26 hold buffers.
The global route took 42 jumpers on 41 nets; after the full reroute the
antenna rounds went 137, 5, 1 and 0 nets. Its own reading after the round::

    worst slack min 0.05
    worst slack max 0.07

A whole sign-off of this database (out folder top_full4) was stopped after
its first checks, which read::

    PASS  antenna      1 of 1 items passed, 120 s
    PASS  electrical   19 of 19 items passed, 169 s
    FAIL  slack        40 of 42 items passed, 170 s
            fail setup/func/slow_1p08V_125C: -0.29178 ns (at least 0), u_regfile/u_fit_cfg/q[15]$_DFF_PN0_/Q to u_fit_solver/u_lane1/u_window/g_epoch[1].u_gate/u_cell/GATE; 2 of 14580 endpoints miss, by 0.4488 ns in all
            fail output_setup/func/slow_1p08V_125C: -0.007181 ns (at least 0), u_part1/scan_out[1] to scan_out[3]; 1 of 448 endpoints miss, by 0.007181 ns in all
    FAIL  grid         6 of 7 items passed, 187 s
            fail pins: 8 supply pins are on no net of their kind (global_connect ties cells that were added late): rst_adc0_n_delay/VDD, ...

Sign-off's extraction gives each via 20 ohm or more, and its slow-corner
setup at the clock gate was 0.36 ns worse than the round's own reading.
global_connect skips dont-touch cells (ODB-0383), so the delay cells had no
supply nets. Own checks on this database: flat timing read setup -0.050 ns
at the same clock gate (functional mode, slow corner), and passed shift
mode (hold +0.011 ns slow, +0.021 ns fast: the removal miss is gone); the
flat clock tree and the scan shift of all ten chains passed.

Second and third routed-database rounds
---------------------------------------

Both rounds read sign-off's own parasitics of the finished database (its
``parasitics/CORNER.spef``, ``TVR_ECO_SPEF_DIR``) in place of the stage's
extraction, and added no clk_svo delay (``make tvr_top-eco-signoff`` runs
them).

Round 2 (on top_full4's parasitics, setup margin 0.1 ns) buffered three
clock sinks over 0.15 ns of slow slew, read setup -0.47 ns and hold
+0.05 ns before its repair, inserted 4 buffers for 2 slew, 3 fanout and 18
load misses, resized 43 cells to setup +0.17 ns, and inserted 3 hold
buffers. Its reroute (42 jumpers) ended with 0 violations, and the antenna
rounds went 71 and 0 nets. The whole sign-off of this database (out folder
top_full5) was stopped in DRC; until then it read::

    FAIL  slack        41 of 42 items passed, 141 s
            fail setup/func/slow_1p08V_125C: -0.037169 ns (at least 0), u_fit_solver/u_lane0/step[0]$_DFF_PN0_/Q to u_fit_solver/u_lane0/u_sums/select[6]$_DFF_PN0_/D; 2 of 14581 endpoints miss, by 0.07354 ns in all

and passed 26 other checks, grid, electrical, antenna, clocks, gatesim, IR,
LVS and mutants among them. The full reroute had moved that path by 0.2 ns
(+0.17 ns against sign-off's parasitics before it). On this database the flat
timing passed (functional setup +0.195 ns, hold +0.011 ns slow, +0.002 ns
fast; shift hold +0.011 ns slow, +0.002 ns fast), as did the flat clock
tree, the scan shift of all ten chains and TopMetal2 spacing.

Round 3 (on top_full5's parasitics, setup margin 0.3 ns, 6 threads) read
setup -0.04 ns before its repair (sign-off: -0.037 ns), inserted 7 buffers
for 1 slew, 4 fanout and 14 load misses, resized 20 cells to setup
+0.30 ns and inserted 1 hold buffer. The reroute took 39 jumpers on 38 nets
and ended with 0 violations; the antenna rounds went 51, 5, 1, 1 and 0
nets. The round's own extraction afterwards::

    worst slack min 0.06
    worst slack max 0.42

The finish stage of round 3 ran in a copy of the work folder, since the
stopped sign-off was still reading the other; its results were then copied
into the work folder. A check of slack, electrical, antenna, grid and
clocks (out folder top6c_quick) passed all five, with setup +0.243 ns and
hold +0.052 ns.

Sign-off
--------

The whole sign-off of round 3's database ran with ``--record`` (out folder
top_full6, 10 threads, DRC 4,893 s of it)::

    PASS  slack        42 of 42 items passed, 153 s
    PASS  gatesim      24 of 24 items passed, 325 s
    PASS  ir           2 of 2 items passed, 460 s
    PASS  lvs          11 of 11 items passed, 741 s
    PASS  drc          3 of 3 items passed, 4893 s
    SIGNOFF PASS tvr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The record's 19 figures went to runs/signoff.csv. The worst slacks over the
three corners and both modes: setup +0.243 ns (functional, slow corner,
from u_part0's scan_out[1] to its port; +0.373 ns between registers), hold
+0.052 ns (fast corner, u_part3's det_data[30] into u_det_out). Static IR
drop at the top is 0.215% on VDD and 0.170% on VSS, worst at port buffers
on the east edge rows (0.288% and 0.234% with the partition's, own split).
Size: 40,680 cells without buffers and ties (43,174 with them) against at
most 42,000. The gatesim check ran all 12 bench runs on the top's
synthesized and final netlists, with the partitions as RTL, each from three
random start states and from all ones.

Own checks
----------

On round 3's database:

* Flat timing passes in both modes: functional setup +0.293 ns and hold
  +0.011 ns (slow), setup +2.754 ns and hold +0.021 ns (fast); shift mode
  hold +0.011 ns (slow) and +0.021 ns (fast). The removal miss of
  top_route_5 at the partitions' reset synchronizers is gone.
* Flat clock tree: clk_core 2.988 to 3.474 ns, skew 0.486 ns; clk_adc 1.319
  to 1.585 ns, skew 0.261 ns; clk_svo 2.152 to 2.358 ns, skew 0.206 ns (slow
  corner); every SRAM's B_CLK at least 0.010 ns ahead of its read registers.
* Scan shift through all ten chains of the final netlists, channels
  (36.96 um and 36.54 um) and TopMetal2 spacing (0 pairs): pass.
* The kit's antenna deck made strict at each metal step
  (``scripts/antenna_strict.sh``, 3 threads, about 20 minutes) fails on
  two gates inside the stamp SRAM u_fit_solver/u_stamp_ram0 (COLDEC2 and
  ROWREG4 registers), 235.17 and 230.44 on Metal4 against 220; every other
  gate is within 220. On round 1's GDS it had found one gate inside
  u_stamp_ram1 at 221.03, and on top_route_5's 12 gates, 11 of them behind
  partition pins that their ports reached with no buffer or diode.
