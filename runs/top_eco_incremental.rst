Incremental routing in the routed-database repair
=================================================

The repair now routes every net again in detail, but each net whose pins
did not change follows its first global route (run eco_guides_1 below). The
drift of untouched paths fell by about half and the path that failed
clean_1 moved by 10 ps, but the drift stays above 10 ps on many paths, so
the incremental routing that this record began with is still open.

The routed-database repair (``flow/eco_hold.tcl``) used to remove every
signal wire and route the whole level again after its edits. On the top that
moved paths that the repair never touched: in top_route_6 the first round's
setup repair ended at +0.17 ns on the flow's own view and read -0.037 ns
after the full reroute. The same happened in the first clean ``make
signoff`` (run clean_1, commit 9525ecd): the top's repair reached +0.04 ns,
the full reroute left -0.12 ns, and sign-off failed one output by
-0.121 ns. From commit a85bb05 to b0d95dc the stage routed again only what
the repair changed. This
record covers the runs that shaped it and the run that took it out again, all on a copy of top_route_6's routed
database (``5_route.odb``) with the repair at a hold margin of 0.05 ns and
a setup margin of 0.1 ns, 4 to 6 threads.

How it worked
-------------

The stage recorded every cell and every net's pins, kept every net's global
route, and started the incremental global router before its edits. After
the repair it routed globally the nets that were new, lost or gained a pin,
or reached a new, resized or moved cell, removed their wires, took the
global routes off every net that stayed routed, and ran the detailed router.
The router's violation report then named the nets to route again, two
passes at most, and every net was routed again if violations stayed.

Four router traps had to be handled on the way.

.. list-table::
   :header-rows: 1

   * - Run
     - Seen
     - Cause
     - Change
   * - eco_inc_1
     - ``[ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1512,
       0.42) end=(1512.48, 0.84), layer Metal2 on net wbus_out[37]``, 31
       nets, all untouched
     - the router misreads the extended end points (``POINT_EXT``) that it
       writes at block and edge pins when it reads kept wires that still
       have guides
     - the 2,868 of 59,789 nets whose wires hold such a point are routed
       anew with their first global route
   * - eco_inc_2
     - 375,482 violations at 80% of the first iteration, with 2,884 nets
       to route
     - the router routes every net that has guides, also over its kept
       wires
     - guides are taken off every net that stays routed
   * - eco_inc_3
     - 510 Metal1 spacing violations between kept clock wires and the
       rails, with one net to route
     - kept clock wires are held to their tree's double spacing once read
       back, though they were routed to it
     - no net keeps a non-default rule during the repair's routing (0
       violations on the same test)
   * - eco_inc_4
     - 498,508 violations after the first iteration
     - extraction in the same session drops the router's patches from the
       kept wires
     - the extraction before the repair runs in a session of its own
       (``flow/parasitics.tcl``)

Sessions of eco_inc_2 to eco_inc_4 were left running beside later ones and
wrote into the same log, so the counts in those rows stand for their order
of magnitude only. The 510 spacing violations and their cure come from two
clean runs of the router alone on the test database.

Result
------

On the test database the repair changed 9 cells and 16 nets. With the 2,868
nets at block and edge pins, 2,884 nets were routed again and 56,905 kept
their wires. The router went from 8,404 violations after its first
iteration to 11 after the ninth and stayed there, all Metal2 shorts and
spacing between rerouted and kept nets near the new hold buffers and on
three clock nets. The reroute passes did not clear them in that run
(16, then 21 left), because the report escapes the clock nets' names and
the pass did not find them; commit b0d95dc looks the names up as
reported, and a full reroute followed if violations stayed. Antenna
repair needed one round (2 nets).

.. list-table:: Flow's own view, both corners, test database
   :header-rows: 1

   * - Figure
     - Before the repair
     - After
   * - Worst setup slack
     - +0.22 ns
     - +0.13 ns
   * - Worst hold slack
     - +0.05 ns
     - +0.07 ns

First use on the partition
--------------------------

