Fifth clean make signoff (clean_5)
==================================

``make signoff`` ran from a fresh clone of commit b53ebc8 with ``build/``
linked to an empty folder, eight flow threads and the partition's command
at six threads beside the top's flow. This commit carries the fixes made
after clean_4: the partition's hold margin of 0.05 ns with 0.2 ns of hold
uncertainty kept at its SRAM clock pins, the top's slew and load margins at
the partition, the partition's timing views as tables over the input slew
with the derate and the top's clock slew in their input constraints, the
macro report and the finishing guard that clean_4's LVS asked for, and a
hold margin of 0.1 ns in the top's routed repair.

The partition signed off (SIGNOFF PASS, 29 checks). The top passed 29
checks, DRC and LVS among them, and failed one item of its electrical
check, the load of one buffer at the slow corner in both modes::

    FAIL  electrical   17 of 19 items passed, 304 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place17545/X 611.9 fF (at most 600)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst place17545/X 611.9 fF (at most 600)
    PASS  slack        42 of 42 items passed, 307 s
    PASS  lvs          11 of 11 items passed, 1055 s
    PASS  drc          3 of 3 items passed, 7992 s
    SIGNOFF FAIL tvr_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

The cause and its fix (commit f9248d1, shown on a copy of this run's top)
are in ``runs/top_load_fix.rst``.

Stage times
-----------

Wall-clock times from ``build/stage_times.csv`` and the flow's logs. Test
runs of the routed repair on copies, at four and six threads, shared the
machine until 22:05, with a check of the timing views after the run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Started (UTC)
     - Time
   * - Partition, RTL to GDS with its routed repair
     - 17:24
     - 43 min (detailed routing 20 min, routed repair 10 min)
   * - Partition timing views, three corners at seven input slews
     - 18:07
     - 28 min
   * - Partition sign-off, beside the top's flow
     - 18:35
     - 44 min
   * - Top, synthesis to GDS with its routed repair
     - 18:35
     - 1 h 33 min (detailed routing 31 min, routed repair 40 min)
   * - Hand-off views of both levels
     - 20:08
     - 10 min
   * - Top sign-off
     - 20:09
     - 2 h 14 min (DRC 2 h 13 min)
   * - Own checks
     - 22:23
     - 22 min

The top's command was started by hand at 20:09, as ``scripts/signoff.sh``
runs it (same command line, out folder and record, its stamp written when
it ended and equal to the stamp at its start), beside the views stage, and
``make signoff`` was held (SIGSTOP) from the end of the top's flow until
that run had finished. ``scripts/signoff.sh`` then kept the run by its
stamp::

    kept: SIGNOFF FAIL tvr_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record (build/signoff-runs/tvr_top, stamp f67b4926600c, inputs unchanged)

This saved the views stage's time on the critical path. The partition's
three timing views run one after the other and took 28 min before the
top could start, which is the next place to save time.

Partition
---------

::

    PASS  electrical   19 of 19 items passed, 214 s
    PASS  slack        42 of 42 items passed, 214 s
    PASS  lvs          10 of 10 items passed, 428 s
    PASS  drc          3 of 3 items passed, 2628 s
    SIGNOFF PASS tvr_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup slack is +0.629 ns and hold +0.043 ns (shift mode, fast corner). The
tree's repair inserted 687 hold buffers at the margin of 0.05 ns (2,561 in
clean_4), global routing's repair 18 and the routed repair 15. The
partition's utilization is 50.4%, inside its window of 50 to 52%, where
clean_4 had 52.2%. The slew and load margins taken from the top kept every
SRAM pin inside its limits.

Top
---

The top's tree repair inserted 705 hold buffers. Before its routed repair
the flow's view read setup -0.48 ns and hold -0.02 ns. One resize took the
worst setup path to -0.03 ns and the repair ended at +0.11 ns, then 447
hold buffers went in at the margin of 0.1 ns::

    ECO: before the repair
    worst slack min -0.02
    worst slack max -0.48
    [INFO RSZ-0032] Inserted 447 hold buffers.
    ECO: after the repair
    worst slack min 0.07
    worst slack max 0.16

Sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ns)
     - Hold (ns)
   * - func, slow
     - +0.161
     - +0.258
   * - func, fast
     - +2.918
     - +0.072
   * - shift, slow
     - +21.558
     - +0.258
   * - shift, fast
     - +26.249
     - +0.072

Hold at the fast corner is met by 72 ps, where clean_4 had 2 ps. The
repair's margin of 0.1 ns left 70 ps after the new routes in the flow's
view and 72 ps at sign-off. Setup is 0.43 ns less than in clean_4. The
partition's views now carry the derate and the top's clock slew in their
input constraints, so paths into the partitions read later than before,
and the repair stops at its setup margin of 0.1 ns.

Own checks
----------

