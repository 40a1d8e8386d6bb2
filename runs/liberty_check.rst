Timing views against flat timing
================================

The top is built and signed off on the partition's timing views
(``tvr_part_slow.lib``, ``tvr_part_typ.lib``, ``tvr_part_fast.lib``), and
the chip's integrator times the block with the top's own views
(``tvr_top_*.lib``). A view may read less slack than the layout has, never
more. ``scripts/liberty_check.sh LEVEL`` holds each level's views to that
rule against flat timing of both levels' routed netlists and SPEFs, in
functional mode at the slow and fast corners, and ``make signoff`` runs it
for both levels among its own checks (``make liberty-check`` runs it alone).

The check
---------

Every model reads the hand-off constraints, the kit's cell views that
sign-off reads, each SPEF with sign-off's capacitance scale for the corner,
and propagated clocks, as ``scripts/flat_timing.sh`` does. The SPEF is read
a second time after the constraints, because the timer keeps the loads of
the annotation that it last made: a ``set_load`` made after the SPEF moved
the arrival at the partition's ``det_valid`` from 2.183 to 3.461 ns for
0.3 pF instead of to 3.495 ns, and a second change back to 1 fF was not seen
at all until the SPEF was read again.

**Partition views.** The routed top is timed twice: with the four
partitions as the view's cell, and flat. Each partition pin gets a row with
the worst setup and hold slack of the paths through it. Flat timing keeps no
slack at a hierarchical pin, so there the worst is taken at the loads behind
an input or at the driver behind an output. Each partition's ``clk_core``
and ``clk_adc`` pin gets a row as well: the worst path through that
partition's data pins that the clock captures or launches there, which also
shows an arc to one clock that another clock's worse path hides in the pin's
own row.

**The top's views.** A wrapper holds the view's cell with one port for each
of its pins, under the hand-off constraints, as an integrator would time the
block. The hand-off constraints count most port budgets from a reference
register inside the block, which the view does not have. The context takes
each such budget as a number: the delay plus the reference pin's latest
clock arrival for a maximum and its earliest for a minimum, read at the same
corner in the flat run. That is exactly what the timer adds for a budget
with a reference pin, since it gives no pessimism removal between the
reference pin and the path's own clock (shown on a small netlist before the
check was written), so both models time the ports against the same budgets.
Each port of the top gets a row, and each clock port the worst path from an
input that it captures or to an output that it launches.

**The rule.** For every row, setup and hold, the view's slack may be at most
20 ps above the flat slack. A check that flat timing makes and the view
leaves out counts as optimistic. Pessimism over 20 ps is listed by port,
with the lowest figure, and the check passes with it. A model that does not
finish, a missing file, table or row, or an unreadable line fails the check.

**Rows timed as paths.** A data row's slack is the pin's own slack, which
the timer keeps without the clock reconvergence pessimism removal (CRPR)
that each path through the pin gets, and the removal left out is not the
same in the two models. Every row that reads more than 20 ps optimistic on
pin slack is therefore timed again in both models as the worst path
through the pin, with the same check, the same corner and the removal as
the timer applies it: ``find_timing_paths -through`` the partition pin in
the view (flat, the same loads or driver that give the row) and ``-from``
an input or ``-to`` an output of the top. The row is then judged on those
two path slacks by the same 20 ps rule, and a row without a path in either
model fails. Clock rows are path slacks already and keep their figures.
Both models stay loaded while their tables are compared, so the paths take
seconds, and the check prints each such row on a ``PATHS`` line with both
pin slacks and both path slacks.

Causes and fixes
----------------

Before the fixes, the partition views of the release run clean_6 were
optimistic at ``rst_adc_n`` by 1.206 ns for setup at the slow corner, at
the ``clk_core`` inputs by up to 29 ps, at ``scan_out`` by up to 0.105 ns,
and for hold at the outputs by up to 55 ps, and the top's views were not
compared at all (run record *Sixth clean make signoff*).
``flow/abstract.tcl`` and ``flow/liberty_tables.py`` now write the views as
follows.

**Constraints are timed, not taken from the model.** ``write_timing_model``
leaves ``set_timing_derate`` out and takes every constraint as if the level
above counted the capture clock's latency. ``rst_adc_n`` is bounded by a
maximum delay that ignores clock latency at both levels, so the model took
the partition's ``clk_adc`` latency off a bound that never adds it: 1.2 ns
at the slow corner. Each constraint is now worked out from the derated
paths behind the pin. A setup constraint is the data delay plus the
register's setup time less the capture clock's latency from the pin, and a
hold constraint the latency plus the hold time less the data delay. Under a
maximum delay the latency counts nothing. The model still gives the pins,
their capacitances and the arcs that exist.

**Clock slews are tables, not constants.** The old views took the clock
slew at the partition's pins as constants measured on clean_4's top
(0.100 ns on ``clk_core`` and 0.380 ns on ``clk_adc`` at the slow corner).
Every constraint is now a table over the slew at its clock pin and the slew
at the data pin, and the timer above reads each instance at its own slews.
The clock pin is driven by ``sg13g2_buf_16``, ``_8``, ``_4``, ``_2`` and
``_1`` in turn. A ramp at the port instead of a driver made the first clock
buffer 11 ps slower at 0.41 ns than the driven net in flat timing, because
the partition's ``clk_core`` wire carries 0.127 pF before its first buffer.

