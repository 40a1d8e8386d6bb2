Revati-TVR constraints and floorplan
====================================

Revati-TVR is implemented as a top level (the spine, ``tvr_top``) and one
hardened partition (``tvr_part``) that the top places four times. Each level
is timed in two modes, ``func`` and ``shift``, so ``constraints/`` holds four
SDC files. Settings that every file shares are kept in
``constraints/tvr_common.sdc``.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Mode
   * - ``constraints/tvr_part.func.sdc``
     - partition
     - functional
   * - ``constraints/tvr_part.shift.sdc``
     - partition
     - scan shift
   * - ``constraints/tvr_top.func.sdc``
     - top
     - functional
   * - ``constraints/tvr_top.shift.sdc``
     - top
     - scan shift
   * - ``constraints/tvr_flat.sdc``
     - both levels, flat
     - functional, added to the top's file

The flat timing script (``scripts/flat_timing.sh``) reads the top's file with
the partitions' gates in place of their views, and adds
``constraints/tvr_flat.sdc`` in ``func``. It bounds each partition's crossings
from ``clk_adc`` into ``clk_core`` as the partition's own file does, since
the top's file leaves them to the views.

The files are read from the project's root, because each one sources
``constraints/tvr_common.sdc`` by a relative path. Sign-off reads them there,
and the flow (``flow/flow.mk``) runs from there for the same reason.

Clocks
------

Every clock is defined on its port. Setup uncertainty is 3% of the period and
hold uncertainty is 0.05 ns, on every clock.

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - Mode
     - Period (ns)
     - Setup uncertainty (ns)
   * - ``clk_core``
     - both
     - func
     - 8.333
     - 0.250
   * - ``clk_adc`` (partition), ``clk_adc0`` to ``clk_adc3`` (top)
     - both
     - func
     - 11.111
     - 0.334
   * - ``clk_svo``
     - top
     - func
     - 25.0
     - 0.750
   * - ``clk_test``, on every clock port
     - both
     - shift
     - 40.0
     - 1.200

In ``func`` the clocks are asynchronous to each other. In ``shift`` the tester
drives one clock into every clock port, so a single clock ``clk_test`` is
defined on all of them. Both modes derate every cell and net by 5% (0.95
early, 1.05 late). Every input is driven by ``sg13g2_buf_2`` and every output
carries 20 fF. While the partition's timing views are written, the flow sets
``TVR_IDEAL_CLOCK_PORTS``, which drops the driver from the clock ports,
because ``write_timing_model`` would add its delay to every arc.

The clocks are ideal until the clock tree is built. The flow then sets
``clock_tree_built`` and reads the SDC again, so that the clocks become
propagated and every port budget is counted from the mean clock arrival at
the registers (``at_mean_arrival`` of ``/opt/signoff/sdc.tcl``).

Test ports
----------

``scan_en`` and ``test_mode`` are held at 0 in ``func`` and at 1 in ``shift``
by case analysis. Note that ``test_mode`` at 1 hands every region's reset net
to its reset port. The flow sets ``TVR_FREE_TEST_PORTS``, which leaves both
ports free. The shift paths of the chains are then timed at the functional
clocks and get hold repair. In that case both ports are bounded by one
``clk_core`` period, like an asynchronous input.

The flow repairs one mode at a time, and paths between the functional clocks
have no hold check in ``func``, while ``shift`` times them on ``clk_test``.
The flow therefore also sets ``TVR_TEST_CLOCK``. Once the tree is built, the
functional SDC then puts ``clk_test`` on every clock port as well, physically
exclusive of the functional clocks, with shift mode's minimum port delays.
The Gray counts into the synchronizers' first stages and the stamp crossing
at the top then get hold repair for ``shift``. The timing views and the
hand-off constraints are written without either switch.

Top-level port budgets
----------------------

The top's budgets are the specification's. They are counted from the mean
clock arrival at the registers, with no outside delay for hold.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max (ns)
     - Output delay, max (ns)
   * - ``adc0_data`` to ``adc3_data``
     - ``clk_adc0`` to ``clk_adc3``
     - 5.0
     -
   * - ``svo_band0``, ``svo_band1``
     - ``clk_svo``
     - 10.0
     -
   * - ``wbus_in``
     - ``clk_core``
     - 3.8
     -
   * - ``wbus_out``
     - ``clk_core``
     -
     - 3.8
   * - ``det0_data`` to ``det3_data``, ``det0_valid`` to ``det3_valid``
     - ``clk_core``
     -
     - 4.2
   * - ``reg_ack``, ``reg_rdata``, ``irq``
     - ``clk_core``
     -
     - 4.2
   * - ``scan_in[N]``, ``scan_out[N]``
     - the chain's clock
     - half its period
     - half its period

