RC correlation with sign-off
============================

The routed top of run top_route_6 (``6_final.odb``) was extracted in
OpenROAD as the flow's routed repair did before ``flow/parasitics.tcl``
existed (*before*) and as it does now (*after*), and both were compared
with the parasitics and slow-corner slacks of sign-off run top_full6.
``scripts/rc_correlation.tcl`` runs each method in its own session, set up
as ``flow/eco_hold.tcl`` sets up its own: Liberty of the slow and fast
corners, ``::clock_tree_built`` set, the committed functional SDC read from
the project's root, the platform's RC settings, then the extraction. The
flow's test-clock and free-test-port switches were cleared, so that both
sides time the same functional constraints. ``scripts/rc_correlation.py``
matches the nets and endpoints and bins them. You run it from the project's
root through the flow's ORFS run target::

    RC_DATABASE=build/flow/results/ihp-sg13g2/tvr_top/base/6_final.odb \
    RC_SIGNOFF=build/so/top_full6 RC_OUT=OUT \
    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/tvr_top/config.mk \
      WORK_HOME=build/flow NUM_CORES=2 run RUN_SCRIPT=scripts/rc_correlation.tcl

The three sessions and the comparison took 5 minutes at two threads, with
1.3 GB of memory at most.

Cause
-----

The flow's extraction was already sign-off's. The before and after SPEF
files are identical apart from their date, and both match sign-off's slow
SPEF net by net in resistance and, apart from the scale, in capacitance. Setting
the cut layers' resistance changes nothing in OpenRCX, because every signal
via is one of the technology LEF's vias, each of which carries its own
resistance (20 ohm on Via1 to Via4), and OpenRCX takes that value. The
platform's 2 ohm on the cut layers never reached the SPEF.

The whole difference was the capacitance scale. Sign-off reads the one
extraction with ``*C_UNIT 1.12 PF`` at the slow corner and 0.88 at the
fast one, and the flow read it unscaled at both. At the slow corner every
net's capacitance was 0.893 of sign-off's, and setup read up to 0.50 ns
better than sign-off's, hold up to 0.23 ns worse. The enable of the clock
gate ``u_fit_solver/u_lane1/u_window/g_epoch[1].u_gate``, which read 0.36 ns
apart in the first routed-database round of top_route_6, reads +0.887 ns
before and +0.544 ns at sign-off on the final database.

With each corner's scale (after), every endpoint agrees with sign-off's
within 38 ps, and all but the port paths agree exactly. The port delays
count from the register nearest the mean clock arrival when the SDC is read
(``at_mean_arrival``). The routed repair reads the SDC before any
parasitics, so it picks other registers than sign-off, which reads its SPEF
first, and every port path of clk_core moves by 28.2 ps (setup) or 25.5 ps
(hold) and every one of clk_svo by 38.0 or 34.3 ps. Read ahead of the
constraints (reordered), the same extraction picks registers whose arrival
lies within 0.9 ps of sign-off's, and no endpoint differs by more. The functional
top has no generated clock, so no latency mixes the two corners.

Fix
---

``flow/parasitics.tcl`` already gives each corner its scale. Reading the
routed parasitics ahead of ``read_sdc`` in ``flow/eco_hold.tcl`` would
remove the last port-path offset.

Lines from the runs
-------------------

::

    rc_correlation: before: extracting with the platform's via resistance
    rc_correlation: before: 17729 max endpoints, worst slack 0.4161 ns
    rc_correlation: before: 17125 min endpoints, worst slack 0.1815 ns
    parasitics: Via1 20 ohm a cut
    parasitics: slow corner read with capacitance times 1.12
    rc_correlation: after: 17729 max endpoints, worst slack 0.2426 ns
    rc_correlation: after: 17125 min endpoints, worst slack 0.1895 ns
    rc_correlation: all 59743 extracted nets matched

Sign-off's own figures in ``timing/func/slow_1p08V_125C/sta.tsv``::

    worst   max     0.242593
    worst   min     0.189544

Nets
----

All 59,743 extracted nets were compared, binned by routed length and by the
layer that carries most of it. The cells give the ratio flow over sign-off
at the slow corner as median, 5th and 95th percentile. Capacitance is ground
plus coupling, and resistance runs from the driver to the farthest load. The top
routes signals on Metal2 to Metal5 only, so no net lies on TopMetal1.

.. list-table::
   :header-rows: 1

   * - Bin
     - Nets
     - Capacitance before
     - Capacitance after
     - Resistance before
     - Resistance after
   * - under 20 um
     - 34,194
     - 0.893, 0.893, 0.893
     - 1.000, 1.000, 1.000
     - 1.000, 1.000, 1.000
     - 1.000, 1.000, 1.000
   * - 20 to 100 um
     - 16,454
     - 0.893, 0.893, 0.893
     - 1.000, 1.000, 1.000
     - 1.000, 1.000, 1.000
     - 1.000, 1.000, 1.000
   * - 100 to 500 um
     - 7,208
     - 0.893, 0.893, 0.893
     - 1.000, 1.000, 1.000
     - 1.000, 1.000, 1.000
     - 1.000, 1.000, 1.000
   * - over 500 um
     - 1,887
     - 0.893, 0.893, 0.893
     - 1.000, 1.000, 1.000
     - 1.000, 1.000, 1.000
     - 1.000, 1.000, 1.000
   * - mostly Metal2
     - 26,708
     - 0.893, 0.893, 0.893
     - 1.000, 1.000, 1.000
     - 1.000, 1.000, 1.000
     - 1.000, 1.000, 1.000
   * - mostly Metal3
     - 27,573
     - 0.893, 0.893, 0.893
     - 1.000, 1.000, 1.000
     - 1.000, 1.000, 1.000
     - 1.000, 1.000, 1.000
   * - mostly Metal4
     - 4,082
     - 0.893, 0.893, 0.893
     - 1.000, 1.000, 1.000
     - 1.000, 1.000, 1.000
     - 1.000, 1.000, 1.000
   * - mostly Metal5
     - 1,380
     - 0.893, 0.893, 0.893
     - 1.000, 1.000, 1.000
     - 1.000, 1.000, 1.000
     - 1.000, 1.000, 1.000
   * - mostly TopMetal1
     - 0
     -
     -
     -
     -

