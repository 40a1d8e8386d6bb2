Sixth clean make signoff (clean_6), the release run
===================================================

``make signoff`` ran from a fresh clone of commit b1736ed with ``build/``
linked to an empty folder, eight flow threads and the partition's command
at six threads beside the top's flow. This commit carries the routed
repair's load sizing of commit f9248d1, made after clean_5's one miss, and
drops that miss's pending row. It is the release run of release 1.0
(``runs/release_1.0.rst``).

Both levels signed off::

    PASS  electrical   19 of 19 items passed, 208 s
    PASS  slack        42 of 42 items passed, 210 s
    PASS  lvs          11 of 11 items passed, 991 s
    PASS  drc          3 of 3 items passed, 6885 s
    SIGNOFF PASS tvr_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS tvr_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make signoff`` ran every stage itself, the top's command included, and
``scripts/signoff.sh`` ended with every step passed::

    === tvr_part: signoff: pass (2825 s)
    === tvr_part: signoff: pass (1 s)
    === tvr_top: signoff: pass (6893 s)
    === tvr_part: utilization and floorplan: pass (13 s)
    === tvr_top: channels and floorplan: pass (68 s)
    === tvr_part: scan shift: pass (95 s)
    === tvr_top: scan shift: pass (821 s)
    === flat timing: pass (221 s)
    === flat clock insertion and skew: pass (85 s)
    === tvr_top: TopMetal2 spacing: pass (3 s)
    === tvr_part: TopMetal2 spacing: pass (2 s)
    === proofs of the surviving mutants: pass (14 s)
    === IR-drop split: pass (0 s)
    sign-off: 12 passed, 0 failed

Stage times
-----------

Wall-clock times from ``build/stage_times.csv`` and the flow's logs. The
partition's ``signoff run --release`` (13 min) ran beside the top's flow
after the partition's own command. The top's ran at four threads beside
the top's own command, then again after it (29 min). ``make
liberty-check``, ``make eco-drift``, the routed pictures and a CI run of
commit eec6572 ran beside the top's sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Started (UTC)
     - Time
   * - Partition, RTL to GDS with its routed repair
     - 00:00
     - 37 min (detailed routing 20 min, routed repair 10 min)
   * - Partition timing views, three corners at seven input slews
     - 00:37
     - 19 min
   * - Partition sign-off, beside the top's flow
     - 00:56
     - 47 min
   * - Top, synthesis to GDS with its routed repair
     - 00:56
     - 1 h 19 min (detailed routing 26 min, routed repair 31 min)
   * - Hand-off views of both levels
     - 02:14
     - 7 min
   * - Top sign-off
     - 02:22
     - 1 h 55 min (DRC all of it)
   * - Own checks
     - 04:17
     - 22 min

Partition
---------

The partition's results equal clean_5's. None of its inputs changed, and
its routed repair sized up no driver for load (``ECO: 0 drivers sized up for load, 0 left
to the repair``), and setup +0.629 ns, hold +0.043 ns, 687 hold buffers
after the tree and the stop/restart tables are the same::

    PASS  lvs          10 of 10 items passed, 558 s
    PASS  drc          3 of 3 items passed, 2820 s
    SIGNOFF PASS tvr_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top
---

The top's tree repair inserted 806 hold buffers. Before its routed repair
the flow's view read setup +0.08 ns and hold -0.03 ns. The load sizing of
commit f9248d1 sized up 10 drivers and left 3 flop outputs, whose names
hold brackets, to ``repair_design``::

    ECO: 10 drivers sized up for load, 3 left to the repair: {u_timebase/tbase_gray[6]$_DFF_PN0_/Q} {u_timebase/tbase_gray[2]$_DFF_PN0_/Q} {u_regfile/u_pitch/q[14]$_DFF_PN0_/Q}
    [INFO RSZ-0038] Inserted 10 buffers in 14 nets.
    [INFO RSZ-0032] Inserted 626 hold buffers.
    ECO: after the repair
    worst slack min 0.08
    worst slack max 0.10

Sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ns)
     - Hold (ns)
   * - func, slow
     - +0.104
     - +0.244
   * - func, typical
     - +2.245
     - +0.163
   * - func, fast
     - +2.861
     - +0.080
   * - shift, slow
     - +22.165
     - +0.244
   * - shift, typical
     - +24.904
     - +0.163
   * - shift, fast
     - +26.374
     - +0.080

Setup is 57 ps less than in clean_5 (+0.161 ns) and hold 7 ps more. The
routed repair stops at its setup margin of 0.1 ns, and the final
extraction read +0.104 ns.

The electrical check passed all 19 items, where clean_5 failed the load of
``place17545/X`` at 611.9 fF.

The top's flow read the same synthesized netlist, partition LEF and
Liberty and constraints as in clean_5 (equal checksums), but its pins came
out in another order. ``flow/tvr_top/pins.tcl`` expands each port pattern
by sorting the port handles, not their names, so the bits of each bus on
the spine's north and south edges follow the handles' addresses::

    clean_5  [INFO PPL-0070] Pin svo_band0[6] placed at (1707.36um, 2709.90um) ...
    clean_6  [INFO PPL-0070] Pin svo_band0[7] placed at (1707.36um, 2709.90um) ...

Placement and everything after it therefore differ from clean_5, with 806
hold buffers after the tree against 705, and 4.62 m of wire against
4.33 m. The partition's pins are placed inside regions by the pin placer,
and its results are the same as clean_5's. The finding is listed in the
pending list (``pin_order``). Its fix sorts the names, which moves the
top's pins, so it waits for the next clean run.

Own checks
----------

Flat timing across both levels met both modes at both corners::

    flat_timing tvr_top func slow: setup WNS 0.104 TNS 0.000 (0 failing), hold WNS 0.237 TNS 0.000 (0 failing) ns, PASS
    flat_timing tvr_top func fast: setup WNS 2.865 TNS 0.000 (0 failing), hold WNS 0.059 TNS 0.000 (0 failing) ns, PASS
    flat_timing tvr_top shift slow: setup WNS 22.956 TNS 0.000 (0 failing), hold WNS 0.237 TNS 0.000 (0 failing) ns, PASS
    flat_timing tvr_top shift fast: setup WNS 26.379 TNS 0.000 (0 failing), hold WNS 0.059 TNS 0.000 (0 failing) ns, PASS

The flat clock trees::

    clock_tree tvr_top slow clk_core: 14877 sinks, insertion 3.337 to 3.834 ns, skew 0.497 ns, limits 5.1 and 0.7 ns, PASS
    clock_tree tvr_top slow clk_adc0: 538 sinks, insertion 1.426 to 1.615 ns, skew 0.189 ns, limits 4.6 and 0.5 ns, PASS
    clock_tree tvr_top slow clk_svo: 602 sinks, insertion 2.348 to 2.581 ns, skew 0.233 ns, limits 2.7 and 0.5 ns, PASS

Every SRAM's read-port clock arrives ahead of its read registers, by at
least 7 ps at the slow corner and 3 ps at the fast one, as in clean_5.
The IR-drop split::

    rail     partition %     top %     sum %  verdict
    VDD           0.0715    0.2507    0.3222  pass
    VSS           0.0707    0.1986    0.2692  pass

The flat timing and flat clock checks were also run by hand on the same
results while the top's DRC ran, to prepare the integration notes, and
gave the same lines.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - clean_5 (b53ebc8)
     - clean_6 (b1736ed)
   * - Partition sign-off
     - PASS
     - PASS, the same results
   * - Top sign-off
     - FAIL, one load item (611.9 fF against 600)
     - PASS
   * - Top electrical check
     - 17 of 19 items
     - 19 of 19 items
   * - Top setup, func, slow
     - +0.161 ns
     - +0.104 ns
   * - Top hold, worst
     - +0.072 ns
     - +0.080 ns
   * - Top hold buffers, tree and routed repair
     - 705 and 447
     - 806 and 626
   * - Partition views against flat timing, pin checks over 20 ps (slow, fast)
     - 1,107 and 182
     - 721 and 113
   * - Views manifest
     - commit b53ebc8, tree dirty
     - commit b1736ed, tree clean

