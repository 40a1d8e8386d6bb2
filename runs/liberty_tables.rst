Partition views with input-slew tables
======================================

The top is built and signed off on the partition's timing views. Each
setup and hold constraint of an input pin in those views was one value,
taken with the ``sg13g2_buf_2`` driving cell of the partition's
constraints. Several of the top's nets reach the partition much slower.
On clean_1's top the slew at ``u_part3/cfg_nom_period[14]`` was 1.87 ns
(see Partition timing views against flat timing). On clean_3's it is
0.87 ns, and the hold buffer behind that pin takes 0.98 ns in flat timing
against 0.63 ns in the partition's own timing with its driving cell. The
liberty check on clean_3 found the view up to 0.54 ns optimistic for setup
on the clk_core inputs, with hold between -0.27 and +0.33 ns.

Change
------

``flow/abstract.tcl`` now writes the timing model seven times per corner,
with ``set_input_transition`` at 0.02, 0.10, 0.25, 0.50, 0.90, 1.50 and
2.50 ns on every input except the clocks, which stay ideal. The shared
constraints' driving cell is skipped while they are read, because OpenSTA
keeps a driving cell over a later ``set_input_transition``. With both set,
the slew at ``cfg_nom_period[14]`` stayed at 0.065 ns.

``flow/liberty_tables.py`` merges the seven models into
``tvr_part_CORNER.lib``. Every ``rise_constraint`` and ``fall_constraint``
becomes a table over ``constrained_pin_transition`` (template
``constraint_by_slew``), and every other line is taken from the 0.02 ns
model. The merge fails when the models differ anywhere but in constraint
values, when a line or value can't be parsed, or when OpenROAD's
``read_liberty`` of the result gives a warning or an error. A failed merge
leaves no view behind. Apart from the template and the 1,096 constraint
tables, the new views are identical to clean_3's, and so is the LEF. The
constraints no longer include the delay of ``sg13g2_buf_2`` itself (about
40 ps at the slow corner), since the top times its own driver.

Each corner takes about 55 s, extraction included::

    liberty_tables: 1096 constraints made tables over 7 input slews
    liberty_tables: read back tvr_part_slow/tvr_part with 386 pins
    liberty_tables: wrote .../results/ihp-sg13g2/tvr_part/base/tvr_part_slow.lib

Checks of the views
-------------------

``tests/liberty_tables/interpolation.sh`` links one partition to a top
port and reads the timer's setup time at ``cfg_enable`` at two slews. It
passes on the new slow view and fails on clean_3's scalar one::

    slew 0.30 ns: timer -0.37432 ns, table -0.37432 ns, PASS
    slew 1.20 ns: timer -0.15030 ns, table -0.15030 ns, PASS

Models written directly at 0.065, 0.35, 0.873, 1.2 and 1.87 ns differ
from the tables' linear interpolation by at most 10 ps (at 1.2 ns, between
the 0.90 and 1.50 ns points) over 1,051 constraints. The comparison left
out 39 constraints that differ at a table point too, because the
stand-alone ``sta`` session used for it constrains the test ports
differently from the flow.

``tests/liberty_tables/bad_input.sh`` runs 14 cases (a missing pin, arc or
table, an extra pin, a bad value, a changed delay table, an unparsed line,
an unclosed group, a missing file, out-of-order slews, a single run, a
failed read-back and leftovers) and passes all of them. On the real slow
models, with ``cfg_enable`` removed from the 0.50 ns model, the merge
fails::

    liberty_tables: FAIL, slew_0.50_no_cfg_enable.lib:134: pin("clk_adc") stands where the base view has library(tvr_part_slow)/cell("tvr_part")/pin("cfg_enable")

clean_3's routed top was read in OpenROAD with the new slow and fast
views, one ``read_liberty -corner`` each as the top's flow reads them, and
timed through ``u_part3/cfg_nom_period[14]`` at both corners.

Results
-------

Run liberty_tables_1 is the liberty check on clean_3's results with the
hand-off constraints (``FLAT_SDC_DIR``) and the new views. The difference
is the view's slack less the flat slack, and "before" is the same check
with clean_3's own views.

