Floorplan, clocking and power
=============================

Revati-TVR is laid out as a north-south spine of top-level logic with the
two stamp SRAMs, flanked by four copies of the hardened partition. Samples
enter on the west and east edges, next to the SRAMs that store them. The
write bus, the control port and the servo inputs enter on the north edge,
and the write bus and the detector outputs leave on the south edge. Signals
use Metal1 to Metal5. They never cross a partition or a partition's SRAM,
and cross the upright stamp SRAMs only on Metal5, above the SRAMs' own
layers.

Partition
---------

The partition holds two SRAMs of 685.49 x 219.77 um (301,300 um2 together)
and 31,817 synthesized cells (30,286 without buffers and ties, run
part_route_3). Its core area is sized for 52% utilization::

    core area = (macro area + placed cell area) / 0.52

The specification's estimate (15,000 cells at about 17 um2, scan flops and
about 15% for the clock tree and repair) gave a first core of about 1.23 mm2
(1,100 x 1,120 um). Synthesis at TAPS 4, the smallest accepted value, gave
about twice that many cells, because the kit has no full-adder cell. The
first routed partition filled 55.0% of a core of 1,240.80 x 1,239.84 um, so
the core was recomputed from the routed area to 1,281.60 x 1,281.42 um (die
1,295.04 x 1,296.54 um), as the constraints guide derives. The locked limits
hold the partition's die area to at most 1,680,000 um2. runs/ records each
figure with its run.

u_ram_lo sits on the north edge (R0, pins facing south) and u_ram_hi on the
south edge (MX, pins facing north), both flush with the outer (west) edge, so
that their pin rows face one logic band between them. The read registers sit
along each pin row, the Farrow lanes of tracks 0 to 3 along u_ram_lo's row
and those of tracks 4 to 7 along u_ram_hi's. The phase accumulator sits
midway between the two address pin groups, because it picks the next read
address in one cycle. The write side sits at the outer edge beside the
sample pins. On the spine edge, the fit and configuration pins take the upper
half and det_data the lower half.

Top level
---------

The plan's die, drawn around partitions of the specification's estimate
(1,100 x 1,120 um), was about 3,360 x 2,360 um. With the larger partition it is
3,744.96 x 2,710.26 um (10,149,815 um2, against at most 10,150,000 um2 in
the locked limits), with channels of 36.96 um between the columns and
36.54 um between the rows. The top holds 43,174 synthesized cells (40,680
without buffers and ties, run top_route_6). From west to east:

.. list-table::
   :header-rows: 1

   * - Band
     - Width (um)
   * - edge margin with the power ring and port buffers
     - 40
   * - west partitions (u_part0 above u_part2)
     - 1,295
   * - channel
     - at most 40
   * - spine
     - about 1,000
   * - channel
     - at most 40
   * - east partitions, mirrored about the vertical axis (u_part1 above u_part3)
     - 1,295
   * - edge margin
     - 40

The two partition rows are separated by a channel of at most 40 um, and the
height is the two partitions, the channel and the two edge margins. Mirroring the east pair puts every
partition's sample pins on the die edge and its core-side pins on the spine.

The west and east edge margins each hold the power ring outside the core
(30.24 um) and, inside it, a strip of rows 7.68 um (16 sites) wide along the
core edge, 2.4 um short of the partitions. Each port on those edges (a quad's
sample, clock and reset ports) drives its partition pin through a buffer on
these rows, level with the port; each quad reset port's buffer is a delay
cell (``sg13g2_dlygate4sd3_1``), which gives the partition's reset
synchronizers the removal margin that shift mode needs. A TopMetal1 pair
(1.8 um straps, VSS then VDD) runs along each strip and meets the TopMetal2
straps and ring. Runs up to top_route_5 had no rows there, removed those
buffers, and failed sign-off's port-buffer check on 259 ports.

The spine holds the write bus's first register, the register port and the
servo detectors next to their pins on the north edge, and the detector output
registers and the write bus's second register next to the south pins. The two
stamp SRAMs stand upright against the spine's sides, centred on the channel
between the partition rows, each with its pins facing the middle:
u_stamp_ram0 (R90) on the west side and u_stamp_ram1 (R270) on the east side.
Both lanes, the fit broadcast register, the time base and the register file
share the middle of the spine, and no cell lies behind an SRAM. The
partition pins behind the SRAMs reach the spine over them on Metal5.

Top pins
--------

