Seventh clean make signoff (clean_7)
====================================

``make signoff SIGNOFF_RELEASE=1`` ran from a fresh clone of commit
176d01c with ``build/`` linked to an empty folder, eight flow threads and
the partition's command at six threads beside the top's flow. Its build
folder, and so the run name in the hand-off manifest, is ``rel11``. The commit
adds the top's test-mode reset bypass for the partitions: while
``test_mode`` is 1 the four partitions' ``rst_core_n`` pins take the
``rst_core_n`` port in place of the top's core reset synchronizer. It also
carries every change made since release 1.0: the top's pins in bit order,
the reworked timing views and their check, and the routed repair's setup
and slew steps on the extraction with 40% more capacitance. This is the
first ``make signoff`` that runs all of them together. Only the top's RTL
changed since release 1.0. The partition's inputs are those of pins_1, and
it came out the same, stage for stage.

Both levels signed off::

    SIGNOFF PASS tvr_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tvr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``signoff run --release`` ran on each level after the level's own command
had written its rows to ``runs/signoff.csv``, each in an out folder of its
own::

    SIGNOFF PASS tvr_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tvr_top: 31 passed; not applicable: frozen, rebuilt, faults

Each passed its record check, which compares the run's figures with the
rows that the level's own command had just written::

    PASS  record       21 of 21 items passed, 0 s

Stage times
-----------

Wall-clock times from ``build/stage_times.csv`` and the flow's logs. The
partition's ``signoff run --release`` ran beside the top's flow, after the
partition's own command. The own checks ran beside the top's sign-off
command. A CI run of commit d8bce19, the routed pictures and
``make reset-path`` ran beside them by hand.

.. list-table::
   :header-rows: 1

   * - Stage
     - Started (UTC)
     - Time
   * - Partition, RTL to GDS with its routed repair and its timing views
     - 00:00
     - 35 min
   * - Partition sign-off and ``--release``, beside the top's flow
     - 00:35
     - 61 min
   * - Top, synthesis to GDS with its routed repair
     - 00:35
     - 1 h 27 min
   * - Hand-off views of both levels
     - 02:02
     - 11 min
   * - Top sign-off, with the own checks beside it
     - 02:13
     - 2 h 27 min (DRC all of it; the own checks ran beside it)
   * - IR-drop split
     - 04:40
     - under a minute
   * - Top ``signoff run --release``
     - 04:41
     - 25 min
   * - ``make signoff`` in all
     - 00:00
     - 5 h 06 min

Partition
---------

The partition equals clean_6's and pins_1's: setup +0.629 ns, hold
+0.043 ns, 1.137 m of wire, and sign-off's figures in ``runs/signoff.csv``
did not change. Its routed repair sized up no driver for load and changed
15 cells (the SRAM read clocks' delay buffers).

Top
---

The top's tree repair inserted 663 hold buffers. At global routing the
flow read setup -0.11 ns and hold -0.03 ns. The routed repair then:

- sized up 9 drivers for load;
- on the slow corner's extraction with 40% more capacitance (setup -1.67 ns
  there), sized up 8 drivers of pins over their slew limit and left two
  pins of lane 0's done flop, both within 0.02 ns of their limit::

    ECO: 8 drivers sized up for slew, 2 pins left: {u_fit_solver/u_lane0/done$_DFF_PN0_/D} u_fit_solver/u_lane0/_3145_/Y

- resized 59 cells for setup, to +0.67 ns on that extraction;
- inserted 666 hold buffers, and routed 926 nets along new global routes
  and 53,703 along their first ones.

After the new routes the flow's view read hold +0.06 ns and setup
-0.70 ns. The -0.70 ns is not a register path. It is the flow's own bound
on ``scan_en``, which the flow leaves free so that shift paths get hold
repair, and which it bounds at one core period like an asynchronous input
(``constraints/tvr_top.func.sdc``, *Free test ports in the flow*). The
port reaches every scan flop's SCE pin, and the latest of them, in lane 0's
sums, at 8.60 ns. Sign-off holds ``scan_en`` at 0 in ``func`` and at 1 in
``shift``, so the bound is not among its checks. Read by hand on the same
database (``report_checks``, slow corner), the worst clk_core register path
had +0.42 ns.

Sign-off's slack at each mode and corner (``timing/MODE/CORNER/sta.tsv``
of the top's command)::

    func   slow  setup  +0.423  hold +0.240
    func   typ   setup  +2.115  hold +0.165
    func   fast  setup  +2.793  hold +0.086
    shift  slow  setup +21.948  hold +0.240
    shift  typ   setup +24.659  hold +0.134
    shift  fast  setup +26.108  hold +0.071

