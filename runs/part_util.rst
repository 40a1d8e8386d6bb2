Partition utilization and hold margins
======================================

The partition's outline was set at RTL freeze for 52% utilization once
routed, and the floorplan check holds the routed partition to 50 to 52%.
Runs clean_3 and clean_4 ended at 52.2%, with cells and both SRAMs counted
and filler left out. Their hold cells alone took 2.41% of the core: the
repair after the tree inserted 2,561 hold buffers in clean_4, at the 0.2 ns
margin that both levels once shared.

Cause
-----

The hold cells of clean_3's routed partition were traced from each chain's
first cell to the pins that it feeds. Most sit on scan paths, where a
register's output reaches the next register's SCD pin directly:

.. list-table::
   :header-rows: 1

   * - Path
     - Chains
     - Hold cells
   * - Register to SCD only
     - 1,347
     - 1,347
   * - Register to D and SCD
     - 219
     - 220
   * - Register to logic and SCD
     - 162
     - 167
   * - Partition inputs to logic
     - 271
     - 406
   * - Other register or logic paths
     - 272
     - 276
   * - Register to an SRAM's A_DIN and SCD
     - 3
     - 6

The 0.2 ns margin was set for the SRAM write ports, whose clock routing
moved by up to 0.5 ns against the write-data registers in an early run.
The top had already dropped to 0.05 ns after the tree, because most of its
hold buffers padded scan hops that met hold without them (run
hold_classes). The partition kept the wide margin on every path.

Change
------

The shared hold margin after the tree is now 0.05 ns at both levels. The
partition keeps 0.25 ns in all at its SRAM clock pins through a pin hold
uncertainty of 0.2 ns, which the flow's constraints add once the tree is
built (``TVR_SRAM_HOLD_UNCERTAINTY``). OpenSTA takes a pin's uncertainty
in place of its clock's, as a test on clean_3's partition showed
(``u_ram_hi/u_macro/A_DIN[16]``, hold required 1.08 ns with the clock's
0.05 ns, 1.23 ns with the pin's 0.2 ns). The routed repair, the views and
the drift measurement read the constraints without it, since their
parasitics are extracted.

Run part_util_1 took a copy of the partition through the whole flow at
commit 1a9cfd3 with these changes, at four threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - clean_4
     - part_util_1
   * - Hold buffers after the tree
     - 2,561
     - 703
   * - Hold cells in the routed partition
     - 2,422 (2.41%)
     - 493 (0.49%)
   * - Utilization once routed
     - 52.2%
     - 50.4%

Sign-off's slack passed on part_util_1, and so did LVS, antenna and
routing, but electrical failed at one SRAM write-data pin::

    FAIL  electrical   17 of 19 items passed, 1214 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_ram_hi/u_macro/A_DIN[31] 0.6906 ns (at most 0.5952)
    PASS  slack        42 of 42 items passed, 1215 s

The pin's driver is a delay cell from the tree's hold repair
(``u_ram_hi/hold10383``, ``sg13g2_dlygate4sd3_1``), placed 350 um from the
pin. The same cell drives the same pin in clean_3. Before the routed
repair the net carried 46.7 fF of wire and the pin's slew was 0.46 ns,
inside the repair's 20% margin. The routed repair routes every net again,
and the net came back with 75.1 fF and 0.69 ns. The partition had no
margin on slew or load before routing, where the top has had 30% and 40%
since top_route_5 for the same reason.

The partition now takes the top's margins before routing
(``SLEW_MARGIN = 30``, ``CAP_MARGIN = 40``). Run part_util_2 repeated
part_util_1 from the global route with them, given on the command line,
so its placement is part_util_1's without the margins. The repair on the
global routes then buffered 39 nets (10 in part_util_1), and the routed
repair found no slew miss before routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - part_util_1
     - part_util_2
   * - Slew repairs on the global routes
     - 10 nets
     - 39 nets
   * - Hold buffers, routed repair
     - 23
     - 22
   * - Utilization once routed
     - 50.4%
     - 50.4%

Sign-off on part_util_2 (``signoff run signoff/tvr_part.toml``, out folder
outside the build)::

    PASS  slack        42 of 42 items passed, 407 s
    PASS  electrical   19 of 19 items passed, 407 s
    PASS  lvs          10 of 10 items passed, 562 s

Not yet checked
---------------

Neither run went through a clean ``make signoff``, and the top was not
built on either partition. In a clean run the margins before routing also
apply at the resize after placement, which part_util_2 did not do. The
partition's checks that part_util_2's command ran after LVS (DRC, gate-level
simulation, equivalence of the final netlist, mutants) are in its log only
if they had finished when this was written.
