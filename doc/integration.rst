Integration notes
=================

Revati-TVR is one block per chip. It takes the four AFE quads' sample words
on the west and east edges, the two servo bands and the register port on the
north edge, and sends the resampled tracks to the detectors on the south
edge. The formatter's write bus passes through it from north to south in
exactly two core cycles and carries no function of the block.

You receive the block as the top level ``tvr_top`` with four instances of
the hardened partition ``tvr_part`` inside it. For chip integration you need
only the views of ``tvr_top``. The partition's views are handed over as
well, so that you can time or check the block across its hierarchy.

Figures marked clean_4 come from the fourth clean ``make signoff`` (run
clean_4, commit 1a9cfd3). Its partition is signed off and its top is not yet
(see Open items). The few figures that clean_4 did not measure come from the
first clean run (clean_1, commit 9525ecd) and are marked clean_1. The
release run fills in the columns that are left open.

Clocks
------

Connect ``clk_core`` to the chip PLL's 120 MHz output, each ``clk_adcN`` to
its quad's sample clock, and ``clk_svo`` to the servo AFE's clock. The four
sample clocks and ``clk_svo`` are asynchronous to ``clk_core`` and to each
other. A sample clock may run at 90 or 60 MHz and must never be faster than
``clk_core``. ``clk_adcN`` and ``clk_svo`` may stop at any time.

Insertion is measured flat across both levels, from the block's clock port
to every register and SRAM clock pin, at the slow and fast corners with the
routed parasitics (``scripts/clock_tree.sh``). The ``clk_adcN`` figures span
the four quads.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 10 10 18 10 10

   * - Clock
     - Period (ns)
     - Insertion, slow (ns)
     - Mean, slow
     - Skew, slow
     - Insertion, fast (ns)
     - Mean, fast
     - Skew, fast
   * - Limit
     -
     - 5.1 (clk_core), 4.6 (clk_adcN), 2.7 (clk_svo)
     -
     - 0.7 (clk_core), 0.5 (others)
     -
     -
     -
   * - clk_core, clean_4
     - 8.333
     - 3.162 to 3.621
     - 3.362 (clean_1)
     - 0.459
     - 1.316 to 1.633
     - 1.483 (clean_1)
     - 0.317
   * - clk_adcN, clean_4
     - 11.111 (16.667 at 60 MHz)
     - 1.333 to 1.668
     - 1.488 to 1.496 (clean_1)
     - 0.327
     - 0.568 to 0.753
     - 0.640 to 0.643 (clean_1)
     - 0.182
   * - clk_svo, clean_4
     - 25.0
     - 2.268 to 2.485
     - 2.345 (clean_1)
     - 0.217
     - 0.918 to 1.017
     - 1.022 (clean_1)
     - 0.099
   * - clk_core, release
     - 8.333
     -
     -
     -
     -
     -
     -
   * - clk_adcN, release
     - 11.111
     -
     -
     -
     -
     -
     -
   * - clk_svo, release
     - 25.0
     -
     -
     -
     -
     -
     -

The mean is the average arrival at the clock's registers, SRAMs left out,
as the constraints measure it. The flat check of clean_4 does not report
it, so the figures are clean_1's flat measurement. The port budgets below are
counted from the top's register nearest the mean of the top's own registers.
In the top's sign-off of clean_4 ``clk_core`` reaches that register at
3.351 ns and ``clk_svo`` at 2.396 ns at the slow corner (1.417 ns and
0.976 ns at the fast corner).

In clean_4 every clock meets its insertion and skew limits at both corners.
Inside the partition alone, timed from its own clock pins as its sign-off
times it, ``clk_core`` reaches its registers in 1.918 to 2.242 ns (mean
2.094 ns) and ``clk_adc`` in 1.312 to 1.639 ns (mean 1.472 ns) at the slow
corner. At the fast corner the figures are 0.814 to 1.005 ns (mean
0.896 ns) and 0.561 to 0.743 ns (mean 0.639 ns). Every SRAM's read clock
(``B_CLK``) arrives ahead of its read registers in the flat clean_4
measurement, as the design requires, by at least 0.032 ns at the slow corner
and 0.012 ns at the fast corner.

