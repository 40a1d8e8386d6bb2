Hold buffers by class
=====================

The repair after the top's clock tree inserted 5,299 hold buffers in run
top_route_6, and its three routed-database rounds added 26, 3 and 1 more.
This record sorts all 5,329 of them by the path that each one pads and by
the mode in which that path needs it, and names the cause of each large
class. No project file was changed for it.

How the table was made
----------------------

You reproduce the table with ``scripts/hold_classes.py`` (it runs
``scripts/hold_classes.tcl`` in openroad once for each mode, one session at
a time, two threads). It was run on top_route_6's ``6_final.odb`` and
``6_final.spef``, with the stamp SRAM's and the cells' slow and fast Liberty
files, the partition's ``tvr_part_slow.lib`` and ``tvr_part_fast.lib``, and
the extraction's capacitance scaled by 1.12 at the slow corner and 0.88 at
the fast one, as the flow's routed rounds and sign-off read it. Each session
holds both corners. It took 45 minutes, with the work folder given
outside the build tree::

    python3 scripts/hold_classes.py --work WORK

The repair names its cells ``holdN``, also inside kept modules (224 of them,
such as ``u_fit_solver/u_stamp_ram1/hold22354``). The script takes every
instance so named whose master is a delay cell or buffer: 5,327
``sg13g2_dlygate4sd3_1`` and 2 ``sg13g2_dlygate4sd2_1``. The registers
``u_stamp_cdc*/hold[N]`` and the four ``rst_adcN_n_delay`` cells are not
counted. A buffer driven by another hold buffer belongs to its chain, which
gives 4,907 chains. Where a chain branches it is cut into segments (5,034),
so that every path through a segment's first buffer passes all of its
buffers.

For each segment, the first session reads the SDC as the repair read it
(``constraints/tvr_top.func.sdc`` with ``TVR_FREE_TEST_PORTS=1`` and
``TVR_TEST_CLOCK=1``) and lists the endpoints that it pads. The worst of
them gives the class's launch and capture domains and the kinds of start
and end. The second and third sessions read the functional and the shift
SDC alone, as sign-off does, and find the worst hold path through the
segment at each corner. Its slack less the delay of the hold cells on that
path is the slack without the chain. The mode column then says:

* both, func or shift: the path would fail hold without its chain in that
  mode.
* margin: it passes in both modes without its chain, by less than the
  flow's 0.2 ns (``HOLD_SLACK_MARGIN``).
* neither: it passes by 0.2 ns or more.

The last two columns estimate how many of the class's buffers a repair to
a margin of 0.2 ns and of 0.05 ns needs, from the routed slacks, one
delay cell at a time. At 0.2 ns the estimate gives 5,217 buffers against
the 5,329 that exist, so it tracks the repair to within 2%.

The functional and the shift session each read a worst hold slack of
0.052 ns, the figure that sign-off reported for top_full6.

Buffers by class
----------------

"SI" is a scan flop's scan data pin (``SCD``) and "D" its data pin.

.. table:: Hold buffers of top_route_6 by class (median slack without the chain, worst mode and corner)

   =======  ========  ========  =========  ===============  =======  ======  ===================  ======  =======
   Mode     Launch    Capture   Start      End              Buffers  Chains  Median without (ns)  At 0.2  At 0.05
   =======  ========  ========  =========  ===============  =======  ======  ===================  ======  =======
   margin   clk_core  clk_core  register   SI               3481     3470    0.155                3470    176
   shift    clk_svo   clk_core  register   D                498      132     -0.638               468     392
   margin   clk_core  clk_core  register   D                423      423     0.149                423     3
   margin   clk_svo   clk_svo   register   D                187      187     0.133                187     0
   margin   clk_svo   clk_svo   register   SI               184      184     0.163                184     2
   both     clk_core  clk_core  register   SRAM pin         175      140     -0.694               175     170
   both     clk_core  clk_core  register   SI               61       55      -0.011               56      55
   margin   clk_core  clk_core  partition  D                59       59      0.025                59      50
   both     clk_core  clk_core  partition  D                45       45      -0.016               45      45
   neither  clk_core  clk_core  register   SI               43       43      0.207                0       0
   margin   clk_core  clk_core  register   SRAM pin         39       39      0.074                39      14
   both     clk_core  clk_core  port       D                27       27      -0.053               27      27
   shift    clk_core  clk_core  port       D                20       20      -0.018               20      20
   neither  clk_core  clk_core  register   D                19       19      0.211                0       0
   margin   clk_svo   clk_svo   port       D                16       16      0.034                16      11
   margin   clk_core  clk_core  register   output port      13       13      0.187                13      0
   margin   clk_core  clk_core  port       D                11       11      0.010                11      7
   margin   clk_core  clk_core  register   clock gate GATE  4        4       0.167                4       0
   shift    clk_adc3  clk_core  partition  output port      2        2       -0.855               2       2
   shift    clk_adc2  clk_core  partition  output port      2        2       -0.761               2       2
   shift    clk_adc1  clk_core  partition  output port      2        2       -0.331               2       2
   shift    clk_adc0  clk_core  partition  output port      2        2       -0.309               2       2
   both     clk_core  clk_core  port       SI               2        2       -0.032               2       2
   margin   clk_adc0  clk_adc0  port       partition pin    2        2       0.184                2       0
   margin   clk_adc1  clk_adc1  port       partition pin    2        2       0.186                2       0
   margin   clk_core  clk_core  port       reset            2        2       0.035                2       2
   shift    clk_svo   clk_core  register   output port      1        1       -0.130               1       1
   margin   clk_svo   clk_svo   port       SI               1        1       0.042                1       1
   margin   clk_adc2  clk_adc2  port       partition pin    1        1       0.196                1       0
   margin   clk_adc3  clk_adc3  port       partition pin    1        1       0.199                1       0
   neither  clk_adc2  clk_adc2  port       partition pin    1        1       0.203                0       0
   neither  clk_adc3  clk_adc3  port       partition pin    1        1       0.206                0       0
   neither  clk_core  clk_core  register   output port      1        1       0.202                0       0
   neither  clk_core  clk_core  register   reset            1        1       0.251                0       0
   =======  ========  ========  =========  ===============  =======  ======  ===================  ======  =======

