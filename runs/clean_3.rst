Third clean make signoff (clean_3)
==================================

``make signoff`` ran from a fresh clone of commit 3415ea7 with ``build/``
linked to an empty folder. This commit has the flow correlated with
sign-off: estimates from sign-off's extraction, routed parasitics read
before the constraints, the partition's antenna LEF, the top's hold margin
of 0.05 ns after the tree, and a routed repair that routes every net again.
Neither level signed off. Every setup and hold item of both levels met. The
partition failed on slew at three SRAM write-data pins, and the top on
shift-mode port skew at one clk_svo register.

The partition's failed command stopped ``make signoff`` once the top's flow
had finished (``Makefile:42: signoff] Error 2``), before the views, the
top's command and the own checks. These were then run by hand in the same
clone, in the same order: ``make -f flow/flow.mk views`` and
``scripts/signoff.sh`` without its partition step, whose verdict was
already in. From commit 9330cf1, ``make signoff`` goes on past a failing
partition and keeps each finished verdict by its stamp.

The partition's figures in ``runs/signoff.csv`` are those that its command
wrote in this run. The top's are still those of top_route_6, since its command had not
finished when this was written.

Stage times
-----------

Wall-clock times from ``build/stage_times.csv``, with eight flow threads and
the partition's command at six threads beside the top's flow. Test runs of
the fixes below shared the machine.

.. list-table::
   :header-rows: 1

   * - Stage
     - Started (UTC)
     - Time
   * - Partition, RTL to GDS with its routed repair
     - 05:11
     - 35 min
   * - Partition sign-off, beside the top's flow
     - 05:46
     - 46 min (fails)
   * - Top, synthesis to GDS with its routed repair
     - 05:46
     - 1 h 46 min (routed repair 59 min)
   * - Hand-off views of both levels, started by hand
     - 07:56
     - 6 min
   * - Top sign-off, started by hand
     - 08:02
     - over 2 h, DRC and LVS still running when this was written

Partition
---------

The partition fails on slew alone::

    FAIL  electrical   17 of 19 items passed, 182 s
            fail slew/func/slow_1p08V_125C: 3 pins over; worst u_ram_hi/u_macro/A_DIN[27] 0.696 ns (at most 0.5952), u_ram_hi/u_macro/A_DIN[26] 0.6613 ns (at most 0.5952)
            fail slew/shift/slow_1p08V_125C: 3 pins over; worst u_ram_hi/u_macro/A_DIN[27] 0.696 ns (at most 0.5952), u_ram_hi/u_macro/A_DIN[26] 0.6613 ns (at most 0.5952)
    PASS  slack        42 of 42 items passed, 184 s
    PASS  lvs          10 of 10 items passed, 457 s
    PASS  drc          3 of 3 items passed, 2729 s
    SIGNOFF FAIL tvr_part (not signed off): 28 passed; failed: electrical

Setup slack is +0.663 ns and hold +0.139 ns. The three pins (A_DIN[27],
[26] and [30] of ``u_ram_hi``) are driven by delay cells
(``sg13g2_dlygate4sd3_1``) over 250 to 310 um of wire. In clean_1 the same
pins had ``sg13g2_buf_4`` and ``sg13g2_buf_8`` drivers. The delay cells
come from the hold repair after the tree (they are in ``4_cts.odb``). The
slew repair on the global routes found no miss on their nets, and the
routed repair, the only step that saw the extracted wires, repaired hold
alone.

Two fixes were tried on a copy of the partition's routed database, each
taken through the routed repair, the finishing stages and sign-off's
electrical, slack, LVS and antenna checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - part_grt_1
     - a second slew repair at the end of the global-route stage
     - found no slew miss on the global routes (it split 3 nets for
       fanout), so it was dropped before routing
   * - part_eco_1
     - slew, load and setup repair on the routed database
       (``TVR_ECO_REPAIR``)
     - the A_DIN misses gone, but repair split a net that only its four
       antenna diodes put over the fanout limit of 8, and the new
       ``sg13g2_buf_2`` drove both SRAMs' B_ADDR[4] at 0.963 ns
   * - part_eco_2
     - as part_eco_1, with nets over the limit by their diodes alone left
       out of the repair
     - electrical 19 of 19, slack 42 of 42 (setup +0.668 ns, hold
       +0.146 ns), LVS and antenna pass

Sign-off counts a diode as capacitance and not as fanout, while the timer
of the flow counts it as a load. Part_eco_2's settings are committed
(9330cf1).