**Drivers are timed at the written pin.** The level above sees each pin of
a view as one capacitance, and its timer puts a driver's delay into that
capacitance between the edge at its port and the view's arcs. The abstract
therefore times each driver into the model's pin on its own
(``scripts/pin_drivers.tcl``, a wrapper with the written model as its one
cell, read with the constraints' derates and without), takes that delay
off every latency and arc, and indexes the tables by that driver's slew at
the pin (0.069 to 0.806 ns on the partition's ``clk_core`` and 0.112 to
1.509 ns on the top's at the slow corner). The level above then adds back
exactly the delay that it takes off, and the wire behind the pin stays in
the view. Earlier sets of views took the delay off as the figure that a
path report shows at the port. The timer puts a driving cell's delay on
each wire from the port together with that wire's own delay, so that
figure depends on the branch: at the top's ``clk_core`` it read 0.046 ns
towards the register tree and 0.151 ns towards the other tree, whose first
buffer is 0.1 ns of wire away. Taking off the wrong branch's figure put the
hold of ``wbus_in`` up to 84 ps and ``scan_in`` up to 122 ps high, and the
gap between the lumped pin and the wire put every output's hold 46 ps high
(``sg13g2_buf_2`` read 0.51 ns into the view's pin and 0.46 ns at the
nearest load flat). Every data input is timed once more with the driver
that the constraints give the inputs (``sg13g2_buf_2``), its delay into the
pin taken off in the same way, and each constraint table is raised by its
difference from the ramped table at that driver's slew where the driven
constraint is the larger. A ramp reaches the first load behind a long port
wire later than a driven edge does, which the raise covers, and the ramps
keep the table's slope over the rest of its range.

**Each output has an early and a late arc.** The late arc is the latest
path from the clock pin and the early arc the earliest, each over the clock
slew and the load, both without the derate, which the timer above applies to
the arcs as to any cell. The two arcs are two timing groups of one pin,
``mode(delay_path, "late")`` and ``mode(delay_path, "early")``, so every
corner stays one file, which is what the top's sign-off configuration takes
for a macro's Liberty view. A timer takes the later arc for setup and the
earlier for hold. The measured arcs already hold the partition's wire behind
the pin, which the model counts as the pin's capacitance (42 fF at
``det_data[63]``), so outputs are written with no capacitance. Counted
twice, that wire put ``det_data`` up to 0.209 ns later in the view.

**Boundary margin.** Every hold constraint and every late clock-to-output
arc is written 30 ps higher than measured. The margin covers what the
lumped pin still leaves at data pins and outputs: a data pin's table
follows a ramp wherever the driven constraint is not the larger, and an
output's arc is measured
with the load at the pin, behind the level's own wire, while the timer
above reduces its own wire to an effective capacitance once more. Without
the margin, liberty_check_5 read up to 24 ps more hold slack at
``cfg_nom_period`` and 45 ps more setup slack at ``sts_period[15]`` than
flat timing. Setup constraints and early arcs are written as measured.

**What stays pessimistic.** The views are written with ``scan_en`` and
``test_mode`` free, as the flow leaves them, because the top's sign-off
times shift mode with the same views. ``rst_core_n`` then keeps its
test-mode paths to every register's reset: its hold reads up to 0.27 ns
less than flat timing, and ``clk_core``'s row, which holds ``rst_core_n``'s
recovery, up to 0.57 ns less for setup.

Run liberty_self_1: the partition in its own context
----------------------------------------------------

Before the top was routed, the partition's views were held to the same rule
in a context of their own: a wrapper with the view's cell under the
partition's hand-off constraints (``tvr_part.func.sdc`` written by
``flow/views.tcl``), against the routed partition alone. Its clock ports are
driven by the constraints' ``sg13g2_buf_2``, which gives 0.41 ns at
``clk_core``, far from the 0.1 ns of the old constant. The partition was the
main checkout's (commit fb5caaf with these changes), routed to
``6_1_fill.odb`` by the main build and finished in a build folder of its
own. The old views are those that the flow at
commit 3766d6e wrote from the same database, bit for bit the same.

::

    before: liberty_check tvr_part slow: setup worst 0.697 flat, 0.746 view, hold worst 0.395 flat, 0.375 view ns, 302 checks optimistic and 303 pessimistic over 0.020 ns, FAIL
    before: liberty_check tvr_part fast: setup worst 2.220 flat, 2.179 view, hold worst 0.106 flat, 0.092 view ns, 2 checks optimistic and 4 pessimistic over 0.020 ns, FAIL
    after:  liberty_check tvr_part slow: setup worst 0.697 flat, 0.697 view, hold worst 0.395 flat, 0.410 view ns, 0 checks optimistic and 3 pessimistic over 0.020 ns, PASS
    after:  liberty_check tvr_part fast: setup worst 2.220 flat, 2.196 view, hold worst 0.106 flat, 0.119 view ns, 0 checks optimistic and 4 pessimistic over 0.020 ns, PASS

.. list-table:: View less flat slack in ns, partition in its own context
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Pins and check
     - Slow, before
     - Slow, after
     - Fast, before
     - Fast, after
   * - ``adc_data`` setup
     - +0.016 to +0.018
     - -0.016 to -0.014
     - +0.012 to +0.013
     - -0.013 to -0.012
   * - ``adc_data`` hold
     - -0.020 to -0.018
     - +0.015 to +0.017
     - -0.014 to -0.013
     - +0.013 to +0.014
   * - ``cfg_*``, ``fit_*``, ``tbase_gray`` setup
     - -0.091 to -0.087
     - +0.000 to +0.004
     - -0.016 to -0.014
     - +0.001 to +0.003
   * - ``cfg_*``, ``fit_*``, ``tbase_gray`` hold
     - +0.097 to +0.100
     - -0.004 to -0.001
     - +0.015 to +0.017
     - -0.004 to -0.002
   * - ``det_*``, ``sts_*`` setup
     - +0.054 to +0.064
     - -0.004
     - -0.003 to +0.001
     - -0.004
   * - ``det_*``, ``sts_*`` hold
     - -0.070 to -0.059
     - +0.004
     - -0.006 to -0.001
     - +0.003
   * - ``rst_adc_n`` setup
     - +1.203
     - -0.004
     - +0.580
     - -0.004
   * - ``rst_core_n`` setup
     - +0.049
     - -0.000
     - -0.041
     - -0.024
   * - ``rst_core_n`` hold
     - -0.162
     - -0.262
     - -0.114
     - -0.133
   * - ``scan_in`` setup
     - -0.088 to +0.018
     - -0.013 to +0.003
     - -0.014 to +0.013
     - -0.012 to +0.003
   * - ``scan_in`` hold
     - -0.020 to +0.097
     - -0.004 to +0.015
     - -0.014 to +0.015
     - -0.004 to +0.013
   * - ``scan_out`` setup
     - +0.097 to +0.107
     - -0.004 to +0.015
     - +0.015 to +0.017
     - -0.004 to +0.013
   * - ``scan_out`` hold
     - -0.102 to -0.081
     - -0.013 to +0.004
     - -0.017 to -0.013
     - -0.012 to +0.003
   * - ``clk_core`` row, setup
     - -0.065
     - -0.574
     - -0.255
     - -0.238
   * - ``clk_adc`` row, setup
     - +1.060
     - -0.000
     - +0.505
     - +0.000

