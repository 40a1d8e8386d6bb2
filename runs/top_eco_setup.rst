Top: setup that holds through the routed repair's new routes
============================================================

The top's routed repair fixes setup, slew and load on the extracted wires,
repairs hold, and then routes every wire again. In run pins_1 the repair
reached +0.24 ns of setup, and the new routes took it to -0.35 ns. The
repair had not touched the failing paths.

Cause
-----

The slack of every endpoint within 1.5 ns of failing was compared before
the repair (``5_3_fillcell.odb`` with its extraction) and after it
(``6_final.odb`` with the new extraction), at the slow corner in the flow's
view. The median endpoint did not move. One group, all in the first lane of
the fit solver, lost 0.66 to 0.74 ns:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Before (ns)
     - After (ns)
   * - ``u_lane0/u_sums/select[0]`` to ``select[6]``
     - +0.29 to +0.38
     - -0.35 to -0.26
   * - ``u_lane0/u_window/threshold[*]``
     - +1.14 to +1.39
     - +0.41 to +0.70
   * - ``u_lane0/u_schedule/control[*]``
     - +1.23 to +1.48
     - +0.56 to +0.80

Each path runs through the lane's step decoder, where three single-strength
gates drive long nets. ``_3107_`` (``sg13g2_nor3_1``) sits 283 um from both
of its loads. Its net kept its global route, but the detailed router laid it
again beside the hold buffers' new wires::

    before: 0.058 pF  1.143 ns slew  0.944 ns  u_lane0/_3107_/Y (sg13g2_nor3_1)
            0.125 pF  0.837 ns slew  1.166 ns  u_lane0/_3108_/Y (sg13g2_inv_1)
            0.059 pF  0.856 ns slew  0.993 ns  u_lane0/_3119_/Y (sg13g2_nor2_1)
    after:  0.078 pF  1.532 ns slew  1.238 ns  u_lane0/_3107_/Y
            0.130 pF  0.961 ns slew  1.361 ns  u_lane0/_3108_/Y
            0.066 pF  0.948 ns slew  1.123 ns  u_lane0/_3119_/Y

The first net gained 35% of capacitance, and the steep delay of a weak gate
turned that into 0.62 ns along the path. The repair's setup margin of
0.1 ns cannot protect such a path. The ``scan_en`` miss of pins_1 has the
other cause named in ``runs/pins_1.rst`` (a fanout repair put one more
buffer in its tree) and is a flow-only bound.

Fix
---

The setup repair now reads the slow corner's extraction with 40% more
capacitance (``TVR_ECO_SETUP_CAP_MARGIN = 40`` in the top's configuration,
commit dbfe259), and then the unscaled extraction again for the hold repair.
Paths that a longer route would break show up as misses, and the repair sizes
up their drivers. The partition keeps its repair as it was.

Runs
----

**eco_cap_1** ran the new routed repair on pins_1's own routed database
(``5_3_fillcell.odb``), three threads, so that only the repair differs::

    ECO: setup repaired with the slow corner's capacitance times 1.568
    worst slack max -2.20
    [INFO RSZ-0094] Found 232 endpoints with setup violations.
    [INFO RSZ-0051] Resized 32 instances: 32 up, 0 up match, 0 down, 0 VT
    worst slack max 0.69
    [INFO RSZ-0032] Inserted 698 hold buffers.
    ECO: after the repair
    worst slack min 0.01
    worst slack max 0.52

**val_1** is the top of commit dbfe259 (the pins of cc64f27 with
``scan_en`` and ``test_mode`` beside the write bus, and the new repair),
made from synthesis at eight threads on pins_1's partition::

    ECO: before the repair
    worst slack min -0.02
    worst slack max -0.29
    [INFO RSZ-0051] Resized 24 instances: 24 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 517 hold buffers.
    ECO: after the repair
    worst slack min 0.08
    worst slack max 0.70

.. list-table:: The flow's view after the routed repair, slow and fast corners
   :header-rows: 1

   * - Run
     - Repair
     - Setup before the new routes (ns)
     - Setup after (ns)
     - Hold after (ns)
   * - pins_1
     - margin 0.1 ns
     - +0.24
     - -0.35
     - +0.02
   * - eco_cap_1 (pins_1's placement)
     - 40% capacitance
     - +0.69
     - +0.52
     - +0.01
   * - val_1 (new pins)
     - 40% capacitance
     - +0.53
     - +0.70
     - +0.08

Sign-off's timing checks on val_1
---------------------------------

``signoff run signoff/tvr_top.toml --only timing`` on val_1's finished top
passed slack at every mode and corner, and failed one slew limit::

    FAIL  electrical   17 of 19 items passed, 350 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_fit_solver/u_stamp_ram1/u_macro/A_ADDR[0] 0.6213 ns (at most 0.5952)
    PASS  slack        42 of 42 items passed, 353 s
    figures: period_ns=8.333 setup_slack_ns=0.69963 hold_slack_ns=0.075338 timed_endpoints=35105 exceptions=10 excepted_endpoints=1218 max_delays_ns=8.333

A ``sg13g2_buf_2`` (``u_fit_solver/place18709``) drives 131 fF of wire
from lane 1's window logic to the SRAM's address pin, 350 um away. The
routed repair had passed the net with its 20% slew margin before the new
routes. On the extraction with 40% more capacitance the repair now also
sizes up the driver of every pin over its slew limit. ``repair_design`` could
not serve here: it plans on estimated wires, which the routed database does
not have (EST-0027), and reported the 34 nets over their limits as repaired
without changing a cell.

The new step ran alone on val_1's routed database before the repair, with
the scaled extraction::

    ECO: u_fit_solver/u_stamp_ram1/u_macro/A_ADDR[0] slew 0.91 ns against 0.60 ns, u_fit_solver/place18709 sg13g2_buf_2 to sg13g2_buf_4
    ECO: u_stamp_cdc0/u_hold_gate/u_cell/GATE slew 4.40 ns against 2.51 ns, u_stamp_cdc0/_19_ sg13g2_nor3_1 to sg13g2_nor3_2
    ECO: 10 drivers sized up for slew, 7 pins left: {u_fit_solver/u_stamp_ram0/u_macro/A_DIN[22]} ...

The seven pins left are stamp SRAM data inputs whose drivers the step could
not size up (no larger cell of the family that the flow may use, or no
driver found); which of the two was not looked at. They break the limit only
on the extraction with the margin.

Not run
-------

The whole routed repair with the slew step (run eco_cap_2, on val_1's
routed database) sized 8 drivers for slew with no pin left, reached +0.53 ns
of setup before the new routes, and was stopped in its detailed routing when
the work was landed. Apart from val_1's timing checks above, these
figures are the flow's own view with its own extraction. The rest of sign-off did not run on val_1,
and eco_cap_1 did not go through sign-off at all. eco_cap_1's hold of
+0.01 ns leaves little for sign-off's extraction. Both
runs read the partition's views of the committed flow before the views were
reworked (commit 1a9960b). The top on the new views is run val_2.