In shift mode every clock port carries the tester's clock ``clk_test`` at
40 ns (25 MHz).

Resets
------

Every reset port is active low and may be asserted at any time, without a
clock. Each domain leaves reset through its own two-flop synchronizer, so the
release takes effect two edges of the destination clock after the port rises
(three for the core regions, which add a retiming flop).

.. list-table::
   :header-rows: 1
   :widths: 16 24 36 24

   * - Port
     - Released through
     - What it clears
     - Minimum length
   * - rst_core_n
     - a synchronizer on ``clk_core`` and one retiming flop per region (third ``clk_core`` edge), one on ``clk_svo``, one on each partition's ``clk_adc``
     - time base, solver, register file, write bus, detector outputs, every partition's read side, the servo side of both stamp crossings
     - 100 ns (4 ``clk_svo`` cycles)
   * - rst_svo_n
     - a synchronizer on ``clk_svo``, and one on ``clk_core`` followed by two flops
     - servo detectors and their stripe counters, the servo side of both stamp crossings, both fit lanes while it is asserted
     - 100 ns
   * - rst_adcN_n
     - a synchronizer on the partition's ``clk_adc``, and one on ``clk_core`` followed by two flops
     - partition N's write side, its write count and its read side
     - 4 ``clk_adcN`` cycles (67 ns at 60 MHz)

A pulse shorter than its minimum still clears every flop, because every
synchronizer is cleared asynchronously. The minimum makes sure that every
running clock that must see the reset sees it for two edges. You may release
the resets in any order. No port accepts a transfer while the logic behind
it is in reset, and the register port gives no acknowledge during a core
reset.

What the outputs show during and after a reset:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Outputs
   * - rst_core_n
     - ``reg_ack`` stays low, ``irq`` and every register return to their reset values, every ``detN_valid`` falls, and the broadcast fit is invalid. The write sides keep writing.
   * - rst_svo_n
     - Stamps cease and both lanes are emptied. The broadcast fit keeps its value until its timeout. It is then invalid, STATUS.fit_lost is set, and the partitions give no valid word from the next block on.
   * - rst_adcN_n
     - ``detN_valid`` falls within 4 core edges of the assertion and stays low until the partition's reset status is released. The other quads are not affected.

**Powering a quad down and up.** Follow this order for each quad:

1. Assert ``rst_adcN_n``.
2. Stop ``clk_adcN`` and power the AFE quad down.
3. To rejoin, start ``clk_adcN`` and let it run for at least 4 cycles with
   the reset still asserted.
4. Release ``rst_adcN_n``.

The write side starts within 3 ``clk_adc`` edges of the release, and the read
side leaves its reset state 4 core edges after its status is released. With
a valid fit, ``detN_valid`` rises again once the writer is D samples ahead,
about ``D * Ts`` core cycles later plus about 40 cycles of synchronizers and
pipeline. The specification requires this within 800 core cycles. At 60 MHz
and D = 256 it is about 552 cycles. The partition's sign-off bench of
clean_4 measured at most 536 core cycles over its stop and restart runs.
The partition needs no register write to rejoin.

Bring-up
--------

After rst_core_n is released, program the block through the register port
in this order:

1. FIT_CFG: the time scale, so that 127 stripe intervals fit in
   2^(16 + scale) core cycles, and the fit timeout, longer than four stripe
   intervals and shorter than the longest tape stop you want to catch.
2. SVO_CFG and STRIPE_PRESET, while both bands are disabled.
3. RD_DELAY, PITCH and NOM_PERIOD0 to NOM_PERIOD3 (the nominal sample period
   of each quad in 2^-14 core cycles, 21,845 at 90 MHz and 32,768 at 60 MHz).
4. IRQ_EN for the events you want to see on irq.
5. CTRL: the band enables, the fit selection and the partition enables.

A partition gives valid words once a fit is valid and its writer is D
samples ahead, which takes 8 stamps and then about D sample periods.