Top
---

The top's global routing ended without overflow, and the detailed router
left no violation. The tree's repair inserted 1,163 hold buffers, against
5,336 in clean_1 at the shared margin of 0.2 ns. On the flow's own view,
setup failed on one read path of the register port:

.. list-table:: Worst setup on the flow's own view, ``u_regport/reg_rdata[9]``
   :header-rows: 1

   * - Stage
     - clean_3
   * - After the tree's repair
     - -0.616 ns
   * - Global routing
     - -0.78 ns
   * - Routed, before the routed repair
     - -0.49 ns
   * - After the repair, before its reroute
     - -0.40 ns
   * - After the reroute
     - -1.04 ns

The path runs from the asynchronous register-port inputs (``reg_addr``,
bounded by 8.333 ns without clock latency) through the register file's read
mux. The flow's constraints also give these inputs the tester clock's
delays, and the maximum of zero counted from its reference register, whose
clock arrives 3.86 ns after the edge::

    Startpoint: reg_addr[7] (input port clocked by clk_test)
      3.863 ^ u_fit_solver/u_lane0/u_adder/sum_exponent[9]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      0.000    3.863 v input external delay
      ...
      8.333    8.333   max_delay
     -0.489    7.844   library setup time
                                    -0.487   slack (VIOLATED)

Sign-off's ``func`` mode has no tester clock, and times the same inputs
from ``clk_core`` with no reference register. Read without the tester's
maximum, the routed path has +2.842 ns. The flow's constraints now give the
tester clock minimum delays alone (f57cce3). A setup margin of 0.3 ns for
the tree's repair, tried first against this path (run top_margin_1: -0.075
ns after the tree, -0.25 ns at global routing), was taken out again with
that change.

The placement is weak there all the same: ``u_regfile/_1484_``
(``sg13g2_nor2b_2``), which gates a status bit from ``u_part3``, stands
beside that partition's pin, 1.5 mm south of the register port, and drives
254 fF at a slew of 1.63 ns, which the routed repair could not buffer
(``RSZ-0075 makeBufferedNet failed``). The flow's view after the reroute
also reads -1.20 ns on paths from ``scan_en``, which only the flow bounds,
since sign-off holds ``scan_en`` constant in both modes.

The top's sign-off had passed 23 checks and failed two when this record
was written, with DRC, LVS and the goals still running. It met every timing
item, with setup +0.042 ns
(``u_fit_solver/fit_lost``, func, slow) and hold +0.025 ns (a reset
removal in shift at the fast corner). Its slack check failed only because
the pending row of clean_1's output miss had nothing left under it, and
sign-off fails a row that no longer applies. The row is removed. One clock
item failed::

    PASS  electrical   19 of 19 items passed, 341 s
    FAIL  slack        42 of 43 items passed, 343 s
            fail pending/output_setup/func/slow_1p08V_125C: nothing fails under the pending row tvr_top:slack:output_setup/func/slow_1p08V_125C: remove the row
    FAIL  clocks       12 of 13 items passed, 679 s
            fail port_skew/shift/slow_1p08V_125C/clk_test: 1.3173 ns (at most 1.2), u_svo_reset_sync/stage1$_DFF_PN0_/CLK at 2.384, mean 3.701; 8 of 2096 port registers over
    PASS  antenna      1 of 1 items passed, 326 s

In shift mode the tester's clock enters every port, and registers on port
paths must lie within 3% of its period of the mean arrival. The mean lies
at 3.70 ns, set mostly by clk_core's registers, while the clk_svo tree reaches its
registers from 1.92 ns. Five ``sg13g2_buf_2`` in front of the clk_svo root,
a fixed count, had been enough in clean_1. The root cannot take many more,
since clk_svo's insertion may not pass 2.7 ns and its registers already
spread over 0.25 ns. The routed repair now adds cells at the root up to a
latest arrival of 2.65 ns, then gives the clk_svo registers on port paths
cells of their own. On a copy of clean_3's routed top (run clk_delay_1,
clock edits only) it found 18 such registers and put 19 cells in front of
them, and the failing synchronizer read 1.152 ns from the mean::

    ECO: clk_svo registers from 2.356 to 2.605 ns, clk_test mean 3.717 ns, 5 sg13g2_buf_2 in front
    ECO: clk_svo is held at its latest arrival, 1.361 ns before the clk_test mean
    ECO: u_svo_reset_sync/stage1$_DFF_PN0_/CLK at 2.565 ns
    ECO: 18 clk_svo registers on port paths, 19 sg13g2_buf_2 in front of their clock pins

