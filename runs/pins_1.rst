Run pins_1: the top with its buses in bit order
=================================================

Run pins_1 is ``make signoff`` of commit 3766d6e in a fresh clone, eight
flow threads, on a build folder that held the partition's stages of an
earlier start at fb5caaf. The clone's files were newer than those stages,
so the flow made every stage again. The run was stopped in the top's sign-off,
which had started at 18:16 UTC, when the work was landed.

Partition
---------

Every stage's database hash equals the first start's, and the figures equal
clean_6's::

    SIGNOFF PASS tvr_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    setup_slack_ns=0.62909 hold_slack_ns=0.043333 wire_length_um=1.1373e+06

Top
---

The new pins pass the floorplan check's pin and bus items on the floorplan
(the chain items wait for placement there), and a second build of the
floorplan and placement is identical (``runs/top_pins_repeat.rst``).
Global routing had no overflow (5.48 m, 26.2% of the resources used) and
read setup -0.15 ns and hold -0.08 ns. The tree's repair inserted 603 hold
buffers (clean_6 806).

The routed repair fixed setup on the extracted wires, then lost it when it
routed every wire again::

    ECO: before the repair
    worst slack min -0.08
    worst slack max -0.41
    worst slack max 0.24
    [INFO RSZ-0032] Inserted 696 hold buffers.
    ECO: after the repair
    worst slack min 0.02
    worst slack max -0.35

A timing session on the final database with the repair's extracted wires
gave two groups of misses at the slow corner in functional mode:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
     - Cause
   * - ``u_fit_solver/u_lane0/step[0]`` to ``u_sums/select[0]`` to
       ``select[6]``
     - -0.353 to -0.26
     - Three small cells drive long wires after the new routes
       (``sg13g2_nor3_1`` 78 fF at 1.53 ns slew, ``sg13g2_inv_1`` 130 fF,
       ``sg13g2_nor2_1`` 66 fF), 3.7 ns of the path's 8.0 ns.
   * - ``scan_en`` to seven scan-enable pins in ``u_fit_solver/u_lane1/u_window``
     - -0.275 to -0.12
     - ``scan_en`` now enters at the west end of the north edge's west
       group, and its buffer tree reaches the lane through 13 buffers
       (8.07 ns against the 8.333 ns maximum delay). In release 1.0 it sat
       in the middle of the north edge.

Sign-off had not judged this top when the run was stopped, so these are the flow's figures. The
route-again drift is the one that ``make eco-drift`` measures (pending
``eco_drift``), and here it moved the worst path by 0.59 ns. The next run
needs the scan-enable port nearer the spine's middle and a setup repair
that holds after the new routes.

Not finished: the top's sign-off. Not run: the own checks other than the
repeat check, the floorplan check on the floorplan and the bench on both
levels' final netlists (28 of 28 passed, ``runs/stop_restart.rst``).
