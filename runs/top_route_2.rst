Top global routing, second and third floorplans
================================================

Both runs used the routed partition of part_route_3 (outline 1,295.04 x
1,296.54 um, die 3,744.96 x 2,710.26 um) and the flow of this commit's
parent, with the sample-port buffers removed and Metal5 open over the
upright stamp SRAMs.

SRAMs back to back, level with the detector pins
------------------------------------------------

The stamp SRAMs stood back to back on the spine's axis from 40 um below the
channel between the partition rows (y = 1,296.54 to 2,081.02 um). Placement
and the clock tree completed, and global routing was stopped during its second
round of extra iterations, because the overflow did not fall towards zero.
The report after 25 extra iterations::

    congestion-5.rpt   1,521 gcells, overflow 5,165
    congestion-25.rpt  1,148 gcells, overflow 3,631

Every overflow lay within x = 1,700 to 1,900 um, over the two SRAMs, and
1,735 of it in the 100 um row at y = 1,800 um. The nets were those of the
lanes themselves (``u_fit_solver/u_lane0/product[*]``, 433 gcells;
``u_stamp_ram*`` wrapper nets, 396), not only the fits and settings. The
placer had spread each lane over both halves of the spine, so the lanes'
own nets crossed the SRAMs, which only Metal5 passes.

Lane regions
------------

Each lane and its SRAM wrapper's cells were then put in an inclusive region
beside its SRAM (21,105 and 21,169 cells). With regions over the spine's
whole height the other logic had only the strip between the SRAMs, and
global placement made no progress (overflow 0.92 in the top-level region
after 1,600 iterations, wirelength 3.8e7 um against 3.9e6 without regions).
With regions from 650 um below to 250 um above the SRAMs, the lanes' own
regions stayed at an overflow of 0.44 after 2,200 iterations, because the
0.72 mm2 of each region held 0.35 mm2 of cells at a target density of 0.55.
Both runs were stopped.

Fix
---

The SRAMs now stand near the spine's sides, pins facing inward, so that both
lanes share the open middle and no SRAM lies between a lane's cells. Each
leaves a corridor of 100 um besides the channel for the partition pins' nets
that pass it, and both are centred on the channel between the partition
rows, where the partitions have no pins. The next run of the whole top
(top_route_3) tests it.