The same context on the final views of this record gave the same figures.
In this context the old views repeat the release run's figures for the reset
pins (``rst_adc_n`` +1.203 and +0.580 ns against +1.206 and +0.584 ns) and
read the ``clk_core`` inputs 0.1 ns optimistic for hold, since their clock
slew was the constant. The new views are within 17 ps above flat timing
everywhere. What is left on ``clk_adc`` (up to 17 ps for hold) is the
driver's delay at the pin: with the view, the driver sees the pin's
0.111 pF as one capacitance and is 15 ps faster than into the wire that
flat timing sees. On ``clk_core`` the same difference is 3 ps the other
way.


Run liberty_check_5: the partition's views in the routed top
-------------------------------------------------------------

The top is run pins_1's (commit 3766d6e), taken routed before its
routed-database repair (``5_2_route.odb``) and finished in a separate build
folder with the flow's final report, which writes
the netlist and the sign-off extraction. Its partition is the same database
as above, and the hand-off constraints were written from this top by
``flow/views.tcl``. The views are the final ones of this record (the check
gave the same figures on an earlier set, liberty_check_4, before the clock
drivers' timing was reordered)::

    liberty_check tvr_part slow: setup worst 0.132 flat, 0.155 view, hold worst 0.541 flat, 0.543 view ns, 19 checks optimistic and 32 pessimistic over 0.020 ns, FAIL
    liberty_check tvr_part fast: setup worst 2.723 flat, 2.715 view, hold worst 0.154 flat, 0.169 view ns, 0 checks optimistic and 10 pessimistic over 0.020 ns, PASS

.. list-table:: View less flat slack in ns, partition views in the top
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Pins
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``adc_data``
     - -0.016 to -0.012
     - +0.014 to +0.017
     - -0.013
     - +0.014 to +0.015
   * - ``cfg_*``, ``fit_*``, ``tbase_gray``
     - -0.023 to +0.005
     - -0.005 to +0.024
     - -0.016 to -0.002
     - +0.003 to +0.016
   * - ``det_data``, ``det_valid``
     - -0.023 to +0.019
     - -0.017 to +0.017
     - -0.000 to +0.013
     - -0.011 to -0.001
   * - ``sts_*``
     - -0.030 to +0.045
     - -0.163 to +0.004
     - +0.005 to +0.013
     - -0.074 to -0.004
   * - ``rst_core_n``
     - -0.976 to -0.967
     - -0.259 to -0.250
     - -0.361 to -0.358
     - -0.123 to -0.119
   * - ``rst_adc_n``
     - -0.003 to -0.002
     - no check
     - -0.001 to +0.000
     - no check
   * - ``scan_in``
     - -0.018 to -0.009
     - +0.010 to +0.018
     - -0.013 to -0.006
     - +0.007 to +0.014
   * - ``scan_out``
     - +0.015 to +0.023
     - -0.021 to -0.011
     - +0.007 to +0.015
     - -0.018 to -0.008
   * - ``clk_core`` pins
     - -0.018 to -0.009
     - +0.006 to +0.015
     - -0.010 to -0.006
     - -0.005 to +0.010
   * - ``clk_adc`` pins
     - -0.014 to -0.010
     - +0.016 to +0.017
     - -0.013 to -0.010
     - +0.014 to +0.015

Against the release run's 721 and 113 pin checks over 20 ps in either
direction, 19 checks at the slow corner are still optimistic, by 20 to
45 ps, and none at the fast corner::

    FAIL u_part3/sts_period[15] setup: flat 4.511, view 4.556, optimistic by 0.045 ns
    FAIL u_part3/cfg_nom_period[7] hold: flat 1.668, view 1.692, optimistic by 0.024 ns
    FAIL u_part1/scan_out[1] setup: flat 0.132, view 0.155, optimistic by 0.023 ns
    FAIL u_part2/scan_out[1] setup: flat 0.728, view 0.751, optimistic by 0.023 ns
    FAIL u_part3/scan_out[0] setup: flat 2.403, view 2.425, optimistic by 0.022 ns

They have three causes, none of them traced further:

* 15 of ``u_part3``'s ``cfg_nom_period`` inputs, for hold, by up to 24 ps.
  These nets reach the farthest partition slowly (a ``sg13g2_buf_1`` drove
  0.297 pF in clean_1), and the view's data slew is a ramp at the pin. As on
  the clock pins, a ramp times the first cell behind the pin later than the
  driven net of flat timing, which takes hold slack away in flat timing but
  not in the view.
* ``scan_out`` and ``sts_period[15]``, for setup, by up to 45 ps. These
  outputs drive long nets of the top. Each arc is measured with the load at
  the pin, behind the partition's own wire, and the timer above reduces the
  top's wire to an effective capacitance once more, so the arc comes out
  early.
* Every ``clk_adc`` check reads 14 to 17 ps high (hold of the inputs, setup
  of ``scan_out[1]``), which is what the clock pin's lumped capacitance gives
  the top's driver at the pin: 15 ps less than the wire that flat timing
  sees, as in liberty_self_1. On ``clk_core`` the same effect stays within
  15 ps.

The pessimism over 20 ps is ``rst_core_n`` (free test ports, above), and
``sts_period``, ``sts_resume_block``, ``det_data``, ``cfg_nom_period`` and
``scan_out`` on the other check by 21 to 163 ps, from the same three
causes.

Run liberty_check_7: run pins_1 with the boundary margin
--------------------------------------------------------

Both levels are run pins_1's (commit 3766d6e, partition the same database
as release 1.0's): the routed and finished ``6_final`` netlists, SPEFs and
databases of both levels, and the hand-off constraints that its ``make
views`` wrote. The partition's views were written from that database by
``make -f flow/flow.mk tvr_part-abstract ABSTRACT_JOBS=4`` with the two
changes above, and the check was run as
``FLAT_SDC_DIR=<views> bash scripts/liberty_check.sh tvr_part <results>``::

    liberty_check tvr_part slow: setup worst 0.136 flat, 0.127 view, hold worst 0.555 flat, 0.553 view ns, 0 checks optimistic and 1027 pessimistic over 0.020 ns, PASS
    liberty_check tvr_part fast: setup worst 2.716 flat, 2.708 view, hold worst 0.153 flat, 0.138 view ns, 0 checks optimistic and 955 pessimistic over 0.020 ns, PASS
    liberty_check tvr_part: PASS

The margin moved every hold constraint and late arc by exactly 30 ps
against the views of liberty_check_5 (``det_valid`` from ``clk_core``, rise,
2.23774 ns late and 2.23770 ns early at the first table point before,
2.26774 and 2.23770 ns now), and the launch driver read the same in the
earliest and the latest path at every load, so the partition's arcs are
otherwise unchanged. The highest figures left are 17 ps for hold at
``det_data`` and 14 ps for setup at ``sts_period``.

The same check on the views that the committed flow wrote for run pins_1
(its hand-off ``tvr_part_*.lib``) gives the figures before these fixes on
the same layout::

    liberty_check tvr_part slow: setup worst 0.136 flat, 0.243 view, hold worst 0.555 flat, 0.583 view ns, 458 checks optimistic and 504 pessimistic over 0.020 ns, FAIL
    liberty_check tvr_part fast: setup worst 2.716 flat, 2.701 view, hold worst 0.153 flat, 0.142 view ns, 62 checks optimistic and 159 pessimistic over 0.020 ns, FAIL

.. list-table:: View less flat slack in ns, partition views in run pins_1's top
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Pins and check
     - Slow, before
     - Slow, after
     - Fast, before
     - Fast, after
   * - ``adc_data`` setup
     - +0.011 to +0.016
     - -0.016 to -0.012
     - +0.009 to +0.011
     - -0.014 to -0.012
   * - ``adc_data`` hold
     - -0.017 to -0.012
     - -0.016 to -0.012
     - -0.012 to -0.011
     - -0.016 to -0.015
   * - ``cfg_*``, ``fit_*``, ``tbase_gray`` setup
     - -0.040 to +0.021
     - -0.023 to +0.005
     - -0.023 to +0.010
     - -0.016 to -0.003
   * - ``cfg_*``, ``fit_*``, ``tbase_gray`` hold
     - -0.021 to +0.042
     - -0.034 to -0.006
     - -0.011 to +0.024
     - -0.026 to -0.014
   * - ``det_data``, ``det_valid`` setup
     - -0.076 to +0.002
     - -0.055 to -0.012
     - -0.030 to +0.006
     - -0.032 to -0.019
   * - ``det_data``, ``det_valid`` hold
     - -0.015 to +0.053
     - -0.017 to +0.017
     - -0.011 to +0.021
     - -0.012 to -0.001
   * - ``sts_*`` setup
     - -0.061 to +0.038
     - -0.061 to +0.014
     - -0.025 to +0.009
     - -0.039 to -0.018
   * - ``sts_*`` hold
     - -0.112 to +0.056
     - -0.016 to +0.004
     - -0.008 to +0.024
     - -0.013 to -0.004
   * - ``rst_adc_n`` setup
     - +1.205 to +1.206
     - -0.003 to -0.002
     - +0.583 to +0.584
     - -0.001 to +0.000
   * - ``rst_core_n`` setup
     - -0.994 to -0.953
     - -0.977 to -0.969
     - -0.367 to -0.345
     - -0.361 to -0.358
   * - ``rst_core_n`` hold
     - -0.276 to -0.230
     - -0.288 to -0.279
     - -0.137 to -0.112
     - -0.152 to -0.149
   * - ``scan_in`` setup
     - -0.029 to +0.017
     - -0.014 to -0.002
     - -0.015 to +0.013
     - -0.013 to -0.005
   * - ``scan_in`` hold
     - -0.019 to +0.030
     - -0.026 to -0.014
     - -0.014 to +0.018
     - -0.024 to -0.016
   * - ``scan_out`` setup
     - +0.007 to +0.110
     - -0.023 to -0.008
     - -0.001 to +0.024
     - -0.026 to -0.016
   * - ``scan_out`` hold
     - -0.105 to -0.009
     - -0.021 to -0.005
     - -0.027 to -0.003
     - -0.018 to -0.007
   * - ``clk_core`` pins setup
     - -0.029 to +0.011
     - -0.012 to -0.002
     - -0.015 to +0.008
     - -0.009 to -0.005
   * - ``clk_core`` pins hold
     - -0.010 to +0.031
     - -0.024 to -0.015
     - -0.008 to +0.008
     - -0.030 to -0.021
   * - ``clk_adc`` pins setup
     - +0.013 to +0.017
     - -0.014 to -0.011
     - +0.010 to +0.013
     - -0.013 to -0.010
   * - ``clk_adc`` pins hold
     - -0.016 to -0.013
     - -0.015 to -0.013
     - -0.012 to -0.011
     - -0.016 to -0.015

``rst_adc_n`` loses its 1.2 ns of optimism because its bound is now timed
without clock latency, ``scan_out`` and the other outputs lose theirs
because the late arc is the latest path and the early arc the earliest, and
the ``clk_core`` inputs because the clock slew is a table and the margin
covers the lumped pin. ``rst_core_n`` stays pessimistic, as above.


Pessimism over 20 ps
~~~~~~~~~~~~~~~~~~~~

The check lists 1027 pin checks at the slow corner and 955 at the fast
corner that read more than 20 ps below flat timing. All are listed by port
in the check's log. Their causes:

.. list-table:: Partition views pessimistic by more than 20 ps, run pins_1
   :header-rows: 1
   :widths: 34 16 16 34

   * - Pins and check
     - Slow (ns)
     - Fast (ns)
     - Cause
   * - ``cfg_*``, ``fit_*``, ``tbase_gray``, ``scan_in`` hold
     - down to -0.034
     - down to -0.026
     - boundary margin (30 ps) less the lumped-pin error
   * - ``det_data``, ``det_valid``, ``sts_*`` setup
     - down to -0.061
     - down to -0.039
     - boundary margin on the late arcs
   * - ``cfg_nom_period`` setup
     - down to -0.023
     - none
     - lumped clock pin: the top's registers on a clock leaf that also
       drives a partition's ``clk_core`` launch 7 to 10 ps later in the view
   * - ``clk_core`` pins hold
     - down to -0.024
     - down to -0.030
     - boundary margin on the inputs that the pin captures
   * - ``scan_out`` setup and hold
     - down to -0.023
     - down to -0.026
     - boundary margin and lumped pin
   * - ``rst_core_n`` setup
     - -0.977 to -0.969
     - -0.361 to -0.358
     - test ports free in the abstract: test-mode paths to every reset
   * - ``rst_core_n`` hold
     - -0.288 to -0.279
     - -0.152 to -0.149
     - the same, with the margin

Run liberty_check_top_7: the top's views
----------------------------------------

The top's views were written from run pins_1's routed top, with the
partition's views of liberty_check_7 as its cells, by
``make -f flow/flow.mk tvr_top-abstract-slow tvr_top-abstract-fast -j2``
(the typical view and the LEF were not written in this run). At
``clk_core`` the launch driver still read differently in the earliest and
the latest paths to the outputs, in the same timer state, and on every
load::

    Abstract: clk_core rise, driver sg13g2_buf_16 at load 0.001 pF reads 0.0464 ns in one path and 0.1512 ns in another
    Abstract: clk_core rise, driver sg13g2_buf_8 at load 0.001 pF reads 0.0310 ns in one path and 0.1162 ns in another

The first line is the slow corner, the second the fast one. The cause was
not found. The arcs take the bounds described above, so the top's arcs
from ``clk_core`` are pessimistic by up to that difference (0.08 to
0.11 ns), at the early arc or the late arc. The other clocks read the same
delay in both paths.

The check was run as ``FLAT_SDC_DIR=<views> bash scripts/liberty_check.sh
tvr_top <results>``, and once before on the views that the committed flow
wrote for run pins_1, at the slow corner::

    before: liberty_check tvr_top slow: setup worst 0.136 flat, 0.231 view, hold worst 0.368 flat, 0.277 view ns, 847 checks optimistic and 538 pessimistic over 0.020 ns, FAIL
    after:  liberty_check tvr_top slow: setup worst 0.136 flat, 0.095 view, hold worst 0.368 flat, 0.406 view ns, 755 checks optimistic and 738 pessimistic over 0.020 ns, FAIL
    after:  liberty_check tvr_top fast: setup worst 2.716 flat, 2.681 view, hold worst 0.092 flat, 0.045 view ns, 298 checks optimistic and 1180 pessimistic over 0.020 ns, FAIL

.. list-table:: View less flat slack in ns, the top's views in their context, run pins_1
   :header-rows: 1
   :widths: 32 17 17 17

   * - Ports and check
     - Slow, before
     - Slow, after
     - Fast, after
   * - ``adc*_data`` setup
     - +0.017 to +0.026
     - -0.017 to -0.013
     - -0.014 to -0.013
   * - ``adc*_data`` hold
     - -0.008 to +0.002
     - -0.045 to -0.041
     - -0.046 to -0.044
   * - ``svo_band*`` setup
     - -0.048 to -0.005
     - -0.068 to -0.057
     - -0.049 to -0.043
   * - ``svo_band*`` hold
     - +0.209 to +0.258
     - +0.032 to +0.043
     - +0.017 to +0.023
   * - ``wbus_in`` setup
     - -0.039 to -0.009
     - +0.012 to +0.044
     - +0.010 to +0.036
   * - ``wbus_in`` hold
     - +0.360 to +0.399
     - +0.049 to +0.084
     - +0.031 to +0.055
   * - ``reg_addr``, ``reg_wdata``, ``reg_req``, ``reg_write`` setup
     - +2.462 to +3.061
     - -0.013 to -0.001
     - -0.011 to -0.000
   * - ``rst_adc*_n``, ``rst_svo_n`` setup
     - +1.255 to +1.375
     - -0.004 to -0.002
     - -0.003 to -0.000
   * - ``rst_core_n`` setup
     - -0.982
     - -3.889
     - -1.473
   * - ``scan_in`` setup
     - -0.144 to +0.045
     - -0.095 to +0.045
     - -0.067 to +0.038
   * - ``scan_in`` hold
     - +0.006 to +0.370
     - -0.047 to +0.122
     - -0.048 to +0.063
   * - ``scan_out`` setup
     - +0.008 to +0.139
     - -0.105 to +0.030
     - -0.099 to +0.014
   * - ``scan_out`` hold
     - -0.132 to -0.024
     - -0.056 to +0.046
     - -0.064 to -0.013
   * - ``det*_data``, ``det*_valid`` setup
     - +0.090 to +0.182
     - -0.082
     - -0.074
   * - ``det*_data``, ``det*_valid`` hold
     - -0.166 to -0.093
     - +0.046
     - -0.053
   * - ``wbus_out`` setup
     - +0.096 to +0.114
     - -0.082
     - -0.074
   * - ``wbus_out`` hold
     - -0.105 to -0.088
     - +0.046
     - -0.053
   * - ``reg_rdata``, ``reg_ack``, ``irq`` setup
     - +0.040 to +0.102
     - -0.082
     - -0.074
   * - ``reg_rdata``, ``reg_ack``, ``irq`` hold
     - -0.105 to -0.048
     - +0.046
     - -0.053
   * - clock ports setup
     - -1.387 to +0.096
     - -0.058 to +0.030
     - -0.049 to +0.014
   * - clock ports hold
     - -0.100 to +0.211
     - -0.044 to +0.046
     - -0.053 to +0.017


The top's views failed at both corners, with 755 checks optimistic at the
slow corner and 298 at the fast one. The reset and register-port inputs,
which were optimistic by 1.3 to 3.1 ns through their latency-free bounds,
agreed within 13 ps. What was left optimistic is ``wbus_in`` (setup up to
44 ps, hold up to 84 ps), ``svo_band*`` hold (up to 43 ps), ``scan_in``
hold (up to 122 ps), ``scan_out`` setup (up to 30 ps) and, at the slow
corner only, the hold of every output by 46 ps. The causes were traced in
the runs below.


Run liberty_check_11: drivers timed at the pin, and faster abstracts
--------------------------------------------------------------------

Both levels are run pins_1's as in liberty_check_7, with the hand-off
constraints that its ``make views`` wrote. The views were written by
``make -f flow/flow.mk tvr_part-abstract`` and then ``tvr_top-abstract``
(``ABSTRACT_JOBS=4``) with the changes of this record, and the checks were
run as before. Three intermediate sets of views were checked on the way
(liberty_check_8 to _10), and their findings led to the last three
changes.

The top's outputs all read 46 ps more hold slack than flat timing at the
slow corner, and the hand-off constraints drive every port with
``sg13g2_buf_2``. A path report in each model showed the difference at the
clock port (flat timing first, then the context with the top's view)::

    0.76    0.46    0.46 ^ clk_core (in)              flat, towards the register tree
    0.76    0.57    0.57 ^ clk_core (in)              flat, towards the other tree
    0.76    0.51    0.51 ^ clk_core (in)              context
    0.76    0.00    0.51 ^ u_level/clk_core (tvr_top)

and the abstract's session read the port delay of its own driver
differently on the two trees as well (``sg13g2_buf_16`` at the slow
corner: the slew, then the figure read in a setup path and in a hold
path)::

    PROBE drivers clk_core {0.081220 0.046441 0.151201} clk_svo {0.090085 0.194856 0.194857} ...

Both are the driver at a lumped pin against the driver at a wire, as
described under *Drivers are timed at the written pin*. With each driver
timed at the model's pin, liberty_check_8 gave::

    liberty_check tvr_top slow: setup worst 0.136 flat, 0.081 view, hold worst 0.368 flat, 0.344 view ns, 2 checks optimistic and 786 pessimistic over 0.020 ns, FAIL
    liberty_check tvr_top fast: setup worst 2.716 flat, 2.639 view, hold worst 0.092 flat, 0.064 view ns, 1 checks optimistic and 858 pessimistic over 0.020 ns, FAIL
    FAIL reg_wdata[8] setup: flat 6.194, view 6.335, optimistic by 0.142 ns
    FAIL scan_in[6] hold: flat 2.059, view 2.108, optimistic by 0.049 ns

Every output's hold came to within 1 ps of flat timing. ``reg_wdata[8]``
was a search miss: the first group searches made the paths unique by their
pins, and five of ``reg_wdata``'s setup constraints came out up to 0.48 ns
below those of a search from each input. Without unique paths,
``reg_wdata`` reads 1 to 13 ps less setup slack than flat timing.
``scan_in[6]`` has a port wire of 0.67 ns behind it with ``sg13g2_buf_2``,
which the ramped data slews time later than a driven edge. Moving every
data table onto the driven constraint (liberty_check_9) fixed it, but put
three setup checks above flat timing (``reg_addr[2]`` by 39 ps) and the
hold of ``wbus_in`` up to 0.105 ns below, so each table now keeps the
larger of the ramped and the driven constraint (liberty_check_10, which
passed at the top). Those views still took the driver's delay at its
rising edge for both edges of the data. Taken at each edge, as in the
final views, the hold of ``wbus_in`` and ``svo_band*`` reads exactly the
30 ps margin below flat timing, where it read up to 0.105 ns below.

The final views, ``tvr_part-abstract`` then ``tvr_top-abstract``::

    liberty_check tvr_top slow: setup worst 0.136 flat, 0.081 view, hold worst 0.368 flat, 0.338 view ns, 0 checks optimistic and 903 pessimistic over 0.020 ns, PASS
    liberty_check tvr_top fast: setup worst 2.716 flat, 2.639 view, hold worst 0.092 flat, 0.062 view ns, 0 checks optimistic and 889 pessimistic over 0.020 ns, PASS
    liberty_check tvr_part slow: setup worst 0.136 flat, 0.112 view, hold worst 0.555 flat, 0.551 view ns, 0 checks optimistic and 1159 pessimistic over 0.020 ns, PASS
    liberty_check tvr_part fast: setup worst 2.716 flat, 2.705 view, hold worst 0.153 flat, 0.125 view ns, 1 checks optimistic and 694 pessimistic over 0.020 ns, FAIL
    FAIL u_part1/sts_period[17] hold: flat 0.454, view 0.507, optimistic by 0.053 ns

.. list-table:: View less flat slack in ns, the top's views in their context, run pins_1
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports and check
     - Slow, liberty_check_top_7
     - Slow, liberty_check_11
     - Fast, liberty_check_11
   * - ``adc*_data`` setup
     - -0.017 to -0.013
     - -0.004 to -0.000
     - -0.003 to -0.002
   * - ``adc*_data`` hold
     - -0.045 to -0.041
     - -0.062 to -0.058
     - -0.059 to -0.058
   * - ``svo_band*`` setup
     - -0.068 to -0.057
     - -0.012 to -0.001
     - -0.008 to -0.001
   * - ``svo_band*`` hold
     - +0.032 to +0.043
     - -0.030
     - -0.030
   * - ``wbus_in`` setup
     - +0.012 to +0.044
     - -0.034 to -0.002
     - -0.029 to -0.002
   * - ``wbus_in`` hold
     - +0.049 to +0.084
     - -0.030
     - -0.030
   * - ``reg_addr``, ``reg_wdata``, ``reg_req``, ``reg_write`` setup
     - -0.013 to -0.001
     - -0.013 to -0.001
     - -0.011 to -0.000
   * - ``rst_adc*_n``, ``rst_svo_n`` setup
     - -0.004 to -0.002
     - -0.004 to -0.002
     - -0.003 to -0.000
   * - ``rst_core_n`` setup
     - -3.889
     - -3.889
     - -1.473
   * - ``scan_in`` setup
     - -0.095 to +0.045
     - -0.107 to +0.001
     - -0.077 to +0.001
   * - ``scan_in`` hold
     - -0.047 to +0.122
     - -0.062 to -0.030
     - -0.061 to -0.030
   * - ``scan_out`` setup
     - -0.105 to +0.030
     - -0.061 to -0.031
     - -0.062 to -0.031
   * - ``scan_out`` hold
     - -0.056 to +0.046
     - -0.018 to +0.000
     - -0.014 to +0.000
   * - ``det*_data``, ``det*_valid``, ``wbus_out`` setup
     - -0.082
     - -0.032 to -0.031
     - -0.032 to -0.031
   * - ``det*_data``, ``det*_valid``, ``wbus_out`` hold
     - +0.046
     - -0.000
     - -0.000
   * - ``reg_rdata``, ``reg_ack``, ``irq`` setup
     - -0.082
     - -0.032 to -0.031
     - -0.032 to -0.031
   * - ``reg_rdata``, ``reg_ack``, ``irq`` hold
     - +0.046
     - -0.000
     - +0.000
   * - clock ports setup
     - -0.058 to +0.030
     - -0.107 to -0.032
     - -0.077 to -0.032
   * - clock ports hold
     - -0.044 to +0.046
     - -0.060 to +0.000
     - -0.059 to +0.000


The top's views pass at both corners. Every output now agrees with flat
timing within 1 ps for hold, and reads 31 to 32 ps less setup slack, which
is the 30 ps margin of the late arcs. No input reads more than 1 ps of
setup slack above flat timing, and ``wbus_in`` and ``svo_band*`` read
exactly the 30 ps margin below it for hold.

The partition's views fail at the fast corner on one pin, and the cause is
the check, not the view. A row's slack is the pin's own slack, which the
timer keeps without the clock reconvergence pessimism removal that a path
gets. The worst hold path through ``u_part1/sts_period[17]`` reads 0.52 ns
flat (through the partition's ``output2986/X``) and 0.51 ns through the
view, both with 0.06 ns removed, so the view is 10 ps pessimistic on the
path. The flat row reads 0.454 ns, the path's slack without the removal,
and the view's row reads 0.507 ns. The views of liberty_check_7 read the
same 0.51 ns on that path, and the miss is the same in liberty_check_8 to
_11. The check now times such a row as paths (liberty_check_12 below).

.. list-table:: Views pessimistic by more than 20 ps, liberty_check_11
   :header-rows: 1
   :widths: 34 16 16 34

   * - Pins and check
     - Slow (ns)
     - Fast (ns)
     - Cause
   * - top ``rst_core_n`` setup
     - -3.889
     - -1.473
     - test ports free in the abstract, so every register's reset keeps
       its test-mode paths
   * - partition ``rst_core_n`` setup and hold
     - down to -0.980
     - down to -0.364
     - the same
   * - top ``scan_in`` setup and the ``clk_core`` row's setup
     - down to -0.107
     - down to -0.077
     - ``scan_in[6]`` and ``scan_in[7]``, whose port wires are long: the
       ramped table, kept where it is the larger
   * - every data input's hold, both levels
     - down to -0.062
     - down to -0.061
     - boundary margin (30 ps), and at ``adc*_data`` and ``scan_in`` the
       ramped constraint where it is the larger (up to 32 ps more)
   * - every output's setup, both levels
     - down to -0.061
     - down to -0.062
     - boundary margin on the late arcs, and up to 31 ps more at the top's
       ``scan_out`` and 28 ps more at the partition's ``sts_state`` and
       ``sts_resume_block`` (not separated)
   * - top clock rows, ``clk_adc*`` and ``clk_svo``
     - down to -0.061
     - down to -0.062
     - the inputs and outputs that each clock captures or launches, as
       above

Time of the views
~~~~~~~~~~~~~~~~~

``tvr_part-abstract`` and ``tvr_top-abstract`` write the LEF and the three
corners' views in four sessions side by side, one thread each
(``ABSTRACT_JOBS=4``, ``NUM_CORES=1``), and the wall time is that of the
slowest corner. The first abstract of this record took 1230 s on run
pins_1's partition and, for the top's slow and fast views alone, 4143 s
(69 min) on its top. A probe of the top's slow session showed where the
time went:

::

    PROBE    247.6 s  one input sweep           (2019 searches, one for each input, edge and check)
    PROBE      2.3 s  group search max all inputs 100000x4
    PROBE     31.9 s  annotate                  (the whole SPEF read again)
    PROBE     12.2 s  output arrivals one load  (24 searches, one from each clock)

Each corner swept the inputs 11 times and read the SPEF again and searched
the outputs at 35 points. The abstract now searches all inputs at once for
each edge and check, with at most 8 paths to an endpoint, and searches an
input on its own only where one of its endpoints fills that count (20
inputs of the top for setup, none of the partition). The outputs are searched once
for each edge and analysis for all clocks, which gave the same arcs as a
search from each clock at the first point of both levels. The clock
drivers are swept at one load and the loads at one driver, and each table
is their sum less the common point, so the SPEF is read 7 times instead of
35. The tables of the first abstract, which timed every load at every
driver, were additive in this way within 1 ps wherever their driver delay
read the same in every path. Against the first abstract, the partition's
new tables differ only by the driver's delay at the pin (up to 16.5 ps at
``clk_adc``, 3.9 ps at ``clk_core``), the group searches and the sums
adding nothing.

.. list-table:: Wall time of the abstract targets, run pins_1
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Before
     - After
   * - ``tvr_part-abstract`` (LEF and three corners)
     - 1230 s
     - 250 s
   * - ``tvr_top-abstract`` (LEF and three corners)
     - not run (slow and fast alone 4143 s)
     - 705 s

Both figures after are those of the views of liberty_check_10, on a
machine that other jobs kept at a load of 11 to 16. The final views of
liberty_check_11 took 192 s (partition, three sessions at a time) and
637 s (top). The top's slow
session spent about 150 s reading the database, extracting and writing the
model, 330 s on the 12 input sweeps (20 inputs searched on their own for
setup at each), 30 s on the clock drivers at the outputs and 180 s on the
six loads, each with the SPEF read again. The same target on the views of
liberty_check_8 took 658 s.

Run liberty_check_12: flagged rows timed as paths
-------------------------------------------------

The views, layout and hand-off constraints are those of liberty_check_11
(run pins_1's routed top and partition, views from ``tvr_part-abstract``
and ``tvr_top-abstract`` of the committed abstract). Only the check changed:
each row that reads more than 20 ps optimistic on pin slack is timed again
as the worst path through the pin in both models, as described under
*Rows timed as paths*. Both checks ran side by side as
``FLAT_SDC_DIR=<hand-off constraints> scripts/liberty_check.sh LEVEL
<results>``, the partition's at the fast corner first.

At the fast corner the partition's tables flagged the one row of
liberty_check_11, and its paths cleared it::

    Rows over 0.020 ns optimistic on pin slack, to be timed as paths: 1
      u_part1/sts_period[17] hold
    PATHS u_part1/sts_period[17] hold: pin slack flat 0.454, view 0.507 (+0.053); worst path through the pin flat 0.516, view 0.507 (-0.010 ns), within 0.020 ns, pass
    liberty_check tvr_part fast: setup worst 2.716 flat, 2.705 view, hold worst 0.153 flat, 0.125 view ns, 0 checks optimistic and 694 pessimistic over 0.020 ns, PASS

Both worst paths run from the partition's ``sts_period[17]`` register to
``u_regport/reg_rdata[17]`` in the top. No other row of either level read
more than 20 ps optimistic on pin slack, so every other figure is that of
liberty_check_11::

    liberty_check tvr_part slow: setup worst 0.136 flat, 0.112 view, hold worst 0.555 flat, 0.551 view ns, 0 checks optimistic and 1159 pessimistic over 0.020 ns, PASS
    liberty_check tvr_top slow: setup worst 0.136 flat, 0.081 view, hold worst 0.368 flat, 0.338 view ns, 0 checks optimistic and 903 pessimistic over 0.020 ns, PASS
    liberty_check tvr_top fast: setup worst 2.716 flat, 2.639 view, hold worst 0.092 flat, 0.062 view ns, 0 checks optimistic and 889 pessimistic over 0.020 ns, PASS

.. list-table:: Checks optimistic by more than 20 ps, run pins_1
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Check
     - Partition, slow
     - Partition, fast
     - Top, slow
     - Top, fast
   * - liberty_check_11 (pin slack)
     - 0
     - 1
     - 0
     - 0
   * - liberty_check_12 (flagged rows as paths)
     - 0
     - 0
     - 0
     - 0

The paths of the flagged row took 5 s in each model, and the selection
between the tables about 1 s. The partition's two models took 235 s at the
slow corner and 271 s at the fast one, paths included, against 201 and
216 s in liberty_check_11. The difference lies in loading the models,
which other jobs on the machine slow down, since the paths and the
selection add 6 s at most. The top's check took 4.8 min in all.

With this check, both levels' views pass at the slow and fast corners on
run pins_1's layout, with no check more than 20 ps optimistic. They still
rest on the 30 ps boundary margin on every hold constraint and late
clock-to-output arc, which covers the lumped pin capacitance, and on
``make signoff`` having run neither check with them yet (see *Not run*).

Bad input
---------

``tests/liberty_check/bad_input.sh`` (``make check-faults``) compares
hand-made tables and runs the check on views made optimistic at one pin.
A view table 24 ps above flat timing at ``u_part0/fit_vel[3]``, a clock
row 25 ps above, a hold check that the view leaves out, a missing pin, an
unreadable slack, an empty and a missing table each fail; the same table
100 ps below flat timing passes and lists the pin as pessimistic::

    FAIL u_part0/fit_vel[3] setup: flat 4.196, view 4.220, optimistic by 0.024 ns
    FAIL u_part0/clk_core hold: flat 0.200, view 0.225, optimistic by 0.025 ns
    FAIL u_part0/det_valid hold: flat 0.5000, the view has no check
    PESSIMISTIC fit_vel setup: 1 pins over, lowest -0.100 ns, 0 checked in the view only

Six more hand-made cases give a row of ``fit_vel[3]`` that reads 53 ps
optimistic on pin slack, with both models' worst path through the pin. The
row passes where the paths read 10 ps pessimistic and is listed on a
``PATHS`` line, and it fails where they read 30 ps optimistic, where either
model has no path, where the path table lacks the row and where a path
slack is unreadable.

On the views of liberty_check_11, run as ``FLAT_SDC_DIR=<hand-off
constraints> bash tests/liberty_check/bad_input.sh <results>`` with the
check of liberty_check_12, both planted views fail as they must, each on
its planted pin confirmed as optimistic on the worst path through it, and
the test passes with 19 cases of 19. The partition's view with every
``cfg_enable`` constraint 0.1 ns lower flags eight rows, and the paths
read the same as the pins (68 to 101 ps optimistic). The top's view with
every ``irq`` arc 0.3 ns earlier fails on ``irq``::

    PATHS u_part2/cfg_enable setup: pin slack flat 5.152, view 5.253 (+0.101); worst path through the pin flat 5.152, view 5.253 (+0.101 ns), optimistic, FAIL
    case planted_tvr_part: failed on cfg_enable, optimistic on its worst path, as it must
    PATHS irq setup: pin slack flat 3.156, view 3.440 (+0.284); worst path through the pin flat 3.156, view 3.440 (+0.284 ns), optimistic, FAIL
    FAIL irq setup: flat 3.156, view 3.440, optimistic by 0.284 ns on the worst path through the pin (pin slack +0.284)
    liberty_check tvr_top slow: setup worst 0.136 flat, 0.081 view, hold worst 0.368 flat, 0.279 view ns, 1 checks optimistic and 904 pessimistic over 0.020 ns, FAIL
    case planted_tvr_top: failed on irq, optimistic on its worst path, as it must
    liberty_check bad_input: 19 passed, 0 failed

Not run
-------

``make signoff`` and ``signoff run signoff/tvr_top.toml`` were not run with
the new views, so their effect on the top's own sign-off (up to 34 ps less
hold slack at the partition's inputs and 58 ps less setup slack behind its
outputs, liberty_check_11) is not measured. The top's typical views were
written but not checked, since the check covers the slow and fast corners
only. On run pins_1's layout the only row timed as paths was
``u_part1/sts_period[17]``, so the top's path searches ran on planted views
alone, at the slow corner: to the output ``irq`` in the bad-input test,
and from the input ``reg_req`` on a view with its constraints 0.1 ns
lower, which failed as it must on setup (``reg_req`` has no hold check in
either model)::

    PATHS reg_req setup: pin slack flat 7.030, view 7.129 (+0.098); worst path through the pin flat 7.030, view 7.129 (+0.098 ns), optimistic, FAIL

The bad-input test's planted views were checked at the slow corner only.