.. list-table:: Slow corner (ns)
   :header-rows: 1

   * - Pins
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``tbase_gray``, ``fit_*``, ``cfg_*``
     - -0.075 to +0.543
     - +0.049 to +0.140
     - -0.273 to +0.334
     - +0.182 to +0.266
   * - ``scan_in``
     - +0.080 to +0.342
     - +0.057 to +0.092
     - -0.038 to +0.302
     - +0.187 to +0.335
   * - ``adc_data``
     - +0.049 to +0.132
     - +0.042 to +0.086
     - +0.261 to +0.338
     - +0.310 to +0.350
   * - ``rst_core_n``
     - -1.259 to -1.212
     - -1.471 to -1.449
     - -0.046 to -0.001
     - +0.191 to +0.215
   * - ``rst_adc_n``
     - +1.189 to +1.194
     - +1.254 to +1.256
     - none
     - none
   * - ``det_*``, ``sts_*``
     - -0.194 to +0.084
     - -0.194 to +0.084
     - -0.270 to +0.053
     - -0.270 to +0.053
   * - ``scan_out``
     - +0.018 to +0.104
     - +0.018 to +0.104
     - -0.102 to -0.019
     - -0.102 to -0.019

.. list-table:: Fast corner (ns)
   :header-rows: 1

   * - Pins
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``tbase_gray``, ``fit_*``, ``cfg_*``
     - -0.020 to +0.229
     - +0.022 to +0.060
     - -0.119 to +0.129
     - +0.078 to +0.113
   * - ``scan_in``
     - +0.031 to +0.125
     - +0.025 to +0.054
     - +0.013 to +0.111
     - +0.082 to +0.119
   * - ``adc_data``
     - +0.042 to +0.071
     - +0.040 to +0.059
     - +0.097 to +0.124
     - +0.107 to +0.125
   * - ``rst_core_n``
     - -0.515 to -0.475
     - -0.576 to -0.564
     - -0.006 to +0.031
     - +0.081 to +0.095
   * - ``rst_adc_n``
     - +0.584 to +0.586
     - +0.607 to +0.609
     - none
     - none
   * - ``det_*``, ``sts_*``
     - -0.082 to +0.054
     - -0.082 to +0.054
     - -0.011 to +0.019
     - -0.011 to +0.019
   * - ``scan_out``
     - +0.006 to +0.022
     - +0.006 to +0.022
     - -0.027 to -0.009
     - -0.027 to -0.009

The check still fails at both corners::

    liberty_check slow: setup worst 0.268 flat, 0.368 abstract, largest difference -1.471, hold worst 0.312 flat, 0.334 abstract, largest difference +0.350 ns, 2612 pin checks over 0.020 ns, FAIL
    liberty_check fast: setup worst 2.686 flat, 2.711 abstract, largest difference +0.609, hold worst 0.140 flat, 0.145 abstract, largest difference +0.125 ns, 2222 pin checks over 0.020 ns, FAIL

The spread of each input group has narrowed from about 0.6 ns to under
0.1 ns, but every clk_core input is now optimistic by a common offset, for
hold by up to 0.27 ns at the slow corner. Flat timing of clean_3 still
meets hold at every partition pin (worst 0.312 ns slow, 0.140 ns fast),
but the top's sign-off on the views overstates those margins. A
copy of the check with ``unset_timing_derate`` in both models (not
committed) separates the two causes. In it, each partition's 205 clk_core
inputs lie within 20 ps of one another at the slow corner and 10 ps at the
fast one, against 0.54 to 0.60 ns with clean_3's views.

.. list-table:: Derate removed in both models, clk_core inputs (ns)
   :header-rows: 1

   * - Instance
     - Setup, slow, clean_3's view
     - Setup, slow, new view
     - Hold, slow, clean_3's view
     - Hold, slow, new view
   * - ``u_part0``
     - -0.178 to +0.357
     - -0.080 to -0.061
     - -0.413 to +0.162
     - +0.061 to +0.081
   * - ``u_part1``
     - -0.219 to +0.367
     - -0.070 to -0.047
     - -0.422 to +0.191
     - +0.048 to +0.068
   * - ``u_part2``
     - -0.193 to +0.361
     - -0.085 to -0.067
     - -0.454 to +0.167
     - +0.066 to +0.085
   * - ``u_part3``
     - -0.180 to +0.369
     - -0.063 to -0.045
     - -0.455 to +0.140
     - +0.043 to +0.062

