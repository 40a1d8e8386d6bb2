Top placement
=============

.. image:: tvr_top_placed.png
   :width: 80%

``make tvr_top-place`` placed the spine around the four partitions, which it
took as hardened blocks with the views that ``make tvr_part-abstract`` wrote
from the placed partition (one Liberty file a corner, each in its own
session). The latest synthesis gave 42,459 cells without buffers (640,599
um2), against the specification's estimate of 14,000 for the top (the plan
took 15,000; the first synthesis gave 39,979):

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Cells
     - Flops
   * - ``tvr_fit_multiplier``
     - 2
     - 11,767
     - 628
   * - ``tvr_fit_window``
     - 2
     - 6,459
     - 980
   * - ``tvr_fit_sums``
     - 2
     - 4,315
     - 1,252
   * - ``tvr_fit_lane`` (without the parts below)
     - 2
     - 4,302
     - 736
   * - ``tvr_fit_normalize``
     - 6
     - 3,942
     - 0
   * - ``tvr_fit_divider``
     - 2
     - 3,266
     - 288
   * - ``tvr_fit_adder``
     - 2
     - 3,228
     - 536
   * - ``tvr_regfile`` and its 11 ``tvr_cfg_reg``
     - 12
     - 1,439
     - 264
   * - ``tvr_svo_detector``
     - 2
     - 1,082
     - 338
   * - ``tvr_fit_schedule``, ``tvr_fit_solver``
     - 3
     - 1,025
     - 220
   * - other spine modules
     -
     - 1,634
     - 1,079
   * - total
     -
     - 42,459
     - 6,321

The first floorplan had channels of 40.32 um, which
``scripts/check_floorplan.tcl`` held against the plan's limit of 40 um, and
the pin placer had put the top's pins in the middle of each edge, ignoring
their regions (``PPL-0078 Not enough available positions (23) in section``
for the grouped sample pins, and ``wbus_in`` within x = 1,563 to 2,100 um
instead of two halves at the ends). The channels are now 36.96 um between
columns and 36.54 um between rows, and ``flow/tvr_top/pins.tcl`` places
every pin itself on a track: the north and south pins spread over their
bands, and each sample pin level with its partition's own pin.

.. list-table::
   :header-rows: 1

   * - Pins
     - Placer with regions
     - Placed by the script
   * - ``adc0_data`` (partition pins at y = 1,891 to 1,945 um)
     - y = 1,383 to 1,438 um
     - y = 1,891 to 1,945 um
   * - ``wbus_in``
     - x = 1,563 to 2,100 um
     - x = 1,354 to 1,630 and 2,034 to 2,310 um

The spine has room for it: the placed design, partitions and SRAMs included,
fills 78% of the core, and the spine's cells and stamp SRAMs about 30% of
the core outside the partitions. The chains are stitched by location, 5,712
flops on ``clk_core`` (chain 8) and 598 on ``clk_svo`` (chain 9), with eleven
reset flops left out, and chains 0 to 7 run through the partitions::

    Scan: chain 8 links 5712 flops over 134660 um, ending on u_det_out/det_data\[149\]$_DFF_PN0_
    Scan: chain 9 links 598 flops over 14191 um, ending on u_stamp_cdc0/req$_DFFE_PN0P_

Setup misses at the slow corner on 657 endpoints, all in the two fit lanes,
by up to 3.36 ns. The worst path starts at a control bit of the lane's
schedule, which selects operands across the sums, and runs through
``u_normalize_sum`` into the register banks that feed the multiplier. Of its
42 cells, 21 are buffers that placement repair put on that control bit's
fan-out::

    Startpoint: u_fit_solver/u_lane0/u_schedule/control[27]$_DFF_PN0_
    Endpoint: u_fit_solver/u_lane0/g_bank_a[0].mantissa[6]$_DFF_P_
    u_fit_solver/u_lane0/g_bank_a[0].mantissa[6]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.73   11.09   -3.36 (VIOLATED)

Two flow changes were tried on an earlier placement of the same lanes, and
neither reaches the target of -0.42 ns. Setup repair after detailed placement
(``repair_timing -setup``, 250 s) recovered 1.1 ns. Flat synthesis, which
lets ABC optimize across the lane's modules, recovered 0.48 ns but failed
more endpoints. No other path group misses. The lane needs a registered copy
of its operand select for each group of sums, and a pipeline stage between
the sum select and the normalizer, which are RTL changes. The flow therefore
keeps hierarchical synthesis and no post-placement repair for now.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Endpoints
     - Hold WNS, slow (ns)
   * - first RTL, channels 40.32 um, pins by the placer
     - -2.693
     - -1,337.07
     - 949
     - -0.331
   * - the same, with setup repair
     - -1.57
     - -863.92
     - not counted
     - not measured
   * - the same, flat synthesis
     - -2.211
     - -1,292.22
     - 1,166
     - -0.592
   * - latest RTL, channels 36.96 and 36.54 um, pins by the script
     - -3.363
     - -1,581.86
     - 657
     - -0.481
   * - pipelined solver (1af400b), routed partition's views
     - +0.43 (clk_core)
     - 0
     - 0
     - -0.34

The hold misses are again the SRAM inputs with ideal clocks, and they are left
for hold repair after the tree. ``flow/ci_checks.tcl`` and
``scripts/check_floorplan.tcl`` pass on this placement. Global routing, the
tree and routing have not been run at the top.

The solver was then pipelined at the cause: the sum read select became a
one-hot register, the normalizer got a tree leading-sign count with
registers on both sides, and the adder, divider and multiplier lost their
ripple structures (commit 1af400b). The top, placed again on the routed
partition's views (top_placement_2), has no setup miss at the slow corner.
The worst clk_core path is now inside the lane's missed-stripe logic::

    u_fit_solver/u_lane1/u_window/since_high$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.67    7.24    0.43 (MET)

The synthesized top holds 42,546 cells without buffers and ties, 546 over
the bound of 1.5 times the planned 28,000, which stays open in
signoff/pending.
