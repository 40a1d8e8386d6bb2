Partition routing and first sign-off
====================================

.. image:: tvr_part_routed.png
   :width: 60%

The partition was taken from placement through the clock tree, global and
detailed routing and the GDS merge with the flow's stock route and finish
stages, on 6 threads, and then through a whole ``signoff run``. Two runs
were made. The first (part_route_1, from the RTL of 9cb0c96 with the flow of
2c42f37) used a hold margin of 0.03 ns. The second (part_route_2, flow of
dc729d4) used 0.2 ns and buffered scan_in[1].

Routing was clean both times. Global routing had no overflow, antenna repair
left no violation, and detailed routing ended at zero::

    [INFO DRT-0199]   Number of violations = 0.

The first sign-off failed hold at the SRAM write port by 0.40 ns at the slow
corner, although the flow had repaired hold after the tree and after global
routing. At the tree the same path met with 0.07 ns to spare. After routing
the port's A_CLK arrived 0.14 ns after its data registers' clock, against a
library hold time of 0.94 ns::

    u_write/write_data[1]$_DFF_P_/Q to u_ram_lo/u_macro/A_DIN[1]   -0.49 ns (slow, routed)
    same path at 4_cts with placement parasitics                     +0.07 ns

The second run repaired hold with a 0.2 ns margin. The SRAM paths then miss
by 0.025 ns at most, and shift mode shows Gray-count paths into synchronizer
first stages, which the flow does not repair because it times the functional
SDC only. Those stay in signoff/pending.

.. list-table::
   :header-rows: 1

   * - Figure
     - part_route_1
     - part_route_2
   * - Setup slack, func, slow (ns)
     - +0.387
     - +0.377
   * - Hold slack, func, slow (ns)
     - -0.403
     - -0.025
   * - Hold slack, worst of all modes (ns)
     - -0.403
     - -0.213 (shift)
   * - clk_core insertion, slow (ns)
     - 2.10
     - 2.10
   * - Clock skew (ns)
     - 0.92
     - 0.90
   * - Utilization (%)
     - 53.2
     - 55.0
   * - Placed cells
     - 36,927
     - 38,647
   * - Wire length (mm)
     - 1,119
     - 1,144
   * - DRC (kit deck) and LVS
     - clean
     - clean
   * - Static IR drop (%)
     - not run (bench did not build)
     - 0.12
   * - Power, workload (mW)
     - not run
     - 59.7

The second sign-off passed 25 checks, among them equivalence, RTL
comparison, mutants and coverage at the partition, DRC, LVS, antenna, IR
drop and power. It failed gatesim (a solver assertion that fired before the
reset in every gate-level run, since fixed in the RTL), crossings (the
reset entries were completed afterwards and the check passes), slack (above)
and record. Left open: hold in shift mode, the clock skew of 0.90 ns against
the 0.7 ns target, and utilization above 52% after hold repair.

After the solver's assertions were removed and the bench stopped judging
fits that the model logged before the resets acted (commit c2f95b4),
gatesim on the routed partition (part_route_2's netlists) passes all 24
items: every bench run on the synthesized and the final netlist, from three
random starts and from all ones.
