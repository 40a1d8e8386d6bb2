Driver sizing in the routed repair
==================================

The top's sign-off in clean_5 (commit b53ebc8) failed one item of its
electrical check, a buffer on the pitch bus that drives two partitions::

    FAIL  electrical   17 of 19 items passed, 304 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place17545/X 611.9 fF (at most 600)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst place17545/X 611.9 fF (at most 600)

``place17545`` is a ``sg13g2_buf_2`` from placement's repair. Its net,
``cfg_pitch[16]`` to ``u_part1`` and ``u_part3`` with their two edge
diodes and one inverter in the register file, runs about 1.9 mm. Before the
routed repair the flow's view, with sign-off's extraction and its slow
scale of 1.12, read 0.60 pF on it, which is at the limit and 25% over the
repair's margin of 20%. ``repair_design`` reported 16 load violations on
the extracted wires, but plans its buffers and sizes on estimated wires,
and left this net as it was. The new routes of the repair added 12 fF.

Cause and fix
-------------

The repair's load check and its repair read different wires. From commit
f9248d1 the routed repair (``flow/eco_hold.tcl``) first reads the slow
corner's parasitics once more with the capacitance raised by the margin,
and sizes every standard cell that then breaks its load limit up to the next
drive strength of its family that the flow may use. The parasitics are read
again as they are, and ``repair_design`` follows as before.

Result on a copy
----------------

The fixed stage ran on a copy of clean_5's routed top before its repair
(``5_3_fillcell.odb``, run capfix_1, six threads, hold margin 0.1 ns)::

    ECO: place17545/X loads 0.74 pF with the margin against 0.60 pF, sg13g2_buf_2 to sg13g2_buf_4
    ECO: place17532/X loads 0.65 pF with the margin against 0.60 pF, sg13g2_buf_2 to sg13g2_buf_4
    ...
    ECO: 10 drivers sized up for load, 3 left to the repair: {u_regfile/u_pitch/q[7]$_DFF_PN0_/Q} ...

.. list-table::
   :header-rows: 1

   * - Figure, flow's view after the repair
     - clean_5 (b53ebc8)
     - capfix_1 (f9248d1)
   * - ``place17545/X`` load, slow corner
     - 0.61 pF (sign-off 611.9 fF)
     - 0.49 pF
   * - Load and slew violations
     - 1 (the pin above)
     - none
   * - Worst setup, hold
     - +0.16 ns, +0.07 ns
     - +0.15 ns, +0.05 ns

The copy was then finished, and the sign-off command judged its load and
slack (``signoff run signoff/tvr_top.toml --only electrical,slack``)::

    PASS  electrical   19 of 19 items passed, 197 s
    PASS  slack        42 of 42 items passed, 197 s
    figures: period_ns=8.333 setup_slack_ns=0.14752 hold_slack_ns=0.050534

Not checked
-----------

Three register outputs over the margin were not found by name (their names
hold brackets) and were left to ``repair_design``, which repaired them in
clean_5 as well. The max-fanout violations that the flow's view still lists
are the seven nets that their antenna diodes alone put over the limit,
which sign-off counts as capacitance. The fix has not run in a clean
``make signoff``.