Remaining differences
---------------------

These were found, not fixed.

**On-chip variation.** ``write_timing_model`` leaves the 5% derate out of
every constraint. Its model is the same byte for byte with the
constraints' derate, after ``unset_timing_derate``, and with the derate set
on every cell or library cell instead. Flat timing derates the partition's
clock tree (about 1.8 ns to a port register) and its first cells (0.6 to
1.3 ns), so the views are optimistic for setup and hold alike. At
``u_part3/cfg_nom_period[14]``, for a rising input at 0.873 ns of slew,
the model's hold constraint is 0.153 ns. A path report on the same
parasitics, with the derate, gives 0.302 ns (clock 1.767 ns, data 1.228 ns,
library hold time -0.237 ns, without the uncertainty that the top adds
itself). Together with the clock pin slew below, this leaves the offsets in
the tables above. On its own (the check's difference less that of the copy
without the derate, pin by pin) it is worth +0.13 to +0.21 ns of setup and
of hold on the clk_core inputs at the slow corner and +0.18 to +0.22 ns on
``adc_data`` (+0.06 to +0.09 ns at the fast corner).

**Clock pin slew.** The views are written with ideal clock ports (no
slew). At the top, ``u_part3/clk_core`` sees 0.111 ns, and the first clock
buffer behind it takes 0.154 ns flat against 0.103 ns in the partition's
own timing. This moves setup and hold in opposite directions by
a fixed amount for each instance: 45 to 85 ps on the clk_core inputs and
135 ps on ``adc_data`` at the slow corner (18 to 37 ps and 34 ps at the
fast one). A table over ``related_pin_transition`` would need the models
written at several clock slews, and their clock-to-output tables would then
differ as well.

**Free test ports.** The abstract's session inherits
``TVR_FREE_TEST_PORTS`` from the flow's settings, so ``scan_en`` and
``test_mode`` are not held at 0 while the views are written. This, and not
the reset's max-delay exception, gives the setup difference of
``rst_core_n``. A slow view written with that variable unset (a copy of
``flow/abstract.tcl``, not committed) has a setup constraint of
``rst_core_n`` to clk_core 1.54 ns smaller, and the check's setup
difference at ``rst_core_n`` moves from -1.471 to -1.449 ns to +0.066 to
+0.088 ns, the same as the other clk_core inputs. Nothing else in the
slow comparison changed. That view has no arcs at ``scan_en`` and
``test_mode``, though, which the top's timing in shift mode may rely on, so
the change was left out.

**rst_adc_n.** Its difference of +1.25 ns at the slow corner (+0.61 ns
fast) is the known one, from the ``-ignore_clock_latency`` max-delay
exceptions, which a Liberty arc can't express.

**Outputs.** ``det_*``, ``sts_*`` and ``scan_out`` did not change. Each
output keeps one clock-to-output table per corner for both its early and
its late path.

Not checked
-----------

The typical corner and shift mode were not compared, and the branch of
``flow/abstract.tcl`` for a placed database without routing was not run.
The top was not rebuilt or signed off on the new views. The views' stamp in
the flow lists ``flow/abstract.tcl`` and ``flow/antenna_lef.py`` but not
``flow/liberty_tables.py``, so a change to the merge alone does not remake
the views, and the Makefile's test target does not run the two new tests.

On-chip variation and clock slew in the input constraints
=========================================================

Cause
-----

The liberty check on clean_4's routed results, with views written by the
flow above from clean_4's partition, still found every clk_core input and
``adc_data`` optimistic by a common offset. At the slow corner setup was
+0.04 to +0.14 ns and hold +0.18 to +0.35 ns. Two causes add up to it, as
the section above describes. ``write_timing_model`` leaves out the 5%
derate on the data path behind the pin and on the capture clock, and it
times the partition with ideal clock ports. At the top the clock pins see
0.10 to 0.16 ns of slew on ``clk_core`` and 0.38 ns on ``clk_adc`` at the
slow corner, which delays the first clock buffers. That moves setup one way
and hold the other.

Change
------

``flow/abstract.tcl`` still writes the seven models with ideal clock ports.
It then times the worst setup and hold path of every input, for each edge,
capture clock and input slew, twice in the same session. The first time
has the derate and the top's clock slew on the clock ports, and the second
has neither. The difference is written to ``tvr_part_CORNER_adjust.txt`` in
the objects folder, and ``flow/liberty_tables.py --adjust`` adds it to the
matching constraint at that slew.