The register port's outputs have no budget in the specification. They leave
core registers next to the north pins, and the requester samples them
through its own synchronizer, so they take the detector outputs' 4.2 ns.
Scan chain N runs on the clock of the flops that it links (chains 0 to 7
through partition N/2, even chains on ``clk_core`` and odd ones on that
partition's ``clk_adc``, chain 8 on ``clk_core``, chain 9 on ``clk_svo``).

Partition port budgets
----------------------

The partition registers every ``clk_core`` input next to its pin and drives
every ``clk_core`` output from a register. A path across its boundary is
therefore one register at the top, the spine's wire, and a port buffer and a
short wire in the partition. The specification gives the spine's share: the
fit broadcast reaches the partitions in one cycle over up to about 1.3 mm,
and the detector outputs reach the south registers in one cycle over about
1.2 mm. The top also balances its registers to the partition's clock pins
plus the partition's own 2.0 ns of insertion, so both ends see the same
edge and the budgets need no skew term.

Of the 8.083 ns that remain of a ``clk_core`` cycle after uncertainty, the top
keeps 5.0 ns, about twice what a launch register (0.4 to 0.5 ns at the slow
corner) and 1.3 mm of buffered wire take. The partition keeps 3.08 ns for its
port buffer, its wire and the register's setup, which take about 0.6 ns after
placement (the setup time of its timing view at ``fit_vel[0]`` is 0.52 ns at
the slow corner). The sample inputs arrive 5.0 ns after the edge at the top's
pins, and the top's port buffer and 40 um margin add up to 0.5 ns, so they
arrive 5.5 ns after the edge at the partition's pins.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Clock
     - Input delay, max (ns)
     - Output delay, max (ns)
   * - ``rst_core_n``, ``tbase_gray``, ``fit_*``, ``cfg_*``, ``scan_in[0]``
     - ``clk_core``
     - 5.0
     -
   * - ``det_data``, ``det_valid``, ``sts_*``, ``scan_out[0]``
     - ``clk_core``
     -
     - 5.0
   * - ``adc_data``, ``scan_in[1]``
     - ``clk_adc``
     - 5.5
     -
   * - ``scan_out[1]``
     - ``clk_adc``
     -
     - 5.5

``rst_core_n`` is a ``clk_core`` input here, because the top has already
synchronized it. The ``clk_adc`` inputs are timed from the clock's edge at the
partition's pin rather than from the registers' mean arrival, because the top
drives ``clk_adc`` and the samples straight from its ports, without a tree.
Their hold is then repaired inside the partition, about 0.5 ns a bit. Every minimum delay is 0.0 ns. In ``shift`` every port but
the clocks and the test ports, resets included, is timed on ``clk_test``
with 10.0 ns (a quarter of the period) outside, at both levels.

Exceptions
----------

Every exception bounds a path instead of removing it. A crossing or an
asynchronous input gets ``set_max_delay -ignore_clock_latency`` and a
``set_false_path -hold``. No clock groups and no full false paths are used.

.. list-table::
   :header-rows: 1

   * - Exception
     - Level
     - Bound (ns)
     - Reason
   * - ``clk_core`` to ``clk_adc`` and back
     - partition
     - 8.333
     - Gray pointers and time stamps cross through two-flop synchronizers,
       and the words that they qualify (SRAM words, block stamps) are held
       until the qualifying pointer has crossed.
   * - ``clk_core`` to ``clk_svo`` and back
     - top
     - 8.333
     - The time base crosses in Gray code, a stamp through a four-phase
       handshake with a held word, and the detector settings are static while
       a band is enabled.
   * - ``clk_core`` to ``clk_adc0`` to ``clk_adc3``
     - top
     - 8.333
     - The time base and the synchronized core reset reach each partition's
       ``clk_adc`` synchronizers.
   * - ``rst_adc_n``
     - partition
     - 8.333
     - Asserted at any time and released through synchronizers on both
       clocks.
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``rst_*``
     - top
     - 8.333
     - A four-phase handshake whose data are held while ``reg_req`` is high,
       and resets that are released through synchronizers.
   * - ``scan_en``, ``test_mode``
     - both, flow only
     - 8.333
     - Static in each mode.

One ``clk_core`` period bounds every crossing, because it is the shortest
period and each scheme tolerates a skew of at least one destination or
source cycle. The asynchronous inputs also get a zero input delay on
``clk_core``. It only gives the timer a start for the bound, since a register
input reached from a port without one counts as unconstrained. Where the
flow adds the tester's clock beside the functional ones, the false hold path
of the asynchronous inputs ends at the functional clocks, so that their
shift-mode hold, which sign-off checks, is repaired too; run top_route_4
missed it by 0.10 ns at the register port and by 0.02 ns of removal at
``rst_svo_n`` before this.

Partition floorplan
-------------------

The arrangement is the one that *Floorplan, clocking and power*
describes. The core is sized for 52% utilization of the routed partition,
(macro area + routed cell area) / 0.52. The two SRAMs take 301,300 um2. The
first routed partition (run part_route_2, on a core of 1,240.80 x 1,239.84
um) had 545,050 um2 of cells, fill left out, after scan insertion, the clock
tree and 0.2 ns of hold repair, and filled 55.0% of that core. Half a point
is kept for the hold buffers that the routed database's repair adds, so the
core is sized to 51.5%:

   (301,300 + 545,050) / 0.515 = 1,643,400 um2,

which is laid out as 1,281.60 x 1,281.42 um (2,670 sites by 339 rows,
1,642,268 um2). The die adds 6.72 um at the sides and 7.56 um at the bottom
and top, which keeps the core's corners on the routing tracks and the rows,
so the outline is 1,295.04 x 1,296.54 um. runs/ records the utilization that
each routed run reaches (51.9% in run part_route_3, with 550,530 um2 of
cells).

The locked limits hold the partition's die_area_um2 to at most 1,680,000
um2. The outline is 1,679,071 um2, 929 um2 (0.06%) under that goal, so the
core has no room for another row (4,895 um2).

The flow places ``u_ram_lo`` in the core's north-west corner (R0) and
``u_ram_hi`` in its south-west corner (MX). No row lies within 10 um of an
SRAM's side or 20 um of its top and bottom, which leaves room for the pin
escapes and the tie cells of the unused inputs. The sample pins lie on the
west edge between the two SRAMs, tracks 4 to 7 to the south. On the east edge
the fit and configuration pins take the upper half, the detector outputs,
status and time base the lower half, and the clocks, resets and test ports a
60 um band in the middle.

The grid has Metal1 rails under the rows, and TopMetal1 straps (4 um wide,
75.6 um pitch) that are the partition's supply pins. Metal5 straps (3 um wide,
20 um pitch) over each SRAM cross its Metal4 supply pins and join the
TopMetal1 straps. A Metal5 routing blockage over each SRAM keeps signals off
it.

