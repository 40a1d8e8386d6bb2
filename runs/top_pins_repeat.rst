Top pins in bit order, and a build that repeats
================================================

Release 1.0 placed the top's north and south pins with a pin list that
``flow/tvr_top/pins.tcl`` built by sorting the handles that ``get_ports``
returns. A handle names a memory address, so the bits of ``det0_data`` to
``det3_data``, ``reg_addr``, ``reg_wdata``, ``reg_rdata``, ``scan_out``,
``svo_band0`` and ``svo_band1`` lay out of bit order, and the order changed
between runs of the same commit. clean_5 and clean_6 (both commit b1736ed)
placed the servo band bits differently::

    clean_5  [INFO PPL-0070] Pin svo_band0[6] placed at (1707.36um, 2709.90um) ...
    clean_6  [INFO PPL-0070] Pin svo_band0[7] placed at (1707.36um, 2709.90um) ...

Everything after the pins then differed: 705 against 806 hold buffers after
the tree and 4.33 against 4.62 m of wire.

Fix
---

Both levels' pin scripts now sort each pattern's port names, never the
handles (commit fb5caaf). The top's pins were laid out again from the data
flow (commit 3766d6e, *Floorplan, clocking and power*, "Top pins"): the
write bus in the middle of the spine with bit n in and out at the same x,
each detector bus beside the partition pair that drives it, every bus in bit
order at a fixed pitch. ``scripts/check_floorplan.tcl`` checks the order,
the pitch and the write bus's alignment. ``tests/floorplan/bad_pin_order.sh``
swaps ``det0_data[3]`` and ``det0_data[4]`` in a copy of the placed top, and
the check fails on it, as run on the pins_1 results::

    FAIL  64 bits of det0_data in bit order at a fixed pitch (found -1.92 1.92 3.84 um): out of order {det0_data[3] at 1587.36 and det0_data[4] at 1585.44}
    the top's floorplan check failed on the swapped pins, as it must

Repeat check
------------

``make repeat-check`` makes the top's synthesis, floorplan and placement a
second time in ``build/repeat/flow``, from a copy of the partition's results,
at the same thread count (eight), and ``scripts/repeat_check.sh`` lists every
pin shape and every instance (master, place, orientation, status) of both
databases and compares them line by line. ``scripts/signoff.sh`` runs it
beside the top's sign-off. ``tests/repeat/bad_input.sh`` moves one cell by a
site in a copy, and the check fails on it::

    repeat_check 3_place: 1008 pin shapes and 50872 cells, 0 pin lines and 2 cell lines differ, FAIL
    < cell _2_ sg13g2_nand2_2 2054400 1614060 MX PLACED
    > cell _2_ sg13g2_nand2_2 2054880 1614060 MX PLACED

Run pins_1 is ``make signoff`` of commit 3766d6e, and run repeat_1 is
``make repeat-check`` beside it, both at eight threads and started at the
same time on the same machine::

    repeat_check 2_floorplan: 1008 pin shapes and 45081 cells, all identical, PASS
    repeat_check 3_place: 1008 pin shapes and 50872 cells, all identical, PASS

The flow's own stage hashes agree too (first 20 digits of each ``.odb``'s
SHA-1).

.. list-table::
   :header-rows: 1

   * - Stage
     - pins_1
     - repeat_1
   * - 2_2_floorplan_macro
     - ff43e19888f851e1ee4f
     - ff43e19888f851e1ee4f
   * - 2_4_floorplan_pdn
     - 7740a5d99fb739782207
     - 7740a5d99fb739782207
   * - 3_3_place_gp
     - 12e367d5b704787b6fd3
     - 12e367d5b704787b6fd3
   * - 3_5_place_dp
     - 2b913bec71db104b28ed
     - 2b913bec71db104b28ed

The partition was made twice as well, at commit fb5caaf and again in pins_1
(its inputs are the same at both commits), and every stage's hash agreed up
to the filled database, among them ``5_2_route`` (f041e4a94a56e182ca43) and
``6_1_fill`` (dbc98eb8671bced9ceb0).

.. list-table:: Before and after
   :header-rows: 1

   * - 
     - Release 1.0 (b1736ed)
     - 3766d6e
   * - Bus pins in bit order
     - no (10 buses out of order)
     - yes, checked
   * - Write bus bit n in and out at the same x
     - no (north halves 0.02 to 0.30 and 0.70 to 0.98 of the spine, south
       halves 0.02 to 0.25 and 0.75 to 0.98)
     - yes, checked
   * - Same top placement from the same inputs
     - no (clean_5 and clean_6 differ)
     - yes (pins_1 and repeat_1 identical)

Not compared: the top's clock tree, routing and routed repair. The two
builds of the top were not carried past placement, and no run at another
thread count was made.
