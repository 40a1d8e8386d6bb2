First clean make signoff (clean_1)
==================================

``make signoff`` ran from a fresh clone of commit 9525ecd, with ``build/``
linked to an empty folder, from RTL to GDS at both levels, then the sign-off
command on each level and the project's own checks. Only the routed-database
rounds on an earlier sign-off run's parasitics had been dropped at that
commit. The flow's routed repair already read its own extraction with the
corner scales of sign-off (``flow/parasitics.tcl``), but it still read the
constraints before the parasitics and routed every net again after its
edits. The later flow changes (estimates from sign-off's extraction,
incremental routing, the partition's antenna LEF, the top's hold margin)
run in clean_2.

Stage times
-----------

Wall-clock times from ``build/stage_times.csv``, with eight flow threads and
the partition's sign-off at six threads beside the top's flow. Other runs
shared the machine for most of it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Started (UTC)
     - Time
   * - Partition, RTL to GDS with its routed repair
     - 23:18
     - 34 min
   * - Partition sign-off, beside the top's flow
     - 23:52
     - 39 min
   * - Top, synthesis to GDS with its routed repair
     - 23:52
     - 1 h 53 min
   * - Hand-off views of both levels
     - 01:45
     - 6.5 min
   * - Top sign-off and own checks
     - 01:52
     - over 2 h 20 min, DRC still running when this was written

Partition
---------

The partition gives SIGNOFF PASS::

    PASS  slack        42 of 42 items passed, 124 s
    PASS  drc          3 of 3 items passed, 2334 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS tvr_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup slack is +0.629 ns and hold +0.022 ns over both modes and three
corners, and the outline of 1,679,071 um2 meets its goal of 1,680,000. The
routed repair found hold at -0.14 ns with sign-off's corner scales, added
28 hold buffers and routed all 38,969 nets again; antenna repair took two
rounds (4 nets, then none).

Top
---

The top's sign-off had passed 25 checks and failed one when this record
was written, with DRC, LVS and the goals still running (DRC took 4,893 s
in top_route_6 on a quieter machine)::

    PASS  antenna      1 of 1 items passed, 234 s
    PASS  electrical   19 of 19 items passed, 816 s
    FAIL  slack        41 of 42 items passed, 825 s
    PASS  clocks       13 of 13 items passed, 1071 s
    PASS  mutants      2 of 2 items passed, 1643 s

Sign-off's antenna check passed with the partition inputs left out, since
the partition's LEF at this commit carries no antenna areas.

The routed repair started at setup -0.31 ns and hold -0.26 ns on its own
extraction. It repaired setup to +0.04 ns (short of its 0.1 ns margin), added
38 hold buffers, and routed all 59,756 nets again, after which it read setup
-0.12 ns. Sign-off then failed the same output::

    FAIL  slack        41 of 42 items passed, 825 s
          fail output_setup/func/slow_1p08V_125C: -0.12095 ns (at least 0), u_part1/scan_out[1] to scan_out[3]; 1 of 448 endpoints miss, by 0.1209 ns in all

The full reroute moved a path that the repair had closed. Incremental
routing (commits a85bb05 to b0d95dc) was meant to remove that cause, but
left opens and was taken out again (run record *Incremental routing in the
routed-database repair*). The tree's repair
inserted 5,336 hold buffers at its 0.2 ns margin and the routed repair 38,
close to top_route_6's 5,329.

Own checks
----------

The own checks ran on the same results, started by hand beside the top's
sign-off so that their figures were in before this record (the make run
repeats them after the command). Six of eight passed: utilization and
channels, scan shift through every chain of both levels, and TopMetal2
spacing on both GDS files. Two failed::

    flat_timing tvr_top func slow: setup WNS 0.288 TNS 0.000 (0 failing), hold WNS -0.065 TNS -0.371 (8 failing) ns, FAIL
    flat_timing tvr_top shift fast: setup WNS 25.974 TNS 0.000 (0 failing), hold WNS -0.086 TNS -0.086 (1 failing) ns, FAIL
    clock_tree tvr_top slow clk_core: 14877 sinks, insertion 2.986 to 3.763 ns, skew 0.777 ns, limits 5.1 and 0.7 ns, FAIL

The hold misses are at a fit-solver register and at the four partitions'
``u_stamps/entry_time[1][18]`` from their scan inputs. At this commit the
flat check read one unscaled SPEF at both corners; it scales each corner as
sign-off does from commit a85bb05. The clk_core skew comes from one late
register in ``u_regfile`` at 3.763 ns, against 3.474 ns for the latest sink
in top_route_6; its cause was not traced. clk_adc (skew 0.262 ns), clk_svo
(0.206 ns) and every SRAM's B_CLK (at least 0.011 ns ahead) pass. The IR
split was not run by hand, since it reads the top's finished sign-off.

Open
----

The top's output setup miss stands in ``signoff/pending`` with its figure.
The commit of this run predates the estimates from sign-off's extraction,
the partition's antenna LEF and the top's hold margin of 0.05 ns. Run
clean_2 took them from a fresh clone of commit b0d95dc, together with the
incremental routing that has since been taken out.
