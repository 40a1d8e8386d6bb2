Top register-port read path
===========================

In clean_3 (commit 3415ea7) the flow reported the path from ``reg_addr``
through the read multiplexer of ``u_regfile`` into
``u_regport/reg_rdata[9]$_DFF_PN0_/D`` as the top's worst setup path. It
missed by 0.616 ns after the tree's repair, 0.78 ns at global routing and
1.04 ns after the routed repair. Run top_regport traced it on clean_3's
databases and ran the top's tree and global routing stages again from
clean_3's ``3_place.odb`` at 3 threads with the flow of commit 9330cf1.
Detailed routing, the routed repair and sign-off were not run.

Cause
-----

The miss comes from the flow's constraints, not from the layout. After the
tree the flow adds the tester's clock (``TVR_TEST_CLOCK``) to every clock
port, and gives the register-port inputs a maximum input delay of zero on
it, referred to its mean clock arrival at the registers. The bound on the
asynchronous inputs, ``set_max_delay 8.333 -ignore_clock_latency -from
$asynchronous``, also covers the paths that this clock launches. The
latency option does not remove a reference pin's arrival, so the path starts
3.949 ns late and keeps 4.4 ns of the 8.333 ns bound. The same path on the
same database, timed with the functional constraints that sign-off reads,
starts at zero::

    flow:      0.000    3.949 v input external delay      ...   -0.590   slack (VIOLATED)
    sign-off:  0.000    0.000 v input external delay      ...    3.359   slack (MET)

Sign-off's shift mode times these ports on a 40 ns period with a 10 ns input
delay, and sign-off of clean_1 gave the worst ``reg_addr`` to
``reg_rdata`` path +3.853 ns in the functional mode and +24.28 ns in shift
mode at the slow corner.