``scripts/signoff.sh`` ran every own check, and all of them passed::

    === tvr_part: utilization and floorplan: pass (18 s)
    === tvr_top: channels and floorplan: pass (51 s)
    === tvr_part: scan shift: pass (73 s)
    === tvr_top: scan shift: pass (933 s)
    === flat timing: pass (140 s)
    === flat clock insertion and skew: pass (70 s)
    === tvr_top: TopMetal2 spacing: pass (4 s)
    === tvr_part: TopMetal2 spacing: pass (1 s)
    === proofs of the surviving mutants: pass (13 s)
    === IR-drop split: pass (0 s)
    failed: tvr_top: signoff
    sign-off: 11 passed, 1 failed

Flat timing across both levels met both modes at both corners::

    flat_timing tvr_top func slow: setup WNS 0.161 TNS 0.000 (0 failing), hold WNS 0.237 TNS 0.000 (0 failing) ns, PASS
    flat_timing tvr_top func fast: setup WNS 2.932 TNS 0.000 (0 failing), hold WNS 0.057 TNS 0.000 (0 failing) ns, PASS
    flat_timing tvr_top shift slow: setup WNS 23.020 TNS 0.000 (0 failing), hold WNS 0.237 TNS 0.000 (0 failing) ns, PASS
    flat_timing tvr_top shift fast: setup WNS 26.444 TNS 0.000 (0 failing), hold WNS 0.057 TNS 0.000 (0 failing) ns, PASS

The flat clock trees::

    clock_tree tvr_top slow clk_core: 14877 sinks, insertion 3.203 to 3.682 ns, skew 0.479 ns, limits 5.1 and 0.7 ns, PASS
    clock_tree tvr_top slow clk_adc0: 538 sinks, insertion 1.429 to 1.619 ns, skew 0.189 ns, limits 4.6 and 0.5 ns, PASS
    clock_tree tvr_top slow clk_svo: 602 sinks, insertion 2.292 to 2.565 ns, skew 0.272 ns, limits 2.7 and 0.5 ns, PASS

Every SRAM's read-port clock arrives ahead of its read registers, by at
least 7 ps at the slow corner and 3 ps at the fast one (32 and 12 ps in
clean_4). The IR-drop split ran for the first time on a finished top::

    rail     partition %     top %     sum %  verdict
    VDD           0.0715    0.2517    0.3232  pass
    VSS           0.0707    0.1997    0.2703  pass


Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - clean_4 (1a9cfd3)
     - clean_5 (b53ebc8)
   * - Partition sign-off
     - PASS
     - PASS
   * - Partition utilization
     - 52.2%
     - 50.4%
   * - Partition hold buffers after the tree
     - 2,561
     - 687
   * - Top sign-off
     - no verdict (LVS stopped at the partition, DRC still running)
     - FAIL, one load item (611.9 fF against 600)
   * - Top DRC and LVS
     - LVS passed on the third run, DRC not finished
     - both pass
   * - Top setup, func, slow
     - +0.592 ns
     - +0.161 ns
   * - Top hold, worst
     - +0.002 ns
     - +0.072 ns
   * - Top hold buffers, tree and routed repair
     - 709 and 78
     - 705 and 447
   * - IR-drop split
     - could not run (no top report)
     - passes, 0.32% in all on VDD

Partition views against flat timing
-----------------------------------

``make liberty-check`` is not part of ``make signoff``. It ran on this
run's results and hand-off constraints afterwards::

    liberty_check slow: setup worst 0.515 flat, 0.620 abstract, largest difference +1.205, hold worst 0.565 flat, 0.583 abstract, largest difference -0.275 ns, 1107 pin checks over 0.020 ns, FAIL
    liberty_check fast: setup worst 2.932 flat, 2.919 abstract, largest difference +0.584, hold worst 0.153 flat, 0.142 abstract, largest difference -0.138 ns, 182 pin checks over 0.020 ns, FAIL

The adc_data inputs agree within 17 ps. The clk_core inputs differ by
-0.041 to +0.044 ns at the slow corner, more than the 31 ps of clean_4's
test with the same adjusts (liberty_derate_1): the views' clock slews are
constants from clean_4's top. This record first gave -0.078 to +0.054 ns
here, which is the range of the det_data outputs. The status outputs (sts_period,
sts_state, sts_resume_block) read up to 0.18 ns later in the views.
rst_adc_n (+1.205 ns), rst_core_n (-0.997 ns setup) and scan_out stay
over as before.

Not run or open
---------------

The top is not signed off in this run. Its one miss is fixed in f9248d1,
which has not run in a clean ``make signoff``; the fix was shown on a copy
with the command's electrical and slack checks alone. The top's command
ran by hand beside the views stage, with ``make signoff`` held meanwhile,
as described above. ``signoff run --release`` was not run on either level.
The views' MANIFEST names commit b53ebc8 with a dirty tree, because the
partition's ``--record`` had written ``runs/signoff.csv`` in the clone
before the views were made. The views and the pin tables name the run by its build folder, clean5b. The stop/restart record and the integration
notes keep clean_4's figures; the bench's figures of this run are the same.
