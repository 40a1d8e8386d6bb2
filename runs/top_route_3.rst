Top routing with the stamp SRAMs against the spine's sides
==========================================================

The top was run from the floorplan (commit c074312's flow, FLOW_CORES 8 to
the tree and 10 from global routing) on the signed-off partition's views
(part_route_3). The stamp SRAMs stand against the spine's sides, centred on
the channel between the partition rows, with placement blockages in the
channels behind them.

Placement and the tree
----------------------

The floorplan check passes (the SRAMs 36.96 um from the partitions, channels
36.96 and 36.54 um, every chain stitched). After the tree and repair with
placement parasitics, setup has no miss and hold has 0.156 ns to spare::

    final |       0 |    4999 |            0 |    +1.1% |   0.156 |   0.000 | scan_out[5]

Global routing
--------------

Overflow fell to 12 after the extra iterations, all on Metal5 over the two
SRAMs, one net over each gcell::

    Metal5          870811        143700           16.50%             1 /  0 / 12
    Total          2357924        720714           30.57%             1 /  0 / 12

The gcells lie over the SRAMs' supply vias (for example 2,325.6 to 2,332.8 um
by 1,576.8 to 1,584.0 um, net ``net316``), which global routing counts as
full. The vias leave free tracks between them, so these 12 are handed to the
detailed router (``-allow_congestion``). The flow's incremental routes after
global routing stop on any overflow, first in the repair after global
routing (GRT-0232), and with that repair skipped in the power recovery's
route (GRT-0116), so the top now runs its own global routing stage
(``flow/tvr_top/global_route.tcl``): diodes at the partitions' edges, one
global route with the overflow allowed, guides and database written, end of
step. Timing is repaired after the tree and on the routed database.
