Floorplan and flow checks on bad input
======================================

``scripts/check_floorplan.tcl`` and ``flow/ci_checks.tcl`` were each run on
the placed partition with one fault put in by hand, to see them fail. Every
fault made the run exit with status 2, and the clean database passed both.

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Verdict
   * - no database at the stage given
     - check_floorplan
     - fail: the file is missing
   * - ``u_ram_hi`` turned from MX to R0 in a copy of the database
     - check_floorplan
     - fail: orientation
   * - ``MAX_ROUTING_LAYER=TopMetal1`` on the command line
     - check_floorplan
     - fail: routing layers
   * - ``fit_*`` misspelled as ``fitt_*`` in a copy of the SDC
     - ci_checks
     - fail: a name matches nothing, and 105 endpoints are unconstrained
   * - one buffer's supply pins disconnected in a copy of the database
     - ci_checks
     - fail: two supply pins off their nets

The lines the checks printed::

    CHECK FAIL: .../tvr_part/base/bad_orientation.odb is missing
    FAIL  u_ram_hi/u_macro is R0 (wanted MX) and flush with the core's west south edge
    FAIL  signals are routed on Metal2 to TopMetal1 (wanted Metal2 to Metal5)
    CI FAIL: the SDC names something that does not exist: [WARNING STA-0366] port 'fitt_*' not found.
    CI FAIL: Warning: There are 105 unconstrained endpoints.: u_in/fit_vel_q[9]$_DFF_PN0_/D
    CI FAIL: supply pin fanout10700/VDD is not on a POWER net

The faults were made in copies under ``build/flow`` and removed after the
runs. An illegal macro placement was not tried by itself.
