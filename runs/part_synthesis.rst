Partition synthesis and core size
=================================

The first full synthesis of ``tvr_part`` (Yosys with the slang frontend,
hierarchical, ABC area script, ``flow/tvr_part/config.mk``) gave more than
twice the specification's estimate of 15,000 cells, almost all of it in the
Farrow lanes. The RTL was then reworked into a Horner step module. A second
synthesis gave 31,113 cells, and the latest, on which the floorplan now
stands, 30,310. Counts leave out ABC's buffers, which the floorplan removes.

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Cells, first
     - Cells, latest
     - Flops, latest
   * - ``tvr_farrow_lane``
     - 8
     - 25,096
     - 4,768
     - 832
   * - ``tvr_horner_step``
     - 24
     -
     - 16,152
     - 0
   * - ``tvr_step_unit``
     - 1
     - 4,581
     - 4,592
     - 519
   * - ``tvr_block_stamps``
     - 1
     - 2,020
     - 2,020
     - 368
   * - ``tvr_phase`` (without the step unit)
     - 1
     - 1,064
     - 1,179
     - 133
   * - ``tvr_window``
     - 1
     - 1,129
     - 494
     - 351
   * - ``tvr_part_out``
     - 1
     - 285
     - 285
     - 91
   * - ``tvr_part_in``
     - 1
     - 225
     - 225
     - 205
   * - ``tvr_gray_decode``
     - 2
     - 222
     - 222
     - 0
   * - ``tvr_write_side``
     - 1
     - 160
     - 160
     - 84
   * - ``tvr_sync2``
     - 2
     - 100
     - 100
     - 100
   * - ``tvr_farrow_pipe``
     - 1
     - 37
     - 68
     - 40
   * - ``tvr_wptr_sync``
     - 1
     - 23
     - 23
     - 22
   * - resets, clock gates, SRAM wrappers, top
     -
     - 22
     - 22
     - 7
   * - total
     -
     - 34,963
     - 30,310
     - 2,752

The latest synthesis has 394,629 um2 of cells. A Farrow lane with its three
Horner steps is 2,615 cells, so the eight lanes hold 20,920 of the 30,310.
TAPS is 4, the lowest accepted value, so the count cannot be brought nearer
15,000 by TAPS.

The core was first sized from the first synthesis, (301,301 + 1.15 x (434,721 +
39,400 of scan)) / 0.52, as 1,276.8 x 1,277.6 um. With the second RTL that core
held the placed design at 47.6%, which ``scripts/check_floorplan.tcl`` failed::

    FAIL  utilization 47.6% (52% within 4 points)

It was then sized from the placed area instead, which already holds scan,
port buffers and placement repair: 475,726 um2 of cells, plus 5% for the tree
and hold repair, gives 1,540,000 um2, laid out as 1,240.80 x 1,239.84 um. The
same placement then filled 50.5%, and the latest RTL fills 50.3%::

    pass  utilization 50.3% (52% within 4 points)

.. list-table::
   :header-rows: 1

   * - Core (um)
     - Placed area with macros (um2)
     - Utilization
   * - 1,276.8 x 1,277.6
     - 777,002
     - 47.6%
   * - 1,240.8 x 1,239.8
     - 777,027
     - 50.5%
   * - 1,240.8 x 1,239.8, latest RTL
     - 774,557
     - 50.3%

The clock tree and hold repair have not been run, so the 5% allowance is not
yet checked.
