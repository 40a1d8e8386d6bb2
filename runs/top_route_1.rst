Top global routing
==================

The first routing of the top (``make tvr_top-route``, RTL of 1af400b, flow of
dc729d4) stopped in global routing after 39 minutes, with overflow left after
all extra iterations::

    Metal2          271486        161875           59.63%             1 /  3 / 4156
    Metal3          500505        272184           54.38%             3 /  1 / 4109
    Metal4          663605        259362           39.08%             1 /  6 / 1535
    Metal5          837400        182195           21.76%             4 /  1 / 486
    Total          2272996        875616           38.52%             9 / 11 / 10286
    [ERROR GRT-0116] Global routing finished with congestion.

Cause
-----

The congestion report was binned by region. Two causes stood out.

- About 6,000 of the overflow lay over the north partitions and in the west
  and east margins, on the sample nets. The flow had buffered each sample
  port, and since no row lies within 10 um of a partition, the placer put
  the 268 buffers at the corners of the channel between the partition rows
  (``input4639`` at 62.88, 1311.66 for ``adc0_data[5]``, whose pin is at
  y = 1941). Each net ran from its pin down the margin and back up, and the
  detours spilled over the partitions.
- About 1,800 lay over and beside the stamp SRAMs, which lay flat across the
  spine and left corridors of about 108 um. The lanes did not fit in the
  150 um between the SRAMs' pin rows, so their logic spread above and below,
  and every net between the two parts passed a corridor.

Fixes and trials
----------------

Each trial below placed the top again and ran global routing alone on the
placed database, without the clock tree, on the earlier partition's views
(build/exp).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Overflow
   * - top_route_1
     - none (routed after the tree)
     - 10,286
   * - top_grt_test_1
     - sample-port buffers removed, stamp SRAMs upright (R270 and R90) back to
       back on the spine's axis, their tops 150 um below the north margin
     - 449 (Metal3 235, Metal5 205)
   * - top_grt_test_2
     - as test 1, with the Metal5 blockage over the stamp SRAMs removed
     - 369 (Metal3 175, Metal4 54, Metal5 140)

In both trials every remaining overflow lay within x = 1,740 to 1,900 um, the
two upright SRAMs, between y = 1,900 and 2,400 um, where the north
partitions' fit and configuration pins are. The nets were the fits
(``fit_tref``), the register file's settings (``pitch``, ``nom_period``,
``part_period``) and ``reg_wdata``, which reach the partitions on both sides
and so cross the spine at their pins' height. The stamp SRAMs were therefore
moved down to start 40 um below the channel between the partition rows,
level with the north partitions' detector pins, so that those nets cross above
and below them. Metal5 stays open over the stamp SRAMs.

The placement of the trials also showed that the detailed placer's
improvement pass takes the upright SRAMs as lying flat: it moved the cells
beside them off their sites and failed its check (DPL-0033, 772 site
alignment problems), so the top skips that pass (``ENABLE_DPO = 0``).

Not checked here
----------------

The lowered SRAMs were not tried in a trial of their own; the next run of
the whole top (top_route_2) is their test.