Of the 5,329 buffers, 4,492 (84%) sit in classes margin and neither. Their
paths meet hold in both modes without them, and the 0.2 ns margin alone
called for them. Only 837 pad a path that would fail without its chain.

Causes
------

Hold margin on scan hops and short paths
    The 0.2 ns margin is set for both levels in the flow's shared settings,
    because routing once moved an SRAM write port's clock by up to 0.5 ns
    against its data registers. At the top it pads every short path. Most
    are scan hops from a flop's ``Q`` straight to its neighbour's ``SCD``
    (3,665 buffers, median 0.155 ns to spare without them). Both modes time
    these hops alike, since the Liberty hold checks on ``D`` and ``SCD``
    carry no condition on ``SCE``, and the tester's clock follows the same
    tree. A typical hop (fast corner, shift mode; functional mode reads the
    same)::

        1.369 ^ u_fit_solver/u_lane0/u_window/sram_address[4]$_DFFE_PN0P_/CLK
        1.522 v u_fit_solver/u_lane0/u_window/sram_address[4]$_DFFE_PN0P_/Q
        1.830 v hold22503/X (sg13g2_dlygate4sd3_1)
        1.832 v u_fit_solver/u_lane0/u_adder/distance[1]$_DFF_P_/SCD
        ...
        1.428 ^ u_fit_solver/u_lane0/u_adder/distance[1]$_DFF_P_/CLK
        1.478   clock uncertainty
        1.355   library hold time
        0.477   slack (MET)

    Without the cell's 0.309 ns the hop keeps 0.168 ns.

The tester's clock across clk_svo and clk_core
    In shift mode one clock drives every port, so the stamp crossing in
    ``u_stamp_cdc0`` and ``u_stamp_cdc1`` (the held word ``hold[N]`` on
    clk_svo into ``stamp_data[N]`` on clk_core) becomes a hold path.
    clk_core's tree is 0.82 to 1.05 ns longer than clk_svo's at the slow
    corner (0.33 to 0.44 ns at the fast one, midway between early and late
    arrival). Each of the 128 ``stamp_data`` endpoints sits behind three
    or four delay cells, and the first stages of the request and drop
    synchronizers behind two or three. This class holds 498 buffers in 132
    chains::

        2.224 ^ u_stamp_cdc0/hold[47]$_DFF_P_/CLK        (slow corner)
        2.501 ^ u_stamp_cdc0/hold[47]$_DFF_P_/Q
        4.855 ^ hold27231/X (4 x sg13g2_dlygate4sd3_1, 2.354 ns)
        4.856 ^ u_stamp_cdc0/stamp_data[47]$_DFF_PN0_/D
        ...
        3.430 ^ u_stamp_cdc0/stamp_data[47]$_DFF_PN0_/CLK
        3.220   library hold time
        1.636   slack (MET)

    Without its chain the path misses by 0.718 ns at the slow corner and
    0.336 ns at the fast one. The repair ran before the routed round that
    put five ``sg13g2_buf_2`` (0.60 ns at the slow corner) ahead of the
    clk_svo root, so it saw an even larger difference. The partitions'
    clk_adc paths reach the top only through the odd ``scan_out`` ports
    (8 buffers), because the top has no clk_adc registers.

SRAM write port
    The stamp SRAMs' ``A_DIN`` pins need 0.914 ns of hold at the slow
    corner (0.365 ns at the fast one), and the tree clocks ``A_CLK`` about
    0.6 ns after the write registers (3.620 ns against 3.017 ns, slow
    corner). These 214 buffers are needed: 175 pad paths that fail without
    them by a median 0.694 ns.

