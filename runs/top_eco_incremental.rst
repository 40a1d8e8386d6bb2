Incremental routing in the routed-database repair
=================================================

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
