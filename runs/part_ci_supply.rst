Unconnected supplies after placement repair
===========================================

The first run of ``flow/ci_checks.tcl`` on the placed partition failed on
268 supply pins, all on buffers that placement repair had added::

    CI FAIL: supply pin fanout11269/VDD is not on a POWER net
    CI FAIL: supply pin fanout11269/VSS is not on a GROUND net

The flow applies the grid's global connections when it builds the grid, and
not to cells that are added later. ``flow/supply_connect.tcl`` now runs
``global_connect`` after detailed placement, and ``flow/post_cts.tcl`` does
the same after the tree's repair. The rerun passed every check::

    CI: 8 exceptions checked
    CI: 2 macros checked
    [INFO PSM-0040] All shapes on net VSS are connected.
    [INFO PSM-0040] All shapes on net VDD are connected.
    CI: 3_place passes

.. list-table::
   :header-rows: 1

   * - Database
     - Supply pins off their net
     - CI verdict
   * - placed, before the hook
     - 268
     - fail
   * - placed, after the hook
     - 0
     - pass
   * - placed, one buffer's supplies cut by hand
     - 2
     - fail

The last row was made to see the check fail once on purpose. There
``check_power_grid`` still reports both nets connected, because it follows
the grid's shapes and not the logical connection of each pin, so the CI
check tests every supply pin itself::

    CI FAIL: supply pin fanout10700/VDD is not on a POWER net
    CI FAIL: supply pin fanout10700/VSS is not on a GROUND net
    [INFO PSM-0040] All shapes on net VSS are connected.
    CI: 2 failures at bad_supply

The log of the first run ends after the supply pins, without the grid check
or the summary line, and the cause of that was not found.

The same first run had also stopped while reading the SDC, because the
check's own wrapper around the exceptions made OpenSTA's search for the SDC's
line fail. The wrapper now hands over by ``tailcall``.