Before the tree the flow has no tester's clock, so the placer saw the read
paths at +1.97 ns and gave them no timing weight. Each status bit of the
four partitions (``part_period`` and the other ``pstat`` fields) must cross
the die once, either before its AND gate or after it. In clean_3 most of
them cross before it, on 43 ``sg13g2_buf_2`` nets of 1.6 to 2.0 mm (half
the perimeter of each net's pins). The
``_1484_`` gate sits at the partition's pin instead, and the placement's
repair gave its 1.5 mm output a ``sg13g2_buf_2`` (``place16341``). Chasing
the false miss, the tree's repair took that buffer out again, and
``_1484_`` (``sg13g2_nor2b_2``) was left to drive 269 fF with a 1.72 ns
slew at the slow corner. That is under the Liberty limit of 2.507 ns and under the load repair's
1.755 ns target (``SLEW_MARGIN`` 30), so nothing buffered it again. The
routed repair then failed to rebuffer the path's own drivers
(``RSZ-0075 makeBufferedNet failed`` for ``place17654``, ``rebuffer20895``,
``rebuffer20896``, ``_1136_`` and ``_1170_``), and sized 31 cells instead.
The cause of RSZ-0075 was not traced.

A narrower bound
----------------

One fix ends the bound at the functional clocks::

    set_max_delay 8.333 -ignore_clock_latency -from $asynchronous -to [get_clocks {clk_core clk_svo clk_adc*}]

In the functional mode these are all the clocks, so sign-off's constraints
do not change. In the flow the tester's clock then times these ports on its
40 ns period, as shift mode does. The placement is unchanged, because the
tester's clock is added only after the tree. The tests below used copies of
the constraints. The placement's copy (``3_place.sdc``) was edited in the
same way, because the constraints read after the tree add to it and do not
replace it.

Runs
----

The databases of clean_3 were timed again in fresh sessions, with placement
parasitics after the tree and the routed repair's own extraction with its
corner scales after routing. The flow's view reads the committed constraints
with ``TVR_TEST_CLOCK`` and ``TVR_FREE_TEST_PORTS``. Sign-off's view reads them
without both. Figures are in ns, setup at the slow corner, hold at the worse
corner.

+--------------------------+-------------------+--------------------+-------------------+
| clean_3 database         | Flow's view       | Sign-off's view    | Flow's view, fix  |
+==========================+===================+====================+===================+
| ``4_cts.odb``            | path -0.590       | path +3.086        | path +3.086       |
|                          | setup -0.590      | setup +0.100       | setup +0.100      |
|                          | hold -0.189       | hold +0.044        | hold -0.189       |
+--------------------------+-------------------+--------------------+-------------------+
| ``5_3_fillcell.odb``,    | path -0.487       | path +2.711        | path +2.711       |
| before the routed repair | setup -0.487      | setup -0.232       | setup -0.232      |
|                          | hold -0.169       | hold -0.015        | hold -0.169       |
+--------------------------+-------------------+--------------------+-------------------+
| ``5_4_eco.odb``,         | path -1.044       | path +2.842        | path +2.842       |
| after the routed repair  | setup -1.197      | setup +0.042       | setup -1.197      |
|                          | hold +0.025       | hold +0.031        | hold +0.025       |
+--------------------------+-------------------+--------------------+-------------------+

"Path" is the worst of the 32 ``reg_rdata`` flops' data inputs. The fix
moves no hold figure. The routed setup miss that stays in the flow's view
is ``scan_en`` into ``SCE`` pins of ``u_lane0/u_sums``, which only the
flow bounds (``TVR_FREE_TEST_PORTS``). Before the routed repair both views
miss on ``u_lane1/u_window/gap_large``, a functional path.

The tree and global routing stages were then run from clean_3's
``3_place.odb`` with the committed settings (``SETUP_SLACK_MARGIN`` 0.3 and
the clock balancing), once as committed and once with the fix. The tree's
figures are the repair's own and a fresh timing of ``4_cts.odb`` in the
flow's view. The global routing figures are the stage's own.

+-----------------------------+--------------+---------------+-------------+-------------+
| Run                         | clean_3      | top_margin_1  | As          | With the    |
|                             |              |               | committed   | fix         |
+=============================+==============+===============+=============+=============+
| Setup margin, balancing     | 0, no        | 0.3, no       | 0.3, yes    | 0.3, yes    |
+-----------------------------+--------------+---------------+-------------+-------------+
| Tree's repair, worst slack  | -0.616       | -0.075        | +0.010      | +0.308      |
+-----------------------------+--------------+---------------+-------------+-------------+
| Cells resized, buffers      | 101, 26      | 222, 37       | 123, 29     | 7, 2        |
+-----------------------------+--------------+---------------+-------------+-------------+
| ``4_cts.odb``: path, setup, | -0.590,      | not timed     | -0.068,     | +1.982,     |
| hold                        | -0.590,      |               | -0.068,     | +0.308,     |
|                             | -0.189       |               | -0.034      | -0.034      |
+-----------------------------+--------------+---------------+-------------+-------------+
| Global routing, setup, hold | -0.78, +0.02 | -0.25, +0.02  | -0.13,      | -0.17,      |
|                             |              |               | +0.01       | +0.00       |
+-----------------------------+--------------+---------------+-------------+-------------+

With the fix, global routing reported the read path at +1.632 ns
(``reg_rdata[11]``) and its worst setup path at -0.171 ns, the enable of
``u_lane1/u_window/g_epoch[0].u_gate``, a clk_core path. The run as committed
was not broken down at global routing.

Other measures
--------------

A tighter slew limit was counted on clean_3's routed top at the slow corner
in sign-off's view. Sign-off holds every pin to the SDC's limit as well as
the Liberty's, so each pin over it would become a sign-off miss unless the
routed repair fixes it.

+------------------------+---------------------+
| ``set_max_transition`` | Pins over the limit |
+========================+=====================+
| 1.5 ns                 | 156                 |
+------------------------+---------------------+
| 1.25 ns                | 657                 |
+------------------------+---------------------+
| 1.0 ns                 | 2,353               |
+------------------------+---------------------+
| 0.75 ns                | 5,864               |
+------------------------+---------------------+

At 1.5 ns, 92 of the 156 pins are in ``u_fit_solver`` and 6 in
``u_regfile``. Such a limit was not adopted, because the read path has over
1.6 ns of slack in every stage once the bound is corrected. A wire length
limit, timing-driven placement settings and a region for the read
multiplexer were not tried for the same reason.

The fix taken
-------------

The committed constraints take a different route to the same end
(commit f57cce3): the tester clock's inputs get their minimum delays alone,
so no path from those inputs is launched by the tester clock for setup. Read
that way, the routed path after the routed repair has +2.842 ns, as with
the patch above. The 0.3 ns setup margin after the tree was taken out again
in the same commit, since this path was its only reason.

Open
----

Neither form of the fix has been through detailed routing, the routed
repair or sign-off. The flow's bound on ``scan_en`` and ``test_mode``
(``TVR_FREE_TEST_PORTS``) still gives the routed repair a miss of 1.197 ns
that sign-off does not time. The hold figures in the flow's view after the
tree (-0.189 ns on clean_3, -0.034 ns in both new runs) were not traced.
The worst slack of -12.5 ns that the placer printed during timing-driven
placement was not traced either.
