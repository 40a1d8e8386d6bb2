Fourth clean make signoff (clean_4)
===================================

``make signoff`` ran from a fresh clone of commit 1a9cfd3 with ``build/``
linked to an empty folder, eight flow threads and the partition's command
at six threads beside the top's flow. This commit carries every fix that
clean_3 asked for: the routed repair's slew repair on the partition, the
clk_svo root delay and leaf delays for shift-mode port skew, the top's
clk_core group balancing after the tree, the flat timing check on the
platform's cell views and the hand-off budgets, and the tester clock's
input delays without a maximum in the flow.

The partition signed off in this run (SIGNOFF PASS, 29 checks). The top
met every timing, electrical, clock and layout check that ran, and failed
on one item that was a fault of its configuration: its LVS check stopped at
the partition,

::

    ERROR lvs          11 of 12 items passed, 1070 s
            error inside/tvr_part: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The command accepts a hardened block when an earlier run of its own passed
DRC and LVS on the same GDS, and looks for that run under ``build/signoff``
or where the block's ``report`` key points. ``scripts/signoff.sh`` writes
the partition's run to ``build/signoff-runs``, so the command never found
it. In top_route_6 it passed because a partition run stood in the default
folder, and in clean_3 the same error appeared, hidden behind the
partition's own failure. The fix names the partition's report in
``signoff/tvr_top.toml`` (commit 539ca3a, made on 1a9cfd3, which it
changes in that file alone). The top's command was stopped during its DRC,
the clone was moved to 539ca3a, and the command ran again by hand on the
same results, as ``scripts/signoff.sh`` runs it (out folder
``build/signoff-runs/tvr_top_fix``). ``make signoff`` meanwhile went on to
the own checks.

Stage times
-----------

Wall-clock times of ``make signoff`` from ``build/stage_times.csv``, and
of the runs by hand from their logs. Test runs of the fixes below shared
the machine, at three or four threads each.

.. list-table::
   :header-rows: 1

   * - Stage
     - Started (UTC)
     - Time
   * - Partition, RTL to GDS with its routed repair
     - 10:47
     - 38 min
   * - Partition sign-off, beside the top's flow
     - 11:25
     - 56 min
   * - Top, synthesis to GDS with its routed repair
     - 11:25
     - 2 h 3 min (detailed routing 62 min, routed repair 36 min)
   * - Hand-off views of both levels
     - 13:28
     - 9 min
   * - Top sign-off, first run, stopped during DRC
     - 13:37
     - 22 min
   * - Top sign-off at 539ca3a, by hand
     - 14:00
     - 17 min to its LVS error, killed for memory during DRC at 14:35
   * - Partition sign-off again on the GDS on disk, by hand
     - 14:22
     - 53 min
   * - Top sign-off at 539ca3a, third run, four threads
     - 15:16
     - LVS passed after 16 min, DRC still running at landing

Partition
---------

::

    PASS  electrical   19 of 19 items passed, 320 s
    PASS  slack        42 of 42 items passed, 325 s
    PASS  lvs          10 of 10 items passed, 663 s
    PASS  drc          3 of 3 items passed, 3332 s
    SIGNOFF PASS tvr_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup slack is +0.668 ns and hold +0.146 ns (shift mode, fast corner). The
routed repair found six slew misses before it routed again and buffered
them, and the three SRAM write-data pins that failed in clean_3 now meet
their 0.595 ns limit. ``signoff run signoff/tvr_part.toml --release`` on
the same results, out of the build folder, gave the same verdict::

    SIGNOFF PASS tvr_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top
---

The top's tree repair inserted 709 hold buffers (1,163 in clean_3), after
the clk_core groups had been balanced:

::

    clock_balance: before, top sinks 3.801 to 4.184 ns, 0 groups early and 100 late by over 0.050 ns
    clock_balance: after, top sinks 3.539 to 3.922 ns, 0 groups early and 27 late by over 0.050 ns

Global routing ended with no overflow. The routed repair changed 121
cells, routed 139 nets along new global routes and 54,577 along their
first ones, and ended clean after three antenna rounds. The balancing
lowered the tester clock's mean arrival at the port registers to 3.216 ns
(3.701 in clean_3), so three root buffers put every clk_svo register on a
port path within 0.9 ns of it and no leaf delay was needed::

    ECO: clk_svo registers from 2.185 to 2.436 ns, clk_test mean 3.216 ns, 3 sg13g2_buf_2 in front
    ECO: 18 clk_svo registers on port paths, 0 sg13g2_buf_2 in front of their clock pins

Sign-off's figures from the first run, which the run at 539ca3a repeats
below:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ns)
     - Hold (ns)
   * - func, slow
     - +0.592
     - +0.113
   * - func, fast
     - +2.946
     - +0.002
   * - shift, slow
     - +22.560
     - +0.114
   * - shift, fast
     - +26.257
     - +0.002

Hold at the fast corner is met by 2 ps. The routed repair aimed for 0.05 ns
and its own view ended at 0.00 ns.

Top, after the configuration fix
--------------------------------

The command ran again at 539ca3a (out folder ``tvr_top_fix``) and stopped
at the same place::

    ERROR lvs          11 of 12 items passed, 1046 s
            error inside/tvr_part: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