In run clean_2 (commit b0d95dc) the partition's repair moved two SRAM read
clocks up their branches, added no cell, and routed 1,042 nets again (1,041
of them for extended points at the partition's edge and SRAM pins). The
router went from 370 violations to none in four iterations, antenna repair
put one diode on one net, and the flow's view stayed where it was::

    ECO: before the repair
    worst slack min 0.17
    worst slack max 0.16
    ECO: 1042 nets changed, the other wires kept
    [INFO DRT-0199]   Number of violations = 0.
    ECO: after the repair
    worst slack min 0.17
    worst slack max 0.16

Sign-off's LVS check then failed the partition of clean_2 on 14 opens, on
nets at its east edge that the repair had routed anew for their extended
points::

    FAIL  lvs          9 of 10 items passed, 469 s
          fail opens: 14 opens: net9677 is in 7 pieces, the smallest with u_in/tbase_gray_q[22]$_DFF_PN0_/SCE (1279.92, 512.19), tbase_gray_q[23] is in 3 pieces, ...

The router reported no violation, so the guides given back to those nets
did not reach every pin, and the stage had no check of its own that would
have caught it. The incremental routing was therefore taken out again, and
the stage routes every net again as in clean_1, keeping the parasitics read
before the constraints. Finding the open nets (a connectivity check of each
rerouted net against its pins) and giving them a fresh global route is the
next step for incremental routing.

Not measured
------------

The stage's report of how far untouched paths moved crashed on port
endpoints and then segfaulted in the timer, so it was taken out of the
stage; the setup change from +0.22 to +0.13 ns was not traced to a path,
and the figure of 10 ps for untouched paths is not shown. The run with the
name lookup fixed (commit b0d95dc) has not finished on the test database;
its first use is the partition's repair in the second clean ``make
signoff`` (run clean_2). The 2,868 nets at block and edge pins are routed
anew in every round, so port paths are never untouched.

Kept global routes
------------------

The third attempt keeps no routed wire. The stage records every net's pins,
the cells at them and its global route before its edits, removes every
signal wire after them and routes the level globally as before. Each net
whose pins and cells did not change then gets its first global route back,
and the detailed router routes every net. New nets and nets at new, resized
or moved cells follow the new global route. None of the four traps above
can arise, since the router reads no wire back, and no net is routed beside
a kept wire.

Run eco_guides_1 took the routed top of clean_1 before its repair
(``5_3_fillcell.odb``, commit 9525ecd) through the stage as it now stands,
at 4 threads::

    ECO: 128 new or changed cells
    ECO: removed the wires of 59756 nets
    ECO: 59606 nets keep their first global route, 150 follow the new one
    [INFO DRT-0199]   Number of violations = 0.
    Antenna round 3: 0 nets break a rule
    ECO: after the repair
    worst slack min 0.04
    worst slack max 0.03

The repair itself ended at +0.04 ns of setup before the reroute, as in
clean_1, whose full global route then left -0.12 ns at ``scan_out[3]``.
With the first global routes that path moved by 10 ps.

``make eco-drift`` (``scripts/eco_drift.sh``) measures the drift. It takes
the worst 300 paths of each path group after the repair, at each corner and
for setup and hold, and the worst path to the same endpoint before it. A
path counts as untouched when its data and clock paths pass the same pins
and cells with the same fanouts in both, and its slack change is the drift.

.. list-table:: Drift of untouched paths (ps), clean_1's routed top
   :header-rows: 1

   * - Check
     - Routing after the repair
     - Untouched paths
     - Over 10 ps
     - Median
     - 90th percentile
     - Largest
   * - setup, slow
     - new global route (clean_1)
     - 612
     - 349
     - 13.6
     - 81.1
     - -271.1
   * - setup, slow
     - first global routes (eco_guides_1)
     - 597
     - 275
     - 8.3
     - 49.8
     - -191.7
   * - hold, slow
     - new global route (clean_1)
     - 764
     - 406
     - 11.4
     - 43.4
     - -146.2
   * - hold, slow
     - first global routes (eco_guides_1)
     - 762
     - 256
     - 5.3
     - 22.2
     - 90.4
   * - setup, fast
     - new global route (clean_1)
     - 594
     - 219
     - 4.8
     - 30.0
     - -110.8
   * - setup, fast
     - first global routes (eco_guides_1)
     - 568
     - 100
     - 2.8
     - 14.1
     - -58.2
   * - hold, fast
     - new global route (clean_1)
     - 785
     - 241
     - 5.3
     - 22.2
     - -49.0
   * - hold, fast
     - first global routes (eco_guides_1)
     - 779
     - 88
     - 3.3
     - 10.6
     - 35.6

The drift that stays comes from the detailed router. On the largest one,
``u_fit_solver/u_lane0/u_window/stripes[0]`` lost 192 ps at the slow corner
because two nets of the path were routed on other tracks inside the same
guides. ``net16924`` kept both its pins and all twelve guide boxes, and its
extracted capacitance went from 72.3 fF to 87.9 fF, while
``u_fit_solver/u_lane0/u_window/_1227_`` went from 21.4 fF to 27.0 fF.
Keeping guides therefore bounds the drift only as far as the router's
choice of tracks inside a guide allows, which is not within 10 ps.

The opens of clean_2 are not explained yet. A guide box read back from the
database could have been released before the stage gave it back; a test
read all 267,089 boxes of a routed partition, read them all again, and found
every stored box unchanged, so that cause is ruled out.

On clean_3's routed top the committed stage (run clk_delay_2) changed 248
cells and gave 274 nets a new global route, and untouched paths moved
further than in eco_guides_1: median 24.5 ps, 90th percentile 152.3 ps and
largest 327.2 ps for setup at the slow corner, median 8.2 ps and largest
225.8 ps for hold. Five antenna rounds routed the level again each time,
which may add to it; this was not separated.

Open
----

- Untouched paths still move by more than 10 ps (the table above): the
  target of routing only what the repair changed is not met.
- Routing with kept wires, which is the only way seen to hold untouched
  paths, needs a check of each rerouted net's connectivity before it can
  be used again.
