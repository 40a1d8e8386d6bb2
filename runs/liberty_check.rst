Partition timing views against flat timing
==========================================

The top is built, repaired and signed off on the partition's timing views
(``tvr_part_slow.lib``, ``tvr_part_fast.lib``), so those views must time
the paths across the partition's pins as flat timing does.
``scripts/liberty_check.sh`` times the routed top in functional mode twice
at each corner: once with the four partitions as the view's cell, with the
top's netlist and SPEF, and once flat with both levels' netlists and SPEFs,
as ``scripts/flat_timing.sh`` loads them. Both read the SPEF with sign-off's
capacitance scale and the constraints with the clocks propagated. For every
pin of every partition, clocks aside, it takes the worst setup and hold
slack of the paths through that pin in each model and compares them. A pin
check passes when the two agree within 20 ps, and the check passes when
every pin check does.

Run liberty_check_1
-------------------

The check ran on the results of run clean_1 (commit 9525ecd), two ``sta``
sessions at a time, in 135 s at the slow corner and 196 s at the fast one.
Of 1,472 partition pins, 1,464 carry a setup path and 1,460 a hold path
(``scan_en`` and ``test_mode`` are held at 0, and ``rst_adc_n`` has no hold
check). It fails at both corners::

    liberty_check slow: setup worst 0.330 flat, 0.156 abstract, largest difference +1.666, hold worst 0.203 flat, 0.159 abstract, largest difference +1.043 ns, 2761 pin checks over 0.020 ns, FAIL
    liberty_check fast: setup worst 2.748 flat, 2.792 abstract, largest difference +0.761, hold worst 0.049 flat, 0.035 abstract, largest difference +0.483 ns, 2322 pin checks over 0.020 ns, FAIL

The difference is the view's slack less the flat slack, so a positive
difference means that the view is optimistic.

.. list-table::
   :header-rows: 1

   * - Pins
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Setup, fast (ns)
     - Hold, fast (ns)
   * - ``adc_data``
     - +1.395 to +1.479
     - -0.815 to -0.731
     - +0.648 to +0.679
     - -0.372 to -0.343
   * - ``fit_*``, ``cfg_*``, ``tbase_gray``
     - +0.056 to +0.528
     - -0.217 to +0.263
     - +0.033 to +0.181
     - -0.056 to +0.115
   * - ``det_*``, ``sts_*``
     - -0.021 to +0.406
     - -0.082 to +0.045
     - +0.002 to +0.152
     - -0.061 to +0.009
   * - ``rst_core_n``
     - -0.778 to -0.572
     - -0.018 to +0.178
     - -0.278 to -0.205
     - +0.034 to +0.104
   * - ``scan_in``, ``scan_out``
     - -1.146 to +1.666
     - -1.031 to +1.043
     - -0.534 to +0.761
     - -0.455 to +0.483

Causes
------