This time the report was found, and it named another GDS. The views stage
of ``make signoff`` runs the partition's finishing step again, and the
flow's GDS merge runs whenever it is asked for, so the partition's
``6_final.gds`` was written anew at 13:29, an hour after its sign-off had
passed DRC and LVS on the earlier file (hash ``c19ea92d`` in the
partition's report, ``504e54f2`` on disk). The geometry is the same, but
the command compares the file. From commit 882c68c each level is finished
once per routed database, and a finished GDS stays until the routed
database or the partition's GDS is newer. A test on a scratch partition
showed the finishing step skipped with the GDS fresh and run again once the
routed database was touched.

During its DRC this second top run was killed by the kernel for memory
(exit 137). Its DRC jobs took 8 to 10 GB each, beside the partition's run
below and a test run of the next clean run, which was then stopped.

The partition's command then ran again on the GDS on disk, by hand as
``scripts/signoff.sh`` runs it (out folder ``tvr_part``, the first run kept
as ``tvr_part_first``), and passed every check again::

    PASS  lvs          10 of 10 items passed, 624 s
    PASS  drc          3 of 3 items passed, 3166 s
    SIGNOFF PASS tvr_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top's command ran a third time at 539ca3a, at four threads, on the same
results (out folder ``tvr_top_final``, started 15:16):

::

    PASS  antenna      1 of 1 items passed, 205 s
    PASS  electrical   19 of 19 items passed, 548 s
    PASS  slack        42 of 42 items passed, 549 s
    PASS  routing      6 of 6 items passed, 698 s
    PASS  lvs          11 of 11 items passed, 985 s
    PASS  clocks       13 of 13 items passed, 1508 s

Macros, RTL comparison, IR, gate-level simulation and mutants passed later
in the same run. When this was written its DRC was still running, with one
of the kit's extra rule decks after 69 min.
The run had printed no verdict. Every check that had finished passed.

Own checks
----------

``scripts/signoff.sh`` ran the own checks after the top's first run was
stopped, on the same results::

    === tvr_part: utilization and floorplan: FAIL (14 s)
    === tvr_top: channels and floorplan: pass (52 s)
    === tvr_part: scan shift: pass (66 s)
    === tvr_top: scan shift: pass (710 s)
    === flat timing: pass (213 s)
    === flat clock insertion and skew: pass (70 s)
    === tvr_top: TopMetal2 spacing: pass (3 s)
    === tvr_part: TopMetal2 spacing: pass (1 s)
    === proofs of the surviving mutants: pass (10 s)
    === IR-drop split: FAIL (0 s)

Flat timing met both modes at both corners::

    flat_timing tvr_top func slow: setup WNS 0.589 TNS 0.000 (0 failing), hold WNS 0.113 TNS 0.000 (0 failing) ns, PASS
    flat_timing tvr_top func fast: setup WNS 2.930 TNS 0.000 (0 failing), hold WNS 0.002 TNS 0.000 (0 failing) ns, PASS
    flat_timing tvr_top shift slow: setup WNS 22.488 TNS 0.000 (0 failing), hold WNS 0.114 TNS 0.000 (0 failing) ns, PASS
    flat_timing tvr_top shift fast: setup WNS 26.204 TNS 0.000 (0 failing), hold WNS 0.002 TNS 0.000 (0 failing) ns, PASS

The clk_core skew across both levels fell from 0.764 ns to 0.459 ns with
the group balancing::

    clock_tree tvr_top slow clk_core: 14877 sinks, insertion 3.162 to 3.621 ns, skew 0.459 ns, limits 5.1 and 0.7 ns, PASS
    clock_tree tvr_top slow clk_adc0: 538 sinks, insertion 1.333 to 1.660 ns, skew 0.327 ns, limits 4.6 and 0.5 ns, PASS
    clock_tree tvr_top slow clk_svo: 602 sinks, insertion 2.268 to 2.485 ns, skew 0.217 ns, limits 2.7 and 0.5 ns, PASS

Every SRAM's read-port clock arrives ahead of its read registers, by at
least 32 ps at the slow corner and 12 ps at the fast one. The partition's
utilization is 52.2% against its 50 to 52% window. The IR-drop split failed
because the top's report did not exist. Sign-off's IR logs of this run give
0.057% (VDD) and 0.069% (VSS) at the partition and 0.26% and 0.21% at the
top, 0.32% in all on VDD against 2%.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - clean_3 (3415ea7)
     - clean_4 (1a9cfd3)
   * - Partition sign-off
     - FAIL, slew 0.696 ns at ``u_ram_hi/u_macro/A_DIN[27]``
     - PASS
   * - Top shift-mode port skew at clk_svo
     - 1.3173 ns against 1.2
     - passes
   * - Top setup, func, slow
     - +0.042 ns
     - +0.592 ns
   * - Top hold, worst
     - +0.025 ns
     - +0.002 ns
   * - Top hold buffers after the tree
     - 1,163
     - 709
   * - Top LVS
     - error at the partition, hidden by the partition's failure
     - error at the partition, then passes (third run)
   * - Partition utilization
     - 52.2%
     - 52.2%

Not run or open
---------------

The top has no verdict from this run. Its third command run had passed
LVS and every check that had finished, with DRC alone still running at
landing. The runs by
hand are not one ``make signoff``: the top's command ran at 539ca3a, which
differs from 1a9cfd3 in ``signoff/tvr_top.toml`` alone, on results that
1a9cfd3 built, and the partition's command ran twice on the same routed
database. The IR-drop split did not run, since it needs the top's report.
The partition's utilization is 52.2% again, since its hold margin had not
changed. The fix (``runs/part_util.rst``) came after this commit. The
views' MANIFEST names commit 1a9cfd3 with a dirty tree, because the
partition's ``--record`` had written ``runs/signoff.csv`` in the clone
before the views were made.
The partition's figures in ``runs/signoff.csv`` are those that its second
run of the command recorded. The top's rows are still those of
top_route_6, since no top run of clean_4 finished.