In clean_6 the top had setup +0.104 ns and hold +0.080 ns. The electrical
check passed all 19 items: no pin is over its slew limit, where val_1's
top had the stamp SRAM's A_ADDR[0] at 0.6213 ns against 0.5952 ns.

Test-mode reset into the partitions
-----------------------------------

In shift mode the ``rst_core_n`` port now reaches each partition's
``rst_core_n`` pin through the top's reset bypass (``u_part_reset``), a
buffer and the partition's own test-mode bypass. Sign-off's slack check
times it in ``shift``, where it is one of the reset ports' paths into
clk_test. ``make reset-path`` (``scripts/reset_path.tcl``) reports the
worst recovery and removal path through each partition's pin, flat across
both levels with the hand-off constraints, on this run's results::

    reset_path tvr_top func slow: u_part0 recovery 4.798, u_part0 removal 2.221, u_part1 recovery 4.819, u_part1 removal 2.215, u_part2 recovery 4.721, u_part2 removal 2.274, u_part3 recovery 4.720, u_part3 removal 2.302 ns, PASS
    reset_path tvr_top func fast: u_part0 recovery 6.894, u_part0 removal 0.721, u_part1 recovery 6.926, u_part1 removal 0.700, u_part2 recovery 6.801, u_part2 removal 0.796, u_part3 recovery 6.839, u_part3 removal 0.777 ns, PASS
    reset_path tvr_top shift slow: u_part0 recovery 23.348, u_part0 removal 2.727, u_part1 recovery 23.435, u_part1 removal 2.720, u_part2 recovery 23.187, u_part2 removal 2.779, u_part3 recovery 23.329, u_part3 removal 2.809 ns, PASS
    reset_path tvr_top shift fast: u_part0 recovery 26.747, u_part0 removal 0.846, u_part1 recovery 26.819, u_part1 removal 0.826, u_part2 recovery 26.611, u_part2 removal 0.921, u_part3 recovery 26.725, u_part3 removal 0.903 ns, PASS

The shift paths start at the port, and the functional ones at the top's
core reset synchronizer, whose path the bypass lengthens by two gates. A
copy of the shift constraints that cuts the paths through u_part0's pin
makes it fail (``tests/reset_path/bad_input.sh``, in ``make
check-faults``).

The bench's resets run ends with the case (``tb/tvr_tb.sv``,
``check_test_mode_reset``): with every clock stopped in shift mode it
asserts and releases ``rst_core_n`` with a register read requested, then
runs clk_test on every clock port in capture mode, and checks that the
read is made at the third clk_test edge, that TIME_LO reads 2, that the
write bus's south register holds the first edge's input, and that each
PSTATq[24] reads 1 at the third edge, which it does only if partition q's
core region left reset at the release. On commit 176d01c's parent the case
failed on all four partitions (PSTATq[24] read 0); it passed in this run's
bench (20 of 20 items), in sign-off's gatesim at both levels (24 of 24
items each) and in ``make gatesim-both`` on both final netlists together
(``test=resets`` from four starts among its 28 runs).

Own checks
----------

``scripts/signoff.sh`` ended with every step passed::

    === tvr_part: utilization and floorplan: pass (14 s)
    === tvr_top: channels and floorplan: pass (40 s)
    === tvr_top: floorplan and placement repeat: pass (687 s)
    === tvr_part: scan shift: pass (57 s)
    === tvr_top: scan shift: pass (1031 s)
    === both levels: gate-level bench runs: pass (0 s)
    === flat timing: pass (246 s)
    === flat clock insertion and skew: pass (136 s)
    === tvr_part: timing views against flat timing: pass (438 s)
    === tvr_top: timing views against flat timing: pass (227 s)
    === tvr_top: TopMetal2 spacing: pass (6 s)
    === tvr_part: TopMetal2 spacing: pass (2 s)
    === proofs of the surviving mutants: pass (22 s)
    === IR-drop split: pass (0 s)
    ...
    sign-off: 18 passed, 0 failed

The eighteen steps include both levels' commands and ``--release`` runs.
The bench on both levels' netlists started with the step, beside the
others, so its line shows only the wait for its result.

Flat timing across both levels met both modes at both corners::

    flat_timing tvr_top func slow: setup WNS 0.423 TNS 0.000 (0 failing), hold WNS 0.237 TNS 0.000 (0 failing) ns, PASS
    flat_timing tvr_top func fast: setup WNS 2.807 TNS 0.000 (0 failing), hold WNS 0.055 TNS 0.000 (0 failing) ns, PASS
    flat_timing tvr_top shift slow: setup WNS 21.948 TNS 0.000 (0 failing), hold WNS 0.237 TNS 0.000 (0 failing) ns, PASS
    flat_timing tvr_top shift fast: setup WNS 26.272 TNS 0.000 (0 failing), hold WNS 0.055 TNS 0.000 (0 failing) ns, PASS

