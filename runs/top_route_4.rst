Top routing with ties at the stamp SRAMs and Han-Carlson adders
==============================================================

The top was run from synthesis (commit dcc5c16's flow, FLOW_CORES 10) on
the signed-off partition's views (part_route_3). Three changes came from the
sign-off of top_route_3:

* The top synthesizes its adders with Han-Carlson carry networks: 40,683
  cells without buffers and ties, against 42,546 with the flow's Kogge-Stone
  networks and the specification's limit of 42,000.
* After global placement each of the stamp SRAMs' 408 tie cells is put just
  outside the SRAM's halo, level with its pin::

      Moved 408 tie cells beside their SRAM pins

* The routed-database stage (``flow/eco_hold.tcl``) repairs slew, load and
  setup before hold at the top (``TVR_ECO_REPAIR``).

A first try also put a buffer chain in front of each partition's clk_adc
pin, to bring it to the partition's clk_core pin for the tester's clock.
It made the chains (13 to 15 cells), but every sample input then had to be
held 1.9 ns longer, and the repair after the tree put in 6,223 hold buffers
and could not legalize them (DPL-0036). The chain was taken out again, and
the shift-mode misses that it was meant to cure turned out to be on scan
flops' data pins, which do not sample while they shift (see below).

Placement, tree and global routing
----------------------------------

After the tree and its repair, setup misses by 0.128 ns at one register
output and hold has 0.076 ns to spare::

    final |       0 |    5026 |            0 |    +1.1% |   0.076 |   0.000 | scan_out[7]

Global routing now ends with no overflow (top_route_3 left 12 gcells over
the SRAMs' supply vias)::

    Metal5          870811         83958            9.64%             0 /  0 /  0
    Total          2357924        607027           25.74%             0 /  0 /  0

Detailed routing took 34.4 minutes on 10 threads and ended with 0
violations; its antenna repair left one net after five rounds.

Routed-database repair
----------------------

With extracted parasitics, hold missed by 0.02 ns and setup had 0.28 ns to
spare. The stage put in 24 buffers for 2 slew, 16 fanout and 14 load
misses and 30 hold buffers, routed every net again (0 violations) and ended
at setup +0.17 ns and hold +0.09 ns. The full reroute left 115 nets over
the antenna ratio, one repair round 9; further rounds in a second session
(the same ``flow/antenna_rounds.tcl``) took them to 4, 2, 1 and 1.

Sign-off
--------

The whole sign-off ran on this layout (out folder top_full2, with
``--record``). Passed: lock, design, structure, bench, equiv, crossings,
placement, coverage, grid, parasitics, corners, constrained, exceptions,
sdc, routing, power, macros, gatesim, rtl, ir, lvs and mutants; size passed
(40,683 cells) and failed only on its stale pending row. Open::

    fail nets: 1 nets break an antenna rule: pitch[2] on Metal2 at place18785/A (ratio 783.82, at most 200.00)
    fail slew/func/slow_1p08V_125C: 21 pins over; worst place19820/A 2.788 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 36 pins over; worst u_timebase/tbase_gray[32]$_DFF_PN0_/Q 802.7 fF (at most 600)
    fail capacitance/func/fast_1p32V_m40C: 5 pins over; worst fanout27243/X 357.3 fF (at most 300),
         u_fit_solver/u_stamp_ram1/u_macro/A_DOUT[2] 100.7 fF (at most 64)
    fail port_buffers: 259 ports meet logic with no buffer or pad between: adc0_data[0], ...
    fail output_setup/func/slow_1p08V_125C: -0.006006 ns (at least 0), u_part1/scan_out[1] to scan_out[3]
    fail hold/shift/slow_1p08V_125C: -0.1005 ns (at least 0), reg_wdata[27] to u_regfile/u_svo_cfg/q[27]$_DFF_PN0_/D; 17 of 14525 endpoints miss
    fail removal/shift/fast_1p32V_m40C: -0.021524 ns (at least 0), rst_svo_n to u_svo_reset_status/u_sync/stage1$_DFF_PN0_/RESET_B
    fail slew/func/typ_1p20V_25C: 150.22 ps (at most 150), u_fit_solver/u_lane1/result_ok$_DFFE_PN0P_/CLK; 1 of 6605 pins over
    fail port_skew/shift/slow_1p08V_125C/clk_test: 1.566 ns (at most 1.2), u_svo_reset_sync/rst_out_n$_DFF_PN0_/CLK at 1.762, mean 3.328

The port_buffers item failed on top_route_3 as well, under the row for the
whole electrical check, whose text named only slew and load; the sample,
clock and reset ports of each quad drive their partition's pins directly
(see *Revati-TVR constraints and floorplan*, top floorplan).

Causes, read from the reports and the database:

* Load: the repair's own fanout buffers drove star nets of about 1 mm on
  ``sg13g2_buf_1`` (``fanout27243``), and sign-off's slow corner takes the
  extraction's capacitance times 1.12.
* Shift-mode hold at the register port and removal at ``rst_svo_n``: the
  functional constraints' false hold path from the asynchronous inputs also
  covered the flow's tester clock, so the flow never repaired those paths.
* Clock-pin slew: ``result_ok`` of lane 1 hangs 700 um from its tree
  branch's driver; sign-off reads 195 ps at the slow corner where the
  repair stage's extraction read under 180.
* Port skew: in shift mode the clk_svo registers on port paths are clocked
  at 1.76 ns, the port registers' mean at 3.33 ns.

Own checks on this layout: flat timing passes in functional mode (setup
+0.605 ns, hold +0.011 ns at the slow corner) and misses in shift mode only
on removal at reset synchronizers fed from the reset ports (rst_svo_n at
the top, -0.109 ns slow; rst_adcN_n in the partitions, -0.174 ns fast); the flat clock tree passes (clk_core
3.163 to 3.691 ns, skew 0.528 ns; clk_adc 1.317 to 1.580 ns; clk_svo 1.609
to 1.792 ns; every B_CLK at least 0.011 ns ahead).