Output pitch
------------

The read side makes at most one word a core cycle, so the phase step must
be at least 0.75 samples a word at 90 MHz and 0.5 at 60 MHz. Choose PITCH so
that ``PITCH / 2^32 >= 0.75 * v * Ts`` at the highest tape speed, with v in
stripes per core cycle and Ts in core cycles per sample. A smaller step is
reported as an overrun (STATUS, irq), and the partition starts again D
samples behind its writer. It never sends a wrong word.

Interrupts and status
---------------------

irq is the OR of the enabled STATUS bits. Clear a bit by writing 1 to it.
Overruns, dropped stamps and lane clears each point to a setting or a
signal out of its specified range. fit_lost is set when the broadcast fit
times out, which is normal when the tape stops or clk_svo stops.

Port budgets
------------

Each budget is the time kept outside the block, in ns, in both modes. It is
counted from the clock's mean arrival at the block's registers, not from the
edge at the clock port, and no outside delay is assumed for hold. At chip
level this means that the register which launches into or captures from a
port must see its clock edge when the block's registers do on average. Give
that register a clock that is balanced to the reference arrival given under
Clocks, or take the difference off the budget. Inputs are timed with
a ``sg13g2_buf_2`` driver and outputs with a 20 fF load, with 5% on-chip
variation.

The sample inputs are counted differently. ``clk_adcN`` reaches no register
of the top, so in clean_4's hand-off constraints the budgets of
``adc0_data`` to ``adc3_data`` and of the odd chains' scan ports name no
reference register. The timers then count them from the clock at the block's
port and not from the partitions' registers, which see the edge 1.333 to
1.668 ns later at the slow corner (clean_4).

.. list-table:: Functional mode (func)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
     - Minimum delay
   * - adc0_data to adc3_data
     - clk_adcN
     - 5.0
     -
     - 0.0
   * - svo_band0, svo_band1
     - clk_svo
     - 10.0
     -
     - 0.0
   * - wbus_in
     - clk_core
     - 3.8
     -
     - 0.0
   * - wbus_out
     - clk_core
     -
     - 3.8
     - 0.0
   * - det0_data to det3_data, det0_valid to det3_valid
     - clk_core
     -
     - 4.2
     - 0.0
   * - reg_ack, reg_rdata, irq
     - clk_core
     -
     - 4.2
     - 0.0
   * - reg_req, reg_write, reg_addr, reg_wdata, rst_*
     - asynchronous
     - one ``clk_core`` period from the port, no hold check
     -
     -
   * - scan_in[N], scan_out[N]
     - the chain's clock
     - half its period
     - half its period
     - 0.0

The register port's data are held by the requester while ``reg_req`` is high
and sampled after ``reg_req``'s synchronizer, so the block only bounds those
paths by one core period. ``scan_en`` and ``test_mode`` are held at 0.

.. list-table:: Shift mode (shift)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
     - Minimum delay
   * - every input but the clocks, ``scan_en`` and ``test_mode``, resets and register port included
     - clk_test
     - 10.0
     -
     - 0.0
   * - every output
     - clk_test
     -
     - 10.0
     - 0.0

In shift mode the tester keeps a quarter of the 40 ns period on each side.
Setup uncertainty is 3% of each period (0.25 ns on ``clk_core``, 0.334 ns on
``clk_adcN``, 0.75 ns on ``clk_svo``, 1.2 ns on ``clk_test``) and hold
uncertainty 50 ps.

Scan
----

Shift the chains with ``scan_en`` and ``test_mode`` at 1 and ``clk_test`` on
every clock port, at up to 25 MHz. ``test_mode`` makes ``rst_core_n`` drive
every core region's reset directly, in place of the retiming flops. Hold
every reset port high while you shift, so that the other reset synchronizers
stay released. Reset synchronizer and retiming flops are in no chain, and
each chain stays in one clock domain, so no lockup latch is needed.