The flat clock trees at the slow corner, each line shortened from the
check's own::

    clk_adc0     538 sinks, insertion 1.424 to 1.614 ns, skew 0.189 ns, PASS
    clk_adc1     538 sinks, insertion 1.430 to 1.619 ns, skew 0.189 ns, PASS
    clk_adc2     538 sinks, insertion 1.426 to 1.615 ns, skew 0.189 ns, PASS
    clk_adc3     538 sinks, insertion 1.434 to 1.624 ns, skew 0.189 ns, PASS
    clk_core   14877 sinks, insertion 3.162 to 3.722 ns, skew 0.560 ns, PASS
    clk_svo      602 sinks, insertion 2.055 to 2.299 ns, skew 0.244 ns, PASS

Every SRAM's read-port clock arrives ahead of its read registers, by at
least 7 ps at the slow corner and 3 ps at the fast one.

Both levels' timing views passed their check against flat timing at both
corners, with no pin optimistic by more than 20 ps, for the first time in a
``make signoff``::

    liberty_check tvr_part slow: setup worst 0.495 flat, 0.471 view, hold worst 0.482 flat, 0.471 view ns, 0 checks optimistic and 893 pessimistic over 0.020 ns, PASS
    liberty_check tvr_part fast: setup worst 2.807 flat, 2.794 view, hold worst 0.155 flat, 0.126 view ns, 0 checks optimistic and 449 pessimistic over 0.020 ns, PASS
    liberty_check tvr_top slow: setup worst 0.495 flat, 0.440 view, hold worst 0.404 flat, 0.404 view ns, 0 checks optimistic and 919 pessimistic over 0.020 ns, PASS
    liberty_check tvr_top fast: setup worst 2.807 flat, 2.749 view, hold worst 0.111 flat, 0.084 view ns, 0 checks optimistic and 889 pessimistic over 0.020 ns, PASS

Two builds of the top's floorplan and placement from the same inputs gave
the same pins and cells::

    repeat_check 2_floorplan: 1008 pin shapes and 45085 cells, all identical, PASS
    repeat_check 3_place: 1008 pin shapes and 50928 cells, all identical, PASS

Hand-off
--------

``make views`` ran as part of ``make signoff`` (manifest: run ``rel11``,
commit 176d01c, tree clean, written 17:38:43 UTC). ``make
integration-figures RUN=clean_7`` then wrote the integration notes'
generated tables and both pin tables from this build. The routed pictures
in ``runs/`` are this run's (``flow/image.tcl``).

Not run or open
---------------

- ``make eco-drift`` is not part of ``make signoff``. Run by hand on this
  build's databases, it failed as in clean_6. The columns are check,
  corner, paths, untouched paths, paths over 10 ps, median, 90th
  percentile and worst drift in ps, the partition first::

      max    fast     1500       848    161     4.0    11.4      26.1 g_lane[1].u_lane/horner1[13]$_DFF_P_/D (clk_test)
      max    slow     1500      1016    589    11.8    42.8      91.0 u_phase/step[25]$_DFFE_PN0P_/D (clk_test)
      min    fast     1200      1196      8     0.8     3.1     -16.1 u_phase/stamp_time_early[35]$_DFF_P_/D (clk_test)
      min    slow     1200      1190     70     1.6     7.8     -27.6 u_out/det_data[51]$_DFFE_PN0P_/D (clk_core)

      max    fast     1764       919    436     8.7    39.2     -74.0 u_detector1/u_stamp_gate/u_cell/GATE (clk_test)
      max    slow     1764      1034    722    22.6   128.4     223.5 u_detector0/dead[4]$_DFFE_PN0P_/D (clk_svo)
      min    fast     1464      1415    310     2.8    25.5      51.2 u_fit_solver/u_lane0/u_window/missed[2]$_DFFE_PN0P_/RESET_B (asynchronous)
      min    slow     1464      1450    530     6.5    65.6     144.8 u_regfile/u_stripe_preset/q[2]$_DFF_PN0_/RESET_B (asynchronous)

- The gate-level runs have no cell or wire delays.
- The stop/restart record was not generated again from this run; it gives
  clean_6's tables.
- The flow's own ``scan_en`` bound reads -0.70 ns (see Top); it is outside
  sign-off's modes, which hold the port constant.