Top floorplan
-------------

The top's outline follows from the partition's. From west to east it is a
40.32 um margin, the west partitions, a 36.96 um channel, a 1,000.32 um spine,
a 36.96 um channel, the mirrored east partitions and a 40.32 um margin,
3,744.96 um in all. From south to north it is a 40.32 um margin, a partition
row, a 36.54 um channel, a partition row and a 40.32 um margin, 2,710.26 um in
all, which is a whole number of rows::

   2 x 40.32 + 2 x 1,295.04 + 2 x 36.96 + 1,000.32 = 3,744.96 um
   2 x 40.32 + 2 x 1,296.54 + 36.54 = 2,710.26 um

The die is 10,149,815 um2. The locked limits hold the top's die_area_um2 to
at most 10,150,000 um2, which leaves 185 um2 (0.002%). One more track in a
column channel would add 1,301 um2 and one in the row channel 1,573 um2, so
the outline cannot grow.

The margins and channels are multiples of the track pitches (0.48 um
across, 0.42 um up), so that every partition's pins fall on the top's
tracks. The core lies 30.24 um inside the
die and the ring sits in the margin. No row lies within 10 um of a macro
except a strip of rows 7.68 um wide along the west and east core edges
(``TVR_EDGE_ROWS``), which ends 2.4 um short of the partitions and carries a
TopMetal1 pair of its own. The west and east margins are therefore 30.24 +
7.68 + 2.40 = 40.32 um. Each port on those edges drives its partition
pin through a buffer on the strip, level with the port, and each quad
reset through a delay cell after it (sign-off holds every switching port to
a buffer or pad). Up to top_route_5 the strip had no rows, the ports drove
their partition pins directly, and sign-off failed 259 ports.