Partition views against flat timing
-----------------------------------

``make liberty-check`` is not part of ``make signoff``. It ran on this
run's results and hand-off constraints beside the top's sign-off::

    liberty_check slow: setup worst 0.549 flat, 0.652 abstract, largest difference +1.206, hold worst 0.560 flat, 0.576 abstract, largest difference -0.274 ns, 721 pin checks over 0.020 ns, FAIL
    liberty_check fast: setup worst 2.865 flat, 2.862 abstract, largest difference +0.584, hold worst 0.154 flat, 0.143 abstract, largest difference -0.134 ns, 113 pin checks over 0.020 ns, FAIL

.. list-table:: View minus flat, slow corner (ns)
   :header-rows: 1

   * - Pins
     - Setup
     - Hold
   * - adc_data inputs
     - +0.012 to +0.016
     - -0.018 to -0.013
   * - clk_core inputs (cfg, fit, tbase_gray)
     - -0.027 to +0.019
     - -0.019 to +0.029
   * - outputs
     - -0.197 to +0.038
     - -0.003 to +0.055
   * - scan
     - -0.016 to +0.105
     - -0.101 to +0.018
   * - rst_core_n
     - -0.982 to -0.954
     - -0.274 to -0.242
   * - rst_adc_n
     - +1.204 to +1.206
     - no check

Of the 721 pin checks over 20 ps at the slow corner, 396 are on the
detector outputs (``det_data``, ``det_valid``), whose paths read up to
74 ps later in the views, and 161 on the status outputs (``sts_*``), up to
0.197 ns later. A Liberty view has
one clock-to-output arc for the early and the late path. 140 are on the
clk_core inputs, which differ by 29 ps at most, 12 on the reset pins and 12
on ``scan_out``. The views' clock slews
are still constants from clean_4's top. The reset pins (the max-delay
exception of ``rst_adc_n`` ignores clock latency, which a Liberty arc
cannot express, and the abstract leaves the test ports free at
``rst_core_n``) and ``scan_out`` stay over as before.

The records of clean_5 gave its clk_core inputs as -0.078 to +0.054 ns.
Those were the rows of ``det_data``, which are partition outputs. Its
clk_core inputs were -0.041 to +0.044 ns.

Drift of untouched paths
------------------------

``make eco-drift`` is not part of ``make signoff`` either. It ran on this
run's routed databases, before and after each level's routed repair, beside
the top's sign-off. The repair routes every net again, and the paths that
it did not change still move::

    max    slow     1500      1016    589    11.8    42.8      91.0 u_phase/step[25]$_DFFE_PN0P_/D (clk_test)
    eco_drift: FAIL, untouched paths moved by at most 91.0 ps (limit 10 ps)
    max    slow     1764       603    337    14.1    41.4    -170.3 u_fit_solver/u_lane0/u_window/gap[24]$_DFF_PN0_/D (clk_core)
    eco_drift: FAIL, untouched paths moved by at most 170.3 ps (limit 10 ps)

The columns are check, corner, paths, untouched paths, paths over 10 ps,
median, 90th percentile and worst drift in ps, the partition first. The
sign-off figures above are read on the final extraction and include this
drift.

Not run or open
---------------

- The partition's timing views against flat timing fail, as above.
  ``make liberty-check`` and ``make eco-drift`` are the project's own
  measurements and are not part of ``make signoff``.
- The top's bus pins are out of bit order and can change order between
  runs (``pin_order``). Its fix waits for the next clean run.
- ``signoff run --release`` of the top first ran beside the top's own
  command, from 02:27, and ended before it at 03:03. Its record check then
  compared the run's figures with clean_5's rows of ``runs/signoff.csv``
  and failed two items (``wire_length_um`` 4.6194e+06 against 4.3339e+06,
  ``excepted_endpoints`` 1,234 against 1,232), as the top had changed with
  its pin order. It ran again once the top's own command had written its
  rows, and passed (see ``runs/release_1.0.rst``).
- No gate-level run has both levels' netlists together, and none has cell
  or wire delays.