Ports, partition outputs and scan hops across gated branches
    The remaining misses are small. The write bus, servo band and register
    port inputs (87 buffers) count from the mean clock arrival, while their
    capture registers are clocked after it (``wbus_in[142]`` into
    ``u_wbus_pipe/north[142]``: mean 1.347 ns, capture 1.515 ns, fast
    corner). In functional mode the specification's limits allow no
    ``-min`` above 0.0 ns. The partitions' ``det_data`` outputs reach
    ``u_det_out`` through a clock-to-output of 0.798 ns from a partition
    clock pin that the tree reaches 0.92 ns before the capture flop (104
    buffers). 61 scan hops miss hold without their buffer where the next
    flop sits on a later gated branch, such as ``u_regfile/clear_count[12]``
    into the gated ``g_nom_period[1]`` register, clocked 0.211 ns later.

Proposed fixes
--------------

The estimates below come from the routed slacks of top_route_6, with one
delay cell (about 0.25 ns at the fast corner and 0.6 ns at the slow one)
for each step still missing. None of the fixes was tried.

.. list-table:: Estimated hold buffers at the top after each fix (cumulative)
   :header-rows: 1

   * - Fix
     - Cause removed
     - Buffers
   * - none (top_route_6)
     -
     - 5,329
   * - repair to 0.05 ns at the top after the tree (the routed rounds
       already use 0.05 ns), keeping 0.2 ns at the stamp SRAM pins only
     - margin on scan hops and short paths
     - about 1,020
   * - a shift-mode hold exception from the clk_svo held word to
       ``u_stamp_cdc*/stamp_data*/D``, in the shift SDC and in the flow's
       tester-clock section
     - tester's clock across clk_svo and clk_core
     - about 620
   * - ``A_CLK`` of each stamp SRAM moved up its branch, as the routed
       round already does for ``B_CLK``
     - part of the SRAM write port's
     - about 570

The margin is the largest cause, and the only one whose fix needs no design
change. Repairing to 0.05 ns everywhere would leave about 990 buffers, but
the SRAM pins are where routing moved the clock before, so a wider margin
should stay there. The flow's SDC can give them a wider hold uncertainty
(``set_clock_uncertainty -hold 0.2`` on the ``A_CLK`` pins, under
``TVR_TEST_CLOCK``), which adds 0.15 ns to the repair's margin there while
sign-off's constraints stay unchanged. This was not tried. Routing then
leaves some paths for the routed rounds to mend. They inserted 26, 3 and 1
buffers at their own 0.05 ns margin in top_route_6.

The stamp crossing cannot be balanced away. clk_svo's tree may grow by at
most 0.34 ns before it reaches the specification's insertion limit of
2.7 ns, which would bring the class from about 390 to about 280 buffers at
a 0.05 ns margin. clk_core's insertion is set by the partitions' own. In
shift mode the scan flops take ``SCD``, so a hold check on ``D`` guards
nothing while the chains shift. The Liberty's check has no ``SCE``
condition, and only an exception removes it. That exception would also
hide the crossing in a capture cycle on the tester's clock, which no
signed-off mode times: the test patterns must then mask these 128 flops
or capture with one domain at a time.

Moving ``A_CLK`` up to its write registers' arrival (0.6 ns at the slow
corner, 0.27 ns at the fast one) leaves 160 of the SRAM pins' 214 buffers
at 0.2 ns, since the 0.914 ns hold time remains. It takes the same time
from the write's setup, which was not checked. Port registers clocked at
the mean, an earlier ``u_det_out`` branch and chain orders that hop
towards earlier gated branches would each save a few dozen buffers more.

What was not checked
--------------------

* The estimates use the routed parasitics. The repair after the tree sees
  placement estimates and, in top_route_6, an earlier clk_svo tree, so a
  rerun of the flow would differ. None of the fixes was run.
* The slack without a chain is the path's slack less its hold cells'
  delay. The wire, the driver's load and the placement change too when a
  chain goes.
* Each segment is judged by its worst path at each corner in each mode.
  Other padded endpoints are listed in the flow session's table, but do not
  decide the class.
* Each session holds the slow and the fast corner together, while sign-off
  reads one corner a session. The SDC makes no generated clock, so the
  results should match. The typical corner was not timed.
* The 30 buffers of the routed rounds are not told apart from those of the
  tree step.
* The partition's own hold buffers are not counted.

The script was seen to fail on bad inputs::

    hold_classes: FAIL, no database at .../missing.odb
    hold_classes: FAIL, no partition view at .../tvr_part_slow.lib
    hold_classes: FAIL, HOLD_MODE must be flow, func or shift, not capture
    hold_classes: FAIL, cannot read .../missing.spef
    hold_classes: FAIL, .../tvr_part/base/6_final.spef leaves 64142 loaded nets of .../tvr_top/base/6_final.odb without parasitics, such as _2_/Y

Each ended with exit status 1. The last one read the partition's
extraction onto the top.