The stamp SRAMs stand upright (784.48 um tall, 64.36 um wide) against the
spine's sides, centred on the channel between the partition rows.
``u_stamp_ram0`` (R90) stands on the west side with its pins facing east, and
``u_stamp_ram1`` (R270) on the east side with its pins facing west. A
placement blockage keeps cells out of the channel behind each, so both
lanes share the middle of the spine and no lane's net crosses an SRAM. The
partition pins behind an SRAM (about 375 um of each partition's edge) reach
the spine over it on Metal5, which the SRAMs leave free, and a Metal5 blockage
keeps signals off every other macro. Laid flat across the spine, and later
standing inside it, the SRAMs split the logic around them, and global routing
overflowed over them (runs top_route_1 and top_route_2). Global routing still
counts 12 gcells of Metal5 over the SRAMs' supply vias as full (run
top_route_3). The vias leave free tracks between them, so the top runs its
own global routing stage (``flow/tvr_top/global_route.tcl``), which routes
once with that overflow allowed and leaves it to the detailed router, since
the flow's incremental routes stop on any overflow. On the
north edge the two halves of ``wbus_in`` lie towards the spine's sides, with
the other north pins between them. On the south edge the two halves of ``wbus_out`` lie
at the ends, with the west quads' outputs, the scan outputs and the east
quads' outputs between them. Each quad's sample pins lie level with its
partition's sample pins.

The stamp SRAMs' mode and test inputs (``A_BM``, ``A_BIST_*``) are tied
constant. After global placement each of their tie cells is put just outside
the SRAM's halo, level with its pin, since the placer had left some up to
180 um away and behind the SRAM, where the tied inputs broke the SRAM's slew
limit (5.5 ns against 0.6 ns at the slow corner, run top_route_3).

The grid has a TopMetal1 and TopMetal2 ring (10 um wide, 5 um apart), and
Metal1 rails and TopMetal1 and TopMetal2 straps (4 um wide, 75.6 um pitch) in
the spine. Upright, a stamp SRAM's Metal4 supply pins run east to west, so
TopMetal1 straps (4 um wide, 4 um apart, 16 um pitch) cross them and join the
TopMetal2 straps. Over a partition only the TopMetal2 straps pass, joined to its
TopMetal1 supply pins. The ring's TopMetal2 sides are wider than 5 um and
keep 5 um apart, and the straps are narrower than 5 um, which keeps the grid
within TM2.bR.

Parasitics
----------

The routed repair, the partition's timing views and the final report
extract the routed wires with OpenRCX and the kit flow's pattern rules,
which is the extraction that sign-off makes. Each signal via carries its own
20 ohm from the technology LEF, so the 2 ohm that the platform's RC settings
write into the database never reaches the extraction. What you must match is
the corner scale: sign-off reads the one extraction with every capacitance
times 1.12 at the slow corner and 0.88 at the fast one, so each corner reads
its own scaled copy of the SPEF (``flow/parasitics.tcl``). Read the routed
parasitics before the constraints, since port budgets count from the register
nearest the clock's mean arrival at the moment the constraints are read.

On top_route_6 this brought every net's resistance and capacitance equal to
sign-off's and every slow-corner endpoint within 0.9 ps of sign-off's slack.
The unscaled extraction had read setup up to 0.50 ns better and hold up to
0.23 ns worse, and reading the constraints first moved port paths by up to
38 ps. The run record *RC correlation with sign-off* gives the tables.

.. list-table:: Flow slack minus sign-off's, slow corner, top_route_6
   :header-rows: 1

   * - Extraction
     - Setup, worst 100
     - Hold, worst 100
     - Endpoints over 50 ps
   * - Unscaled (before)
     - up to +490.6 ps
     - down to -102.5 ps
     - 9,238 setup, 4,837 hold
   * - Scaled, constraints read first
     - up to -28.2 ps
     - up to +25.5 ps
     - 0
   * - Scaled, parasitics read first
     - within 0.9 ps
     - within 0.9 ps
     - 0

