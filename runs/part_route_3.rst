Partition to GDS with the routed hold repair
============================================

The partition was run from synthesis to GDS (``make tvr_part-finish``,
FLOW_CORES 8) on the outline recomputed for 52% (1,295.04 x 1,296.54 um),
with the flow's test clock for shift-mode hold repair, the clk_adc inputs
timed from the pin's edge, and the routed-database stage
``flow/eco_hold.tcl``. The whole sign-off then ran (``signoff run
signoff/tvr_part.toml --record``, out folder part_full4).

Sign-off
--------

::

    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed, 2740 s
    PASS  lvs          10 of 10 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row tvr_part:record: remove the row
    SIGNOFF FAIL tvr_part (not signed off): 28 passed; failed: record

Every check but the record passed. The record failed only because its
pending row was still listed; the run wrote the figures to runs/signoff.csv,
and the row was removed. A second whole run on the same database (commit
c074312's configuration, out folder part_full5, ``-j 4``) then passed::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tvr_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - part_route_2 (dc729d4)
     - part_route_3
   * - setup, slow corner
     - +0.377 ns
     - +0.627 ns
   * - hold, worst mode and corner
     - -0.213 ns (shift)
     - +0.015 ns
   * - utilization, routed (own check)
     - 55.0%
     - 51.9%
   * - cell area
     - 545,051 um2
     - 550,530 um2
   * - static IR drop, worst rail
     - 0.12%
     - 0.074%
   * - power
     - 59.7 mW
     - 60.3 mW
   * - clk_core insertion and skew, slow (own check)
     - 2.10 ns, 0.90 ns by report_clock_skew
     - 1.905 to 2.199 ns, 0.293 ns by arrival spread
   * - B_CLK before its read registers, slow (own check)
     - -0.270 ns (u_ram_lo)
     - +0.038 ns (u_ram_lo), +0.017 ns (u_ram_hi)

Routed hold repair
------------------

After the flow's repair at a 0.2 ns margin, the extracted routed database
still missed hold by up to 0.48 ns, mostly on the clk_adc inputs that are
now timed from the pin's edge (97 endpoints). The stage extracts the routed
wires, repairs hold at a 0.05 ns margin with the unchanged cells locked,
and moves each SRAM's B_CLK up its branch while it arrives later than the
earliest register that captures B_DOUT::

    ECO: u_ram_lo/u_macro/B_CLK moved to u_ram_lo/delaynet_10_clk_core
    ECO: removed u_ram_lo/delaybuf_11_clk_core, which drove only B_CLK
    ECO: u_ram_lo/u_macro/B_CLK moved to u_ram_lo/delaynet_9_clk_core
    ECO: removed u_ram_lo/delaybuf_10_clk_core, which drove only B_CLK
    ECO: u_ram_lo/u_macro/B_CLK at 2.005 ns, earliest read register at 2.050 ns
    ECO: 105 new or changed cells

The router stopped on its own wires when it read them back (DRT-1010 at SRAM
and edge pins), so the stage removes every signal wire and routes the block
again: 0 violations and 0 antenna violations after 1,913 at its first pass.
A first version extracted parasitics before writing the database, which
dropped the router's patch wires and left 9,001 Metal2 minimum-area
violations at sign-off; it now writes first. That version's output was
discarded, and the stage ran again from the flow's own routed database.

Own checks
----------

``scripts/flat_timing.sh`` with LEVEL=tvr_part passes in both modes at both
corners (hold at least +0.012 ns), ``scripts/clock_tree.sh`` passes,
``scripts/scan_shift.sh tvr_part`` shifts both chains intact (2,213 and 532
flops), and ``make tvr_part-check TVR_STAGE=6_final`` passes with 51.9%
utilization. The first flat timing run failed on the diodes that the ECO's
antenna repair added, whose net names the SPEF writes with an escaped dot;
the script now reads those names too.