The north and south pins are Metal2 stubs on the 0.48 um track grid and the
west and east pins Metal3 stubs on the 0.42 um grid. Every bus is placed in
bit order, lowest bit to the west on the north and south edges, at a fixed
pitch that is a whole number of tracks. ``flow/tvr_top/pins.tcl`` places
them, and the top's floorplan check fails on a bus out of order, on a pitch
that varies inside a bus, and on a write-bus bit whose two pins are not at
the same x.

.. list-table::
   :header-rows: 1
   :widths: 10 38 10 42

   * - Edge
     - Pins, west to east
     - Pitch (um)
     - Reason
   * - north, middle
     - ``wbus_in[0]`` to ``wbus_in[143]``
     - 1.92
     - Centred on the spine. Each bit enters at the x where it leaves, so a
       chip-level route passes straight through the block and the bus's
       two pipeline registers lie on that line, clear of the stamp SRAMs.
   * - south, middle
     - ``wbus_out[0]`` to ``wbus_out[143]``
     - 1.92
     - At the same x as ``wbus_in``.
   * - north, west of the bus
     - ``scan_in``, ``svo_band0``, ``svo_band1``, ``rst_svo_n``,
       ``clk_svo``, ``test_mode``, ``scan_en``
     - 3.84
     - The servo clock near the bus puts the root of its tree near the
       spine's centre line, between the two detectors and stamp SRAMs.
       ``scan_en`` reaches every scan flop of the spine and the four
       partitions, so it enters nearest the middle.
   * - north, east of the bus
     - ``clk_core``, ``rst_core_n``, ``reg_req``, ``reg_write``,
       ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``, ``irq``
     - 2.88
     - The core clock next to the bus starts its tree near the centre line,
       which balances the west and east partitions. The register port keeps
       its four groups together for one chip-level route.
   * - south, west
     - ``det2_valid``, ``det2_data``, ``det0_valid``, ``det0_data``
     - 1.92
     - Beside the west partition pair, whose words the detector output
       registers take. The south partition's bus lies outermost, so the
       north partition's wires run down inside it without crossing. The row
       starts 80.64 um inside the spine, clear of the stamp SRAM's column,
       which blocks the lower layers.
   * - south, east
     - ``scan_out``, ``det1_valid``, ``det1_data``, ``det3_valid``,
       ``det3_data``
     - 1.92
     - As on the west side, mirrored, with the scan outputs between the
       write bus and the detector buses.
   * - west and east
     - each quad's ``adcN_data``, ``clk_adcN`` and ``rst_adcN_n``
     - as the partition
     - Level with the partition's own pin, so each wire runs straight
       across the margin.

Clocking
--------

Each clock has its own tree. Insertion delay is at most 5.1 ns on clk_core
(top pin to partition flops), 4.6 ns on clk_adc and 2.7 ns on clk_svo, and
skew at most 0.7 ns on clk_core and 0.5 ns on the others, measured flat
across both levels. The partition's own clk_core insertion is budgeted at
2.0 ns, and the top balances its flops and SRAM clock pins to the
partitions' clock pins plus that latency. An SRAM's B_CLK must never be later
than its read registers' clock, because the 6.6 ns read access leaves about
0.8 ns at the slow corner.

In shift mode the tester's one clock enters every port, and the registers on
port paths must lie within 3% of its period (1.2 ns) of their mean arrival.
The top's clk_svo tree is much shorter than its clk_core tree (1.76 ns
against a mean of 3.33 ns at the slow corner, run top_route_4), so the
routed-database stage puts five ``sg13g2_buf_2`` in front of the clk_svo
root, which leaves clk_svo's flat insertion at 2.08 to 2.27 ns (run
top_route_5). The same stage gives a buffer of its own to any register
clock pin whose slow-corner slew is over 0.15 ns.

The setup uncertainty is 3% of each period (0.25 ns on clk_core, 0.334 ns on
clk_adc, 0.75 ns on clk_svo, 1.2 ns on clk_test) and the hold uncertainty 50
ps. In shift mode every clock port carries clk_test at 40 ns.

Power
-----

The 2% static IR-drop budget is shared as 1.0% at the top and 1.0% in the
partition. The partition grid has Metal1 rails, Metal5 horizontal straps
(crossing the SRAMs' Metal4 supply pins) and TopMetal1 vertical straps, which
are the partition's supply pins. The top grid has Metal1 rails in the spine and on the edge rows,
TopMetal1 vertical and TopMetal2 horizontal straps, a TopMetal1 pair over
each edge strip, and a TopMetal1/TopMetal2 ring. Over a partition only TopMetal2 is used, joined to the partition's
TopMetal1 pins. Any TopMetal2 line wider than 5 um keeps 5 um from a parallel
neighbour over 50 um (the kit's TM2.bR), rings included.
