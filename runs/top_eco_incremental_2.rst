Incremental routing in the routed-database repair, second attempt
===================================================================

``flow/eco_hold_incremental.patch`` turns the routed-database repair
(``flow/eco_hold.tcl`` as of commit d6de2f4, before the load sizing of
commit f9248d1) into a version that keeps the wires of every net that it
did not change, routes globally and in detail only the changed nets, and
ends with a connectivity check of its own. ``make`` does not run it, and
the flow's stage still routes every net again. The runs below applied it in
scratch checkouts (``patch -p1 < flow/eco_hold_incremental.patch`` on
d6de2f4's ``flow/eco_hold.tcl``).

On clean_4's routed top at a hold margin of 0.1 ns (run eco_inc_7) it
routed 1,556 of 55,266 nets again, ended with no open net and 6 router
violations at one place, and the median setup drift of untouched paths at
the slow corner fell from 24.5 ps (clean_3, full reroute) to 5.8 ps. The
largest drift is still 139.3 ps, so the target of about 10 ps is not met,
and the finding stays open in the pending list (``eco_drift``).

The top's runs below took clean_4's routed top before its repair
(``5_3_fillcell.odb``, commit 1a9cfd3) through the patched stage as ``make`` runs
it, with the top's configuration and ``TVR_ECO_HOLD_MARGIN=0.1``, at 4
threads on a loaded machine. Run part_inc_1 did the same with clean_4's
partition at 0.05 ns.

Cause
-----

The first incremental version (commits a85bb05 to b0d95dc) was taken out
because 14 nets that it routed again at the partition's east edge were
left open, with no router violation, and only sign-off's LVS found them.
The stage had no check of its own.

The new version met one further trap. A hold buffer is placed where a
filler was, and a kept Metal2 wire often runs over its pins. The router
cannot move a kept wire, so the buffer's pin can only be reached through
it::

    violation type: Short
        srcs: net:u_fit_solver/u_lane0/u_window/since_low\[24\] net:u_fit_solver/u_lane0/u_window/since_low\[4\]
        bbox = (2019.2600, 908.3600) - (2019.4600, 908.8600) on Layer Metal2

Here ``hold21596`` sits under the kept wire of ``since_low[4]``, which runs
on Metal2 from y = 905.84 to 909.40 um across the buffer's A pin. In run
eco_inc_5 the router stood at 346 violations from its sixth iteration
on. In run eco_inc_6 three passes routed both nets of each violation
again and ended at the same 339 violations each time (327 Metal2 shorts,
12 spacing), because the nets beside them kept their wires.

Fix
---

The stage records every net's pins and global route, and extracts the
routed database in a session of its own, since extraction rewrites the
wires that it reads. After the repair it finds the changed nets (new, or
with a pin that is new, gone, or on a resized or moved cell) and the kept
nets whose wires lie within 0.3 um of a pin of a new or moved cell on
Metal1 or Metal2. It destroys their wires, runs ``global_route``, which
routes only the nets without wires, and runs ``detailed_route`` with the
guides of every other net removed and their non-default rules held back.
Where violations stay, the nets that they name and every net with a wire
within 1.5 um of them are routed again, three passes at most, before the
whole level is routed again as a last resort. The router is stopped after
ten iterations. A router stop on a kept net (DRT-1010, DRT-1231) routes
the nets that its message names anew. Antenna rounds treat new diodes as
new cells.

The check builds each signal net's pieces from its pin shapes and its wire
segments and vias, joining boxes that touch on one metal layer. A net with
more than one piece is routed again with a fresh global route, and the
stage fails if one stays open::

    ECO: 1044 nets changed, 54222 kept
    ECO: 510 kept nets pass over the pins of new or moved cells, routed again
    ECO: routing 1554 nets in detail, the other wires kept
    [INFO DRT-0199]   Number of violations = 0.
    ECO: antenna round 1, 28 nets break a rule
    ECO: antenna round 4, 0 nets break a rule
    ECO: 0 open nets of 55266
    ECO: 1556 nets routed again, the other wires kept

The check was seen to fail on a bad input. One Metal2 segment of
``net2695``, from (40.32, 561.96) to (40.32, 598.08) um, was cut out of
the partition's repaired database (run part_inc_1 below), and the stage's
own procedures were run on it through the flow's ``run`` target. Without
the second route the session stopped and ``make`` returned 2::

    ECO: net2695 is in 2 pieces with pins and 0 without, the smallest with input2696/X
    Error: cut_demo.tcl, 127 ECO: 1 nets stay open: net2695

With the second route, the net got a fresh global route, the router went
from 2 violations to none, and the check then found no open net. On the
uncut databases the check found no open net among the 39,238 nets of
clean_4's routed partition and the 54,716 of its top, in 14 and 24 s.

Results
-------

.. list-table:: Flow's own view, both corners, clean_4's routed top
   :header-rows: 1

   * - Figure
     - Before the repair
     - Full reroute (clean_4, margin 0.05 ns)
     - Incremental (eco_inc_7, margin 0.1 ns)
   * - Worst setup slack
     - -0.19 ns
     - +0.59 ns
     - +0.26 ns
   * - Worst hold slack
     - -0.03 ns
     - 0.00 ns
     - +0.05 ns
   * - Hold buffers
     -
     - 78
     - 484
   * - Nets routed again
     -
     - 54,716
     - 1,556
   * - Router violations at the end
     -
     - 0
     - 6
   * - Stage time
     -
     - 35 min, 8 threads
     - 43 min, 4 threads

The 6 violations are one Metal2 short between ``part_data[137]`` and
``net21472``, at the pin of the diode ``ANTENNA_452`` that the antenna
rounds put under the kept wire of ``part_data[137]``. In that run the
antenna rounds did not yet route the kept nets over the 61 new diodes
again. The hold repair reached
+0.100 ns before routing, and the new routes of the changed nets, which
had no parasitics during the repair, took 50 ps of it.

The partition of clean_4 went through the final version at its margin of
0.05 ns (run part_inc_1). Its repair moved the read clock of ``u_ram_lo``
up two buffers and changed 12 cells::

    ECO: 19 nets changed, 39287 kept
    ECO: 6 kept nets pass over the pins of 12 new or changed cells
    ECO: routing 25 nets in detail, the other wires kept
    [INFO DRT-0199]   Number of violations = 0.
    ECO: antenna round 1, 0 nets break a rule
    ECO: 0 open nets of 39306
    ECO: after the repair
    worst slack min 0.17
    worst slack max 0.16

The flow's view stayed at +0.17 ns of hold and +0.16 ns of setup, as in
clean_4's full reroute, which routed all 39,236 nets again. The stage took
8 minutes at 4 threads, where clean_4's took 15 at 8. No setup path of the
partition moved by more than 2.4 ps. Six hold paths at the slow corner
moved by more than 10 ps, all into the write data of ``u_ram_hi``
(``A_DIN[20]`` by -72.9 ps, ``A_DIN[21]`` by +60.3 ps), which suggests
that kept nets routed again over the new cells' pins reach those pins.
This was not traced.

.. list-table:: Drift of untouched paths (ps), ``make eco-drift``
   :header-rows: 1

   * - Check
     - Routing after the repair
     - Untouched paths
     - Over 10 ps
     - Median
     - 90th percentile
     - Largest
   * - setup, slow
     - full reroute (clean_3, clk_delay_2)
     -
     -
     - 24.5
     - 152.3
     - 327.2
   * - setup, slow
     - incremental (eco_inc_7)
     - 1,234
     - 393
     - 5.8
     - 40.6
     - 139.3
   * - hold, slow
     - full reroute (clean_3, clk_delay_2)
     -
     -
     - 8.2
     -
     - 225.8
   * - hold, slow
     - incremental (eco_inc_7)
     - 1,018
     - 45
     - 0.9
     - 6.8
     - -38.1
   * - setup, fast
     - incremental (eco_inc_7)
     - 1,089
     - 120
     - 1.1
     - 11.1
     - 42.1
   * - hold, fast
     - incremental (eco_inc_7)
     - 1,027
     - 4
     - 0.3
     - 2.4
     - -11.3
   * - setup, slow
     - incremental, partition (part_inc_1)
     - 1,433
     - 0
     - 0.0
     - 0.1
     - 2.4
   * - hold, slow
     - incremental, partition (part_inc_1)
     - 1,200
     - 6
     - 0.0
     - 0.1
     - -72.9

The largest drift is a recovery path of clk_core into
``u_fit_solver/u_lane1/u_window/last_pos[13]``, through a chain of reset
buffers (``place16705`` to ``place16697``) with fanouts of 5 to 8. Such
long nets cross many new cells and are routed again as kept nets over new
pins, which the drift script counts as untouched. Of the 54,716 nets in
both extractions, 33,389 kept their total capacitance exactly, 1,706
changed by more than 1 fF and 113 by more than 10 fF.

Not checked
-----------

- The final version, with the violation passes and the diode handling in
  one procedure, ran on the partition only (part_inc_1). On the top, run
  eco_inc_7 had the passes after the first route alone.
- Sign-off was not run on either result. LVS of the partition, where the
  earlier opens were, was not run.
- The drift of the full reroute was not measured on clean_4's own
  databases. The comparison above is with clean_3's top.
- The path of the largest drift was not traced net by net, and it is not
  shown which of its nets were routed again.
- The fallback of the check ran only on the cut partition net, since no
  net was open in either run. DRT-1231 and DRT-1010 did not occur, so the
  retry on a router stop has not run.
- The stage is not quicker than the full reroute. Each of its five
  detailed routes reads the whole level again and spends about four
  minutes on pin access.