Placement, the tree and global routing estimate wires from per-layer values
(``flow/layer_rc.tcl``), taken from sign-off's extraction of long single-layer
nets on the same top. The platform's values gave Metal2 and Metal3 3.5 to 6
times the extracted resistance, Metal5 less than half of its capacitance, and
each via 2 ohm.

.. list-table:: Estimate values, slow corner (the fast corner takes 0.88/1.12 of the capacitance)
   :header-rows: 1

   * - Layer
     - Platform ohm/um
     - Flow ohm/um
     - Platform fF/um
     - Flow fF/um
   * - Metal2
     - 2.535
     - 0.44
     - 0.169
     - 0.131
   * - Metal3
     - 1.543
     - 0.44
     - 0.183
     - 0.171
   * - Metal4
     - 0.631
     - 0.44
     - 0.166
     - 0.179
   * - Metal5
     - 0.684
     - 0.44
     - 0.086
     - 0.197
   * - Any layer (placement)
     - 2.073
     - 0.438
     - 0.173
     - 0.169
   * - Via1 to Via4
     - 2 ohm
     - 20 ohm
     -
     -

Hold repair margins
-------------------

The partition repairs hold after the tree to 0.2 ns, because routing moved
the clock of an SRAM write port by up to 0.5 ns against its data registers
after a repair at 0.03 ns. The top repairs to 0.05 ns. At 0.2 ns the top
carried 5,329 hold buffers in top_route_6, 13% of its cells, and 4,492 of
them padded paths that met hold in both modes without them, 3,665 on scan
hops from one flop's output straight to the next flop's scan input. The
remaining classes are real: 499 buffers on the stamp crossing from clk_svo
to clk_core, which the tester's one clock times as a same-clock path with
the trees' 0.8 to 1.05 ns difference at the slow corner, 214 at the stamp
SRAMs' write data, whose hold time is 0.91 ns, and about 250 at ports and
partition outputs (run record *Hold buffers by class*). The routed repair
takes the last misses at 0.05 ns on both levels with sign-off's parasitics.

Running the flow
----------------

The flow is OpenROAD-flow-scripts with the project's hooks in ``flow/``.
``flow/flow.mk`` gives each level a target per stage, and each stage starts
from the database that the previous one saved under ``build/flow``.

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``make tvr_part-synth``, ``-floorplan``, ``-place``
     - runs the partition to that stage
   * - ``make tvr_part-ci``
     - places the partition and runs ``flow/ci_checks.tcl`` and
       ``scripts/check_floorplan.tcl`` on it
   * - ``make tvr_part-eco``, ``tvr_top-eco``
     - repairs hold on the routed database with sign-off's parasitics
       (``flow/eco_hold.tcl``), clocks each partition SRAM's read port no
       later than its read registers, and routes every net again (an
       incremental reroute left opens, run record *Incremental routing in
       the routed-database repair*); at the top it first repairs slew and load with
       20% margins and setup with 0.1 ns (``TVR_ECO_REPAIR``), since the top
       skips the flow's repair after global routing, buffers far clock sinks
       and delays the clk_svo tree (*Floorplan, clocking and power*);
       jumpers go on the global routes before the reroute, and antenna
       repair runs up to five rounds (``flow/antenna_rounds.tcl``)
   * - ``make tvr_part-abstract``
     - writes the partition's LEF, with each pin's antenna areas
       (``flow/antenna_lef.py``), and one Liberty view per corner, each in
       its own session
   * - ``make tvr_top-synth``, ``-floorplan``, ``-place``
     - runs the top on the partition's abstract
   * - ``make tvr_part-check``, ``tvr_top-check``
     - holds a placed level to its floorplan and scan targets
   * - ``make views``
     - writes the hand-off views of both routed levels to ``build/flow/views``:
       GDS, LEF, Liberty for each corner, netlist, SPEF, and each mode's
       constraints as the final layout resolves them
   * - ``make signoff``
     - runs both levels to GDS, the partition first, runs the sign-off
       command on the partition beside the top's flow, writes the views, and
       runs ``scripts/signoff.sh``: the sign-off command on the top and the
       project's own checks
   * - ``make check-faults``
     - shows each own check failing on a planted fault