.. list-table::
   :header-rows: 1
   :widths: 10 40 25 25

   * - Chain
     - Flops
     - Functional clock
     - Length, clean_4
   * - 0, 2, 4, 6
     - partition N/2, chain 0
     - clk_core
     - 2,213
   * - 1, 3, 5, 7
     - partition N/2, chain 1
     - clk_adc0 to clk_adc3
     - 532
   * - 8
     - spine
     - clk_core
     - 5,996
   * - 9
     - spine
     - clk_svo
     - 598

Chain N enters on ``scan_in[N]`` (north edge) and leaves on ``scan_out[N]``
(south edge). The lengths were traced in clean_4's final netlists and are
the same as in clean_1. A shift simulation passed through every chain of
both levels in clean_4 (``scripts/scan_shift.sh``). The longest chain takes
5,996 shift cycles, 240 us at 25 MHz.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, whose pins are its TopMetal2
straps and ring. Connect your grid to them on TopMetal2. The block's grid
uses TopMetal1 and TopMetal2 over its whole area and a TopMetal1/TopMetal2
ring with 10 um sides. Inside, the partitions take their supply on TopMetal1
straps, 4 um wide at a 75.6 um pitch, from the top's TopMetal2 straps of the
same width and pitch. Keep your TopMetal2 lines 5 um from the block's ring
where they run beside it for more than 50 um (the kit's TM2.bR).

The specification allows 2% static IR drop per rail. The block shares it
out as 1.0% at the top and 1.0% in the partition, since the drops of the two
levels add.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Budget
     - VDD, clean_4
     - VSS, clean_4
     - Release
   * - tvr_top
     - 1.0%
     - 0.26%
     - 0.21%
     -
   * - tvr_part
     - 1.0%
     - 0.057%
     - 0.069%
     -
   * - Sum
     - 2.0%
     - 0.32%
     - 0.28%
     -

The top's figures rest on the partition's Liberty power and are estimates.
They are the worst drops in the IR logs of the top's first sign-off run of
clean_4 (3.16 mV and 2.51 mV at 1.2 V), which was stopped before its end.
The partition's figures are from its sign-off report (0.683 mV and
0.826 mV). The IR-drop split (``scripts/ir_split.py``) failed in clean_4,
because it reads the top's finished sign-off report.

Pins
----

The tables below are generated from each level's abstract LEF of clean_4.
Every signal pin of the top is on Metal2 (north and south edges) or Metal3
(west and east edges). The east partitions are mirrored about the vertical
axis at the top, so a partition's west edge faces the die's east edge
there.

Top level
~~~~~~~~~

.. include:: pins_tvr_top.rst

Partition
~~~~~~~~~

.. include:: pins_tvr_part.rst

Hand-off views
--------------

``make views`` writes the hand-off views of both routed levels to
``build/flow/views``. Each Liberty file is written in a session that loads
only its own corner, from the functional constraints with no driver on the
clock ports. Each SPEF is the final extraction, which is the one that
sign-off makes, with that corner's capacitance scale in its header.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``LEVEL.gds``
     - layout, SRAMs and the partition merged in
   * - ``LEVEL.lef``
     - abstract with pins, blockages and each pin's antenna areas
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing views at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C, functional mode
   * - ``LEVEL.v``
     - final netlist, without fill and other physical cells
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - parasitics with capacitance times 1.12, 1.0 and 0.88
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode, with each port budget's reference register named
   * - ``pins_LEVEL.rst``
     - pin table of the level, as in Pins above
   * - ``MANIFEST``
     - the run folder, the commit and its state, the stages' content stamps, and the result that each view was made from

Use the views as follows:

* Place ``tvr_top.lef`` and merge ``tvr_top.gds`` into your layout. The GDS
  holds the partitions and the kit's SRAMs.
* Time the block with ``tvr_top_*.lib`` in functional mode. For the
  exact figures time it flat with ``tvr_top.v``, ``tvr_part.v`` (four
  instances), each corner's SPEF of both levels and ``tvr_top.func.sdc``, as
  ``scripts/flat_timing.sh`` does.