Only the part of each path inside the partition counts. The input delays
count from a reference register's clock, whose derated latency the top
replaces with its own launch, so each slack is taken less the path's
arrival at the port. Clock reconvergence pessimism removal is off while the
paths are timed. In the partition the reference register and the capture
register share the partition's clock tree, but at the top the launch
register is the top's. An exact slack difference, the first approach
tried, counted both of these and gave adjusts of 0.20 to 0.28 ns on the
clk_core inputs instead of 0.12 to 0.20 ns.

The clock slews are the lowest of the four instances on clean_4's top timed
with the views, at the rising edge.

.. list-table:: Clock slew at the partitions' pins, clean_4 top (ns)
   :header-rows: 1

   * - Pin
     - Slow corner
     - Fast corner
   * - ``clk_core``
     - 0.101 to 0.156
     - 0.055 to 0.098
   * - ``clk_adc``
     - 0.381 to 0.390
     - 0.142 to 0.144

The views keep 0.100 and 0.380 ns at the slow corner and 0.055 and 0.140 ns
at the fast one. A lower slew keeps setup on the safe side. The
clock-to-output arcs keep the ideal clock ports. Run liberty_derate_clock
wrote the models with the clock slew itself (not kept). It brought the
inputs as close to flat timing, but it lengthened every clock-to-output arc
by 56 ps at the slow corner, and the outputs' hold difference moved from -0.011 to +0.061 ns to +0.042 to
+0.115 ns. One arc serves early and late paths alike, so it can't carry the
derate that would have offset this.

``write_timing_model`` also writes a hold constraint from ``rst_core_n`` to
``clk_adc``, where the constraints set a false path. No path is checked
there, so the adjust file marks it untimed and the merge keeps its value::

    Abstract: adjusts of 1095 timed input checks at 7 slews in .../tvr_part_slow_adjust.txt, clock port slews clk_core 0.100 clk_adc 0.380
    liberty_tables: adjusts of 0.007 to 0.402 ns from .../tvr_part_slow_adjust.txt
    liberty_tables: rst_core_n clk_adc hold rise has no checked path, kept as written

Every adjust is at least zero, and the merge refuses a negative one, so no
constraint is more optimistic than the model's. Apart from the input
constraints, the new views are the same as those that the previous script
writes from the same partition, line for line, and each constraint differs
from them by its adjust alone. The three corners now take about 12 minutes
instead of about 3, most of it in the more than 15,000 path searches per
corner.

``tests/liberty_tables/bad_input.sh`` has 12 new cases. A good adjust file
and one with an extra untimed pin pass, and the adjusted tables hold the
expected values. A missing pin, an unknown pin, an unparsed line, a braced
Tcl name, a negative adjust, a repeated entry, a slew that is not a run's,
a missing file and a missing argument each fail. All 26 cases pass::

    liberty_tables: FAIL, .../adjust_missing_pin.txt: no adjust for b clk hold rise at 0.1 ns
    liberty_tables: FAIL, .../adjust_unknown_pin.txt: c clk setup rise at 0.5 ns is not a constraint of the view (1 such adjusts)
    liberty_tables: FAIL, .../adjust_unparsed.txt:5: unparsed line: 0.5 a clk setup 0.01000

Results
-------

Run liberty_derate_1 is the liberty check on clean_4's results with the
hand-off constraints and the new views. "Before" is the same check with the
views of the section above, written from the same partition.

.. list-table:: Slow corner, liberty_derate_1 (ns)
   :header-rows: 1

   * - Pins
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``tbase_gray``, ``fit_*``, ``cfg_*``
     - +0.042 to +0.138
     - -0.031 to +0.018
     - +0.177 to +0.267
     - -0.018 to +0.031
   * - ``scan_in``
     - +0.045 to +0.086
     - -0.030 to +0.018
     - +0.196 to +0.331
     - -0.020 to +0.031
   * - ``adc_data``
     - +0.042 to +0.087
     - +0.009 to +0.015
     - +0.311 to +0.354
     - -0.016 to -0.010
   * - ``rst_core_n``
     - -1.464 to -1.441
     - -1.621 to -1.594
     - +0.182 to +0.217
     - -0.011 to +0.019
   * - ``rst_adc_n``
     - +1.256 to +1.258
     - +1.225 to +1.227
     - none
     - none
   * - ``det_*``, ``sts_*``
     - -0.171 to +0.109
     - -0.171 to +0.109
     - -0.011 to +0.061
     - -0.011 to +0.061
   * - ``scan_out``
     - +0.020 to +0.103
     - +0.020 to +0.103
     - -0.100 to -0.021
     - -0.100 to -0.021