**Sample inputs.** The top counts the budget of ``adcN_data`` from the mean
arrival of ``clk_adcN`` at its registers. With the views, ``clk_adcN``
reaches no register at the top, so the budget names no reference register
(as in sign-off's own constraints of the top) and the timer starts it
0.28 ns after the edge. Flat, it counts from the partition's registers,
1.3 ns later at the slow corner (``u_part0/adc_data[5]``)::

    view:  0.282    0.282   clock network delay (propagated)
           5.000    5.282 v input external delay
    flat:  1.581    1.581   clock network delay (propagated)
           5.000    6.581 v input external delay

The same reference moves the odd scan chains' ports and ``rst_adc_n``. The
top's sign-off reads the views too, so it gives the sample inputs 1.3 ns
more than flat timing does. This is a question of the constraints, not of
the views, and the specification must say from which edge the 5.0 ns count.

**Inputs from the spine.** The views' setup and hold constraints are single
values, taken with the ``sg13g2_buf_2`` drive of the partition's
constraints. Several of the top's nets to the partitions arrive much slower.
At ``u_part3/cfg_nom_period[14]`` a ``sg13g2_buf_1`` drives 0.297 pF, the
slew at the pin is 1.87 ns, and the partition's first hold buffer takes
1.080 ns flat against 0.597 ns in the partition's own timing::

    flat:  0.297    1.873    1.529    6.425 ^ place17966/X (sg13g2_buf_1)
                    1.894    0.171    6.596 ^ u_part3/hold10770/A (sg13g2_dlygate4sd3_1)
           0.004    0.063    1.080    7.676 ^ u_part3/hold10770/X (sg13g2_dlygate4sd3_1)

The view then reads setup 0.53 ns better than flat timing.

**Outputs.** Each output has one clock-to-output table per corner, which
stands for both its early and its late path. The view reads setup up to
0.41 ns better (``sts_period``) and hold up to 0.08 ns worse.

**rst_core_n.** The view reads setup 0.57 to 0.78 ns worse. Its worst check
at the pin is a setup arc to ``clk_core`` of 0.347 ns, while the worst flat
path through the pin ends at the recovery check of
``u_core_reset/retimed_n`` with 4.379 ns of slack. The cause was not traced.

Bad input
---------

The comparison was seen to fail on a changed table. Compared with itself,
the flat table of the slow corner passes with every difference at 0.000 ns.
With the setup slack of ``u_part2/fit_vel[7]`` lowered by 25 ps in a copy,
the check fails on that pin alone::

    FAIL u_part2/fit_vel[7] setup: flat 4.196, abstract 4.171, difference -0.025 ns
    liberty_check slow: setup worst 0.330 flat, 0.330 abstract, largest difference -0.025, hold worst 0.203 flat, 0.203 abstract, largest difference +0.000 ns, 1 pin checks over 0.020 ns, FAIL

A missing table fails as well (``FAIL no slack table at ...``). With the
views of clean_1 changed so that the setup arc of ``fit_vel[3]`` is 0.5 ns
larger at both corners, the view's setup slack at the four instances of
that pin fell by exactly 0.5 ns at both corners, and nothing else moved. The
slow corner:

.. list-table::
   :header-rows: 1

   * - Pin
     - Flat setup, slow (ns)
     - View as written (ns)
     - View with the changed arc (ns)
   * - ``u_part0/fit_vel[3]``
     - 4.384
     - 4.513
     - 4.013
   * - ``u_part1/fit_vel[3]``
     - 4.495
     - 4.870
     - 4.370
   * - ``u_part2/fit_vel[3]``
     - 4.170
     - 4.613
     - 4.113
   * - ``u_part3/fit_vel[3]``
     - 4.108
     - 4.514
     - 4.014

Runs liberty_check_2 and liberty_check_3 (clean_4)
--------------------------------------------------

From commit db6f8cd both models read the hand-off constraints
(``FLAT_SDC_DIR``, which ``make liberty-check`` sets to the views folder).
Their budgets name the reference registers that the top's sign-off takes,
so the sample inputs no longer count from the partitions' registers.
liberty_check_2 ran on the results and views of clean_4 (commit 1a9cfd3).
liberty_check_3 ran on the same results with views written by commit
d6de2f4 from clean_4's partition, whose input constraints are tables over
the slew at the pin (see *Partition views with input-slew tables*)::

    liberty_check_2 slow: setup worst 0.589 flat, 0.689 abstract, largest difference -1.253, hold worst 0.629 flat, 0.660 abstract, largest difference +0.343 ns, 2527 pin checks over 0.020 ns, FAIL
    liberty_check_2 fast: setup worst 2.930 flat, 2.945 abstract, largest difference +0.583, hold worst 0.276 flat, 0.286 abstract, largest difference +0.126 ns, 1798 pin checks over 0.020 ns, FAIL
    liberty_check_3 slow: setup worst 0.589 flat, 0.689 abstract, largest difference -1.464, hold worst 0.629 flat, 0.660 abstract, largest difference +0.354 ns, 2627 pin checks over 0.020 ns, FAIL
    liberty_check_3 fast: setup worst 2.930 flat, 2.945 abstract, largest difference +0.609, hold worst 0.276 flat, 0.286 abstract, largest difference +0.127 ns, 2226 pin checks over 0.020 ns, FAIL

.. list-table::
   :header-rows: 1

   * - Pins (slow corner)
     - Setup, scalar views
     - Hold, scalar views
     - Setup, slew tables
     - Hold, slew tables
   * - ``adc_data``
     - +0.048 to +0.131
     - +0.264 to +0.343
     - +0.042 to +0.087
     - +0.311 to +0.354
   * - ``fit_*``, ``cfg_*``, ``tbase_gray``
     - -0.001 to +0.536
     - -0.234 to +0.255
     - +0.042 to +0.138
     - +0.177 to +0.267
   * - ``det_*``, ``sts_*``
     - -0.171 to +0.109
     - -0.011 to +0.061
     - -0.171 to +0.109
     - -0.011 to +0.061
   * - ``rst_core_n``
     - -1.253 to -1.183
     - -0.067 to -0.005
     - -1.464 to -1.441
     - +0.182 to +0.217
   * - ``rst_adc_n``
     - +1.184 to +1.188
     -
     - +1.256 to +1.258
     -
   * - ``scan_in``, ``scan_out``
     - -0.100 to +0.298
     - -0.100 to +0.309
     - -0.100 to +0.103
     - -0.100 to +0.331

The hand-off constraints took the sample inputs from +1.40 to +1.48 ns
(liberty_check_1) to about +0.1 ns. The slew tables take the spread of the
clk_core inputs from 0.6 ns to 0.1 ns, and what is left is an offset of
the same sign on every input. It has two causes, found on clean_3's
results with the derate removed in both models (an uncommitted copy of the
check): ``write_timing_model`` leaves out ``set_timing_derate``, which
alone makes the views optimistic by 0.13 to 0.21 ns at the slow corner,
and the abstract's clock ports are ideal, while at the top ``clk_core``
reaches the partition with 0.111 ns of slew (45 to 135 ps). The views are
now optimistic for hold at every clk_core input, by up to 0.27 ns at the
slow corner and 0.11 ns at the fast one. Flat timing, the own check that
times both levels together, met hold in clean_4 (+0.002 ns at the fast
corner). The reset pins differ because the abstract session leaves the
test ports free (``rst_core_n``) and because ``rst_adc_n``'s bound is a
max-delay exception that ignores clock latency, which a Liberty arc cannot
express.

Open
----

The check stays failed. The sample inputs and the spine's slow nets are
fixed by the hand-off constraints and the slew tables. The offset from the
missing derate and the ideal clock ports, and the two reset pins, are
open. Until they are fixed, flat timing is the authority for paths across
the partition's pins. The typical corner was not compared, and neither was
shift mode, for which no view is written. The top's own views
(``tvr_top_*.lib``) were not compared with flat timing.