That leaves 0.05 ns to the limit. The clk_core balancing after the tree
brings the mean earlier, which widens that margin, but the two have not
yet run together through routing.

Own checks
----------

The own checks of commit 3415ea7 ran on the same results after the top's
timing had been read, beside the top's DRC and LVS. Five of ten passed:
channels and floorplan of the top, scan shift through every chain of both
levels, TopMetal2 spacing on both GDS files and the proofs of the surviving
mutants. Four failed, and the IR split could not read the top's figures
before its sign-off had finished::

    FAIL  utilization 52.2% (50 to 52% once routed)
    flat_timing tvr_top func slow: setup WNS -0.208 TNS -0.603 (6 failing), hold WNS 0.093 TNS 0.000 (0 failing) ns, FAIL
    flat_timing tvr_top func fast: setup WNS 2.664 TNS 0.000 (0 failing), hold WNS -0.016 TNS -0.097 (13 failing) ns, FAIL
    flat_timing tvr_top shift slow: setup WNS 22.234 TNS 0.000 (0 failing), hold WNS -0.144 TNS -0.338 (4 failing) ns, FAIL
    flat_timing tvr_top shift fast: setup WNS 26.044 TNS 0.000 (0 failing), hold WNS -0.122 TNS -0.473 (15 failing) ns, FAIL
    clock_tree tvr_top slow clk_core: 14877 sinks, insertion 3.430 to 4.202 ns, skew 0.772 ns, limits 5.1 and 0.7 ns, FAIL

The flat timing misses come from the two differences that run flat_hold
traced on clean_1: the script read the kit's later revision of the cells'
views, where the flow and sign-off read the platform's, and it counted the
port budgets over both levels' registers. The script of commit 0c9dfa6
reads the platform's views and the hand-off constraints, and on the same
results it passes in both modes at both corners (setup +0.042 ns, hold
+0.008 ns; run flat_clean_3). It reads the clk_core skew as 0.764 ns, still
over 0.7. The clk_svo insertion is 2.360 to 2.604 ns against its limit of
2.7 ns, and every SRAM's B_CLK is ahead of its read registers by at least
0.037 ns at the slow corner and 0.013 ns at the fast one.

The partition's utilization of 52.2% is 0.2 points over its window. The
repairs after the tree and on the global routes inserted 2,602 hold buffers
at the shared margin of 0.2 ns, 250 more than in clean_1, where the routed
partition came to 52.0%. The top's margin of 0.05 ns would cut most of
them, but the routed repair does not yet repair the slew of the delay cells
that it adds itself, and clean_3's slew misses were of that kind, so the
margin was left as it is.

Open
----

Every miss stands in ``signoff/pending`` with its figure. The fixes since
clean_3 (commits 0c9dfa6 to 8b86827) were each tried on copies of clean_3's
databases, but not together and not through a clean ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Miss in clean_3
     - Fix
     - Shown on
   * - Partition slew at three A_DIN pins
     - the routed repair repairs slew, leaving out nets over the fanout
       limit by their diodes alone (9330cf1)
     - part_eco_2: electrical, slack, LVS and antenna pass
   * - Top port skew in shift at clk_svo
     - delay cells for the clk_svo registers on port paths (8b86827)
     - clk_delay_1: 1.152 ns against 1.2 on the flow's view
   * - clk_core skew (own check)
     - clk_core groups balanced after the tree (6d6c5fc)
     - top_clock_skew_1: 0.468 ns estimated after the tree, not routed
   * - Flat timing (own check)
     - the platform's cell views and the hand-off budgets (0c9dfa6)
     - flat_clean_3: passes
   * - Partition utilization (own check)
     - none yet
     -

The register-port read path of the top's flow and the stale pending row
needed no change to the design. The routed repair of top_margin_1 stopped
with ``Error: eco_hold.tcl, 298 extra characters after close-quote`` in a
version of the stage that was never committed. The committed stage then ran
end to end on clean_3's routed top (run clk_delay_2): 248 cells changed,
274 nets took a new global route, the router left no violation, antenna
repair ended clean after five rounds, and the flow's view read setup
+0.01 ns and hold +0.02 ns. Its drift of untouched paths was larger than on
clean_1 (``make eco-drift``: median 24.5 ps and largest 327.2 ps for setup
at the slow corner, against 8.3 and 191.7 ps in eco_guides_1), so keeping
the first global routes does not bound the drift.
