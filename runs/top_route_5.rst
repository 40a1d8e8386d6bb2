Top routed-database stage with margins and clock fixes
======================================================

The routed-database stage of top_route_4 was run again from the same
detailed route (``5_3_fillcell.odb``) with commit 230bcff's
``flow/eco_hold.tcl``, ``flow/antenna_rounds.tcl`` and constraints
(FLOW_CORES 8), and the finish stage followed. Placement, tree and routing
are those of top_route_4.

Routed-database stage
---------------------

Two clock pins were over 0.15 ns of slow slew in the stage's extraction and
got a buffer beside them, and five ``sg13g2_buf_2`` went in front of the
clk_svo root::

    ECO: buffered the clock of u_fit_solver/u_lane1/result_ok$_DFFE_PN0P_/CLK
    ECO: buffered the clock of u_stamp_cdc0/stamp_valid$_DFF_PN0_/CLK
    ECO: 5 sg13g2_buf_2 in front of the clk_svo tree

With the tester's clock now timing the asynchronous ports, hold missed by
0.07 ns before the repair. The repair with 20% margins found 19 slew, 16
fanout and 49 load misses (72 buffers, 6 resized), no setup miss within
0.1 ns, and 88 hold endpoints (50 buffers). After the full reroute (0
violations) the antenna rounds went 142, 6, 2, 1 and 1 nets, and the
stage's own timing read::

    worst slack min 0.05
    worst slack max 0.30

Sign-off
--------

The whole sign-off ran with ``--record`` (out folder top_full3, 2 hours on 8
threads, DRC 7,167 s of it)::

    SIGNOFF FAIL tvr_top (not signed off): 26 passed; failed: slack, clocks, record; open: antenna, electrical

Slack, clocks and record failed only on their pending rows, which the run
showed to be stale ("nothing fails under the pending row"); the rows are
removed, and the record's 19 figures went to runs/signoff.csv. DRC passed
(3 of 3 items; density not checked), as it had on top_route_3's GDS alone
(out folder top_drc1). Passed:
lock, design, size (40,680 cells against at most 42,000), structure, bench,
equiv, crossings, coverage, placement, grid, parasitics, corners, macros,
power, routing, exceptions, constrained, sdc, gatesim, rtl, ir, lvs,
mutants, drc, levels, goals, and slack and clocks. Static IR drop at the
top is 0.059% on VDD and 0.074% on VSS (0.133% and 0.138% with the
partition's, own split). The worst slacks over the three corners::

    func  setup +0.146 ns (slow)   hold +0.074 ns (fast)
    shift setup +22.97 ns (slow)   hold +0.053 ns (fast)

Open::

    fail nets: 1 nets break an antenna rule: pitch[2] on Metal2 at place18785/A (ratio 783.82, at most 200.00)
    fail slew/func/slow_1p08V_125C: 8 pins over; worst place19821/A 2.813 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 22 pins over; worst fanout27298/X 452.9 fF (at most 300), load_slew27265/X 379 fF (at most 300)
    fail capacitance/func/fast_1p32V_m40C: 1 pins over; worst fanout27298/X 360.5 fF (at most 300)
    fail port_buffers: 259 ports meet logic with no buffer or pad between: adc0_data[0], ...

The slew and load misses are on the fit and pitch nets that run from the
spine to all four partitions; the repair buffered them with
``sg13g2_buf_1`` on star nets of about 1 mm. The 259 ports are each quad's
sample and reset ports and seven scan inputs, which drive partition pins
directly because the top removes their port buffers (the west and east
margins hold no rows).

Own checks
----------

* Flat timing: functional mode passes (setup +0.554 ns, hold +0.011 ns at
  the slow corner; +2.589 and +0.021 ns at the fast one). Shift mode misses
  on removal at the partitions' quad reset synchronizers from the
  ``rst_adcN_n`` ports, -0.055 ns (slow) and -0.148 ns (fast); the
  partition's Liberty view gives ``rst_adc_n`` setup arcs only, so the top's
  timing and repair cannot see it. The removal at ``rst_svo_n`` of
  top_route_4 is repaired.
* Flat clock tree: clk_core 3.137 to 3.721 ns, skew 0.583 ns; clk_adc 1.317
  to 1.580 ns, skew 0.261 ns; clk_svo 2.084 to 2.271 ns, skew 0.187 ns (slow
  corner); every SRAM's B_CLK at least 0.010 ns ahead of its read registers.
* Scan shift through all ten chains of the final netlists: pass.
* TopMetal2 spacing: 0 violations. Channels: 36.54 um between the rows,
  spine and channels 1,074.24 um: pass.
