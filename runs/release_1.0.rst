Release 1.0
===========

Release 1.0 of Revati-TVR is commit b1736ed. Its release run is the sixth
clean ``make signoff`` (run clean_6): a fresh clone of that commit, with
``build/`` linked to an empty folder, eight flow threads and the
partition's command at six threads beside the top's flow. ``make`` ran
every stage itself, from RTL to GDS at both levels, the hand-off views, the
sign-off command on each level and the own checks. The run's own record,
with the tool's lines and the before-and-after table, is
``runs/clean_6.rst``.

Verdicts
--------

Both levels signed off in the run::

    SIGNOFF PASS tvr_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tvr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``signoff run --release`` then ran on each level's results of the same
build, each in an out folder of its own::

    SIGNOFF PASS tvr_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tvr_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition's ran beside the top's flow (01:43 to 01:56), the top's after
the top's own command (04:17 to 04:46). Each passed its record check, which
compares the run's figures with the rows that the level's own command had
just written to ``runs/signoff.csv``::

    PASS  record       21 of 21 items passed, 0 s

A first ``--release`` of the top, started beside the top's own command at
02:27, ended at 03:03, before that command had written its rows. It
compared the top's figures with clean_5's rows and failed two of them::

    fail excepted_endpoints: 1234, recorded as 1232 (within 0.02)
    fail wire_length_um: 4.6194e+06, recorded as 4.3339e+06 (within 8.67e+04)

The top differs from clean_5's because its pins came out in another order
(see Not run or open). The committed ``runs/signoff.csv`` holds clean_6's
rows.

Own checks
----------

``scripts/signoff.sh`` ended with every step passed::

    sign-off: 12 passed, 0 failed

The steps are both levels' commands, the utilization and channel checks,
scan shift through every chain of both levels, flat timing and the flat
clock trees across both levels, TopMetal2 spacing, the proofs of the
surviving mutants and the IR-drop split. Their figures are in
``runs/clean_6.rst`` and in the README's targets.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Started (UTC)
     - Time
   * - Partition, RTL to GDS, with its three timing views
     - 00:00
     - 55 min
   * - Partition sign-off, beside the top's flow
     - 00:56
     - 47 min
   * - Top, synthesis to GDS
     - 00:56
     - 1 h 19 min
   * - Hand-off views of both levels
     - 02:14
     - 7 min
   * - Top sign-off
     - 02:22
     - 1 h 55 min
   * - Own checks
     - 04:17
     - 22 min
   * - ``make signoff`` in all
     - 00:00
     - 4 h 38 min

A release run therefore takes about five hours on this machine (15 cores,
48 GiB). The top's DRC is most of its sign-off: one of the kit's extra
rule decks runs for close to two hours on one core. ``--release`` leaves
the kit's extra rules out for a design of this size, as its note says,
and took 13 min at the partition and 29 min at the top.

Hand-off
--------

``make views`` ran as part of ``make signoff``. Its manifest::

    Revati-TVR hand-off views
    Run: clean6, folder /var/cache/revati/clean6/flow
    Commit: b1736edabd4d9aaae60622c356ee327cf05fc479 (tree clean)
    Written: 2026-12-27T02:21:44Z

The views are GDS, LEF (the partition's with its pins' antenna areas),
Liberty and SPEF for the slow, typical and fast corners, the final netlist
and the constraints of both modes, for each level. The pin tables of the
integration notes were copied from this run's views. The integration notes
and the stop/restart record give this run's figures. The top's routed
picture in the README is this run's.

Not run or open
---------------

- The partition's timing views differ from flat timing by more than 20 ps
  at 721 pin checks at the slow corner and 113 at the fast one
  (``make liberty-check``, in ``runs/clean_6.rst``).
- Paths that the routed repair leaves alone move by up to 91.0 ps at the
  partition and 170.3 ps at the top (``make eco-drift``).
- The top's bus pins are not in bit order along the spine's edges, and
  their order can change from run to run (``pin_order`` in the pending
  list). A ``make signoff`` of this commit in another folder can give a
  different top from this run's.
- No gate-level run has both levels' netlists together, and none has cell
  or wire delays.
- ``make liberty-check`` and ``make eco-drift`` are the project's own
  measurements, outside ``make signoff`` and the command's verdicts.