Per micron, sign-off's extraction gives each layer the values below at the
slow corner. The median is taken over nets of 100 um or more with 95% of
their length on one layer, each via taken out at 20 ohm. The fit takes every
net of 20 um or more, with a term for its via count. The platform's values
are those of its RC settings, which the placement and global-route
estimates use.

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets
     - ohm/um, median
     - ohm/um, fit
     - ohm/um, platform
     - fF/um, median
     - fF/um, fit
     - fF/um, platform
   * - Metal2
     - 191
     - 0.445
     - 0.433
     - 2.535
     - 0.113
     - 0.131
     - 0.169
   * - Metal3
     - 110
     - 0.458
     - 0.442
     - 1.543
     - 0.179
     - 0.171
     - 0.183
   * - Metal4
     - 534
     - 0.447
     - 0.436
     - 0.631
     - 0.172
     - 0.179
     - 0.166
   * - Metal5
     - 209
     - 0.454
     - 0.441
     - 0.684
     - 0.196
     - 0.197
     - 0.086
   * - by routed length
     -
     -
     - 0.438
     - 2.073 (signal wire)
     -
     - 0.169
     - 0.173 (signal wire)
   * - each via
     -
     -
     - 20.1 ohm
     - 2.0 ohm
     -
     - 0.24 fF
     -

The extraction rules give 0.44 ohm/um on Metal2 to Metal5. The capacitance
includes sign-off's slow-corner scale of 1.12.

Endpoints
---------

Slack of the flow's session minus sign-off's, at the slow corner, in ps.
The worst 100 are the flow's worst setup (with recovery and output setup)
and hold (with removal and output hold) endpoints.

.. list-table::
   :header-rows: 1

   * - Method
     - Endpoints
     - Largest
     - Median of size
     - 95% of size
     - Mean
     - Over 50 ps
   * - before, setup, worst 100
     - 100
     - +490.6
     - 318.8
     - 478.5
     - +241.8
     - 69
   * - before, setup, all
     - 17,580
     - +502.1
     - 60.6
     - 215.0
     - +81.7
     - 9,238
   * - before, hold, worst 100
     - 100
     - -102.5
     - 26.5
     - 83.7
     - -33.6
     - 20
   * - before, hold, all
     - 17,125
     - -234.4
     - 20.9
     - 121.4
     - -38.8
     - 4,837
   * - after, setup, worst 100
     - 100
     - -28.2
     - 0.0
     - 0.0
     - -0.6
     - 0
   * - after, setup, all
     - 17,580
     - -38.0
     - 0.0
     - 0.0
     - -0.5
     - 0
   * - after, hold, worst 100
     - 100
     - +25.5
     - 0.0
     - 25.5
     - -0.3
     - 0
   * - after, hold, all
     - 17,125
     - +34.3
     - 0.0
     - 0.0
     - +0.5
     - 0
   * - reordered, setup, all
     - 17,580
     - -0.9
     - 0.0
     - 0.0
     - 0.0
     - 0
   * - reordered, hold, all
     - 17,125
     - -0.8
     - 0.0
     - 0.0
     - 0.0
     - 0

Every worst-100 endpoint over 50 ps is a *before* one. Setup there is
optimistic on heavily loaded paths in the fit solver (up to +490.6 ps at
``u_fit_solver/u_lane1/u_window/threshold[25]``) and on the scan outputs of
the partitions (+173.6 ps at ``scan_out[1]``). Hold is pessimistic at the
write-bus inputs (-74.6 to -84.8 ps at ``u_wbus_pipe/north[*]``, of which
25.5 ps is the port-path offset) and at the stamp SRAMs' data inputs (down
to -102.5 ps). Each of these is the capacitance scale, since before and
after differ in nothing else.

Checks of the script
--------------------

With no slow-corner SPEF in the sign-off folder the script stopped at once,
and with one net deleted from a copy of sign-off's SPEF it stopped after the
three sessions. Both exited with a nonzero status::

    rc_correlation: FAIL, expected one slow-corner SPEF in .../bad_nospef, found 0
    rc_correlation: FAIL, before: 0 sign-off nets unmatched (first []), 1 flow nets unmatched (first ['net2'])
    rc_correlation: FAIL, the comparison failed

Not checked
-----------

Only the slow corner's paths were compared. The after session's fast-corner
copy was read once against sign-off's fast SPEF with the same reader, and no
net differed, but no fast-corner slack was compared. Shift mode, the
partition, its timing views and the final report's extraction were not
compared. The flow's own repair session also times the tester's clock and
the free test ports, which add hold checks that sign-off's functional mode
does not have, and were left out here. The placement and global-route
estimates were not compared net by net with the extraction. The platform's
RC settings also write each routing layer's resistance per square into the
database (0.507 ohm on Metal2, against the technology LEF's 0.103), which
OpenRCX does not read. What else reads it was not examined.