.. list-table:: Fast corner, liberty_derate_1 (ns)
   :header-rows: 1

   * - Pins
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``tbase_gray``, ``fit_*``, ``cfg_*``
     - +0.018 to +0.061
     - -0.016 to +0.007
     - +0.075 to +0.115
     - -0.007 to +0.017
   * - ``scan_in``
     - +0.020 to +0.056
     - -0.017 to +0.013
     - +0.080 to +0.119
     - -0.014 to +0.017
   * - ``adc_data``
     - +0.040 to +0.059
     - +0.009 to +0.011
     - +0.107 to +0.127
     - -0.012 to -0.010
   * - ``rst_core_n``
     - -0.582 to -0.566
     - -0.650 to -0.632
     - +0.077 to +0.097
     - -0.005 to +0.014
   * - ``rst_adc_n``
     - +0.607 to +0.609
     - +0.596 to +0.598
     - none
     - none
   * - ``det_*``, ``sts_*``
     - -0.074 to +0.007
     - -0.074 to +0.007
     - -0.059 to +0.024
     - -0.059 to +0.024
   * - ``scan_out``
     - +0.006 to +0.025
     - +0.006 to +0.025
     - -0.025 to -0.010
     - -0.025 to -0.010

The 2,168 setup and hold checks at the clk_core and ``adc_data`` inputs lay
within 31 ps of flat timing at the slow corner and 17 ps at the fast one,
against 0.35 and 0.13 ns before. At the fast corner none is over the check's
20 ps tolerance. At the slow corner 204 are, all on ``cfg_*``, ``fit_*``,
``tbase_gray`` and ``scan_in``, and 203 of them at ``u_part2``, whose
``clk_core`` pin sees 0.156 ns against the 0.100 ns in the view. There
setup is up to 31 ps pessimistic and hold up to 31 ps optimistic. The other
three instances stay within 20 ps but for one check at ``u_part1``. The
outputs did not change. The check still fails at both corners on
``rst_core_n``, ``rst_adc_n`` and the outputs::

    liberty_check slow: setup worst 0.589 flat, 0.689 abstract, largest difference -1.621, hold worst 0.629 flat, 0.660 abstract, largest difference -0.100 ns, 659 pin checks over 0.020 ns, FAIL
    liberty_check fast: setup worst 2.930 flat, 2.916 abstract, largest difference -0.650, hold worst 0.276 flat, 0.286 abstract, largest difference -0.059 ns, 56 pin checks over 0.020 ns, FAIL

Before, the same check counted 2,627 and 2,226 pin checks over 20 ps.
``rst_core_n`` setup moved 0.16 ns further to the pessimistic side (the
free test ports of the section above), and ``rst_adc_n`` 0.03 ns less
optimistic.

In run liberty_derate_0, with the derate adjusts alone (clock ports ideal
in both timings, not kept), the clk_core inputs' setup difference at the slow corner was -0.084 to
-0.035 ns and hold +0.041 to +0.091 ns, and ``adc_data``'s -0.132 to -0.126
and +0.140 to +0.145 ns. That remainder is the clock slew, as expected.

Not checked
-----------

The typical corner's clock ports stay ideal, since the liberty check does
not time that corner and its slew was not measured. The clock slews are
fixed values from clean_4's top and are not measured again when the top
changes. The adjusts apply to the partition alone. The top's own views are
merged without them, and the top's abstract was not run with this script.
The branch for a placed database, which CI runs, ran once on clean_4's
placed partition: all three corners in 10 min 49 s at three threads,
against about 4 min before. Shift mode was not compared. The top was not
rebuilt or signed off on the new views.
The outputs, ``rst_core_n`` setup and ``rst_adc_n`` keep the differences
described in the section above.
