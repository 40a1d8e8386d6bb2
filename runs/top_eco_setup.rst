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

Not run
-------

These figures are the flow's own view with its own extraction, not
sign-off's. Neither database has been through the sign-off command, and
eco_cap_1's hold of +0.01 ns leaves little for sign-off's extraction. Both
runs read the partition's views of the committed flow before the views were
reworked (commit 1a9960b). The top on the new views is run val_2.