* Use ``tvr_top.shift.sdc`` only for the tester's clock.
* Use the partition's views (``tvr_part.*``) only to time or check the block
  across its hierarchy. They are no hand-off of their own.

The top's sign-off times the partitions with their timing views, and flat
timing times both levels' netlists and parasitics together. In clean_4
they gave these worst slacks.

.. list-table:: Worst slack in ns, clean_4
   :header-rows: 1

   * - Mode and corner
     - Setup, sign-off
     - Hold, sign-off
     - Setup, flat
     - Hold, flat
   * - func, slow
     - +0.592
     - +0.113
     - +0.589
     - +0.113
   * - func, fast
     - +2.946
     - +0.002
     - +2.930
     - +0.002
   * - shift, slow
     - +22.560
     - +0.114
     - +22.488
     - +0.114
   * - shift, fast
     - +26.257
     - +0.002
     - +26.204
     - +0.002

Sign-off also timed the typical corner, with at least +2.398 ns of setup
and +0.054 ns of hold. Note that hold at the fast corner is met by only
2 ps in both modes. The partition's own sign-off of clean_4 gave +0.668 ns
of setup and +0.146 ns of hold.

The partition's timing views are not accurate enough to replace flat
timing. At the slow corner the views handed over with clean_4 read the slack
of paths across the partition's pins between 1.253 ns worse and 1.188 ns
better than flat timing for setup, and between 0.234 ns worse and 0.343 ns
better for hold (run liberty_check_2). Views written from commit 78fca39
on carry the on-chip variation derate and the top's clock slew in their
input constraints. On clean_4's results they bring every ``clk_core`` and
``adc_data`` input within 31 ps of flat timing at the slow corner and
17 ps at the fast corner (run liberty_derate_1), but they are not the views
of clean_4's hand-off, and the reset pins and the outputs still differ by
more (run records *Partition timing views against flat timing* and
*Partition views with input-slew tables*). The top's sign-off reads the
views, so sign the block off with flat timing as well.

Open items
----------

* The partition of clean_4 is signed off. Its sign-off gave SIGNOFF PASS
  on 29 checks, and SIGNOFF PASS on 30 checks with ``--release`` on the
  same results.
* The top of clean_4 is not yet signed off. Every other check of its
  sign-off that finished passed, but its LVS check stopped at the
  partition, because nothing showed that the partition's GDS was clean. Two faults caused
  this, and both were fixed after clean_4. The top's sign-off configuration
  did not name the partition's own sign-off run (commit 539ca3a), and the
  views stage wrote the partition's GDS again after the partition's
  sign-off (commit 882c68c). The top's DRC did not finish in clean_4 (run
  record *Fourth clean make signoff*).
* The partition's utilization is 52.2% once routed, above the 50 to 52%
  window of the floorplan check. The fix is made but has not yet run in a
  clean ``make signoff``.
* The partition's timing views still fail the Liberty check. Since commit
  78fca39 every ``clk_core`` and ``adc_data`` input agrees with flat timing
  within 31 ps at the slow corner and 17 ps at the fast corner, but the
  reset pins and the outputs do not. At the slow corner ``rst_core_n``
  reads setup up to 1.621 ns worse and ``rst_adc_n`` 1.227 ns better than
  flat timing, and the outputs differ by up to 0.171 ns (run
  liberty_derate_1 on clean_4's results).
* The routed repair moves paths that it does not change by more than the
  10 ps aimed for. On clean_3's top the setup slack of such paths moved by
  24.5 ps at the median and by up to 327.2 ps at the slow corner (run
  clk_delay_2, run record *Incremental routing in the routed-database
  repair*). It was not measured on clean_4. Sign-off and flat timing read
  the final extraction, so the slacks above include it.
* The release run's clock and IR-drop figures are still to be filled in
  above, and the pin tables regenerated from its LEFs.
* The block's own timing views (``tvr_top_*.lib``) were not compared with
  flat timing.
* The top's IR drop rests on the partition's Liberty power, so it is an
  estimate, and the IR-drop split has not yet run on a finished top
  sign-off.
