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

Figures marked clean_1 come from the first clean ``make signoff`` (run
clean_1, commit 9525ecd), which is not signed off at the top (see Open
items). The release run fills in the columns that are left open.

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
   * - clk_core, clean_1
     - 8.333
     - 2.986 to 3.763
     - 3.362
     - 0.777
     - 1.408 to 1.712
     - 1.483
     - 0.304
   * - clk_adcN, clean_1
     - 11.111 (16.667 at 60 MHz)
     - 1.322 to 1.591
     - 1.488 to 1.496
     - 0.262
     - 0.603 to 0.751
     - 0.640 to 0.643
     - 0.145
   * - clk_svo, clean_1
     - 25.0
     - 2.173 to 2.379
     - 2.345
     - 0.206
     - 0.997 to 1.114
     - 1.022
     - 0.118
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
measured flat on clean_1 as the constraints measure it. The port budgets
below are counted from it.

In clean_1 the ``clk_core`` skew misses its limit by 0.077 ns at the slow
corner, because of one late register in the register file (see Open items).
Inside the partition alone, from its own clock pins with an ideal edge,
``clk_core`` reaches its sinks in 1.946 to 2.249 ns and ``clk_adc`` in 1.342
to 1.598 ns at the slow corner (0.835 to 1.009 ns and 0.580 to 0.717 ns at
the fast corner, clean_1). Every SRAM's read clock (``B_CLK``) arrives at
least 0.011 ns ahead of its read registers in the flat clean_1 measurement,
as the design requires.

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
and D = 256 it is about 552 cycles. The sign-off bench of clean_1 measured
at most 536 core cycles over its stop and restart runs. The partition needs
no register write to rejoin.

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
that register a clock that is balanced to the block's mean insertion in the
Clocks table, or take the difference off the budget. Inputs are timed with
a ``sg13g2_buf_2`` driver and outputs with a 20 fF load, with 5% on-chip
variation.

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
     - Length, clean_1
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
(south edge). The lengths were traced in clean_1's netlists, and a shift
simulation passed through every chain of both levels
(``scripts/scan_shift.sh``). The longest chain takes 5,996 shift cycles,
240 us at 25 MHz.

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
     - VDD, clean_1
     - VSS, clean_1
     - Release
   * - tvr_top
     - 1.0%
     - 0.27%
     - 0.21%
     -
   * - tvr_part
     - 1.0%
     - 0.074%
     - 0.064%
     -
   * - Sum
     - 2.0%
     - 0.34%
     - 0.28%
     -

The top's figures rest on the partition's Liberty power and are estimates.
They are the top sign-off log's worst drops (3.24 mV and 2.57 mV at 1.2 V),
and the partition's are from its sign-off report. ``scripts/ir_split.py``
was not run on clean_1, because the top's sign-off did not finish.

Pins
----

The tables below are generated from each level's abstract LEF. Every signal
pin of the top is on Metal2 (north and south edges) or Metal3 (west and east
edges). The east partitions are mirrored about the vertical axis at the top,
so a partition's west edge faces the die's east edge there.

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

The partition's timing views are not accurate enough to replace flat
timing. At the slow corner of clean_1 they read the slack of paths across
the partition's pins up to 0.5 ns better than flat timing on the spine's
inputs and up to 1.7 ns on the sample and scan inputs (run record
*Partition timing views against flat timing*). The top's sign-off reads
the same views, so sign the block off with flat timing as well.

Open items
----------

* The top of clean_1 is not signed off. Its sign-off failed one output
  (``scan_out[3]`` from ``u_part1``, setup -0.121 ns at the slow corner),
  and the flat check failed hold by up to 0.086 ns and ``clk_core`` skew by
  0.077 ns (run record *First clean make signoff*).
* The release run's clock, IR-drop and pin figures are still to be filled
  in above, and the pin tables regenerated from its LEFs.
* The partition's timing views differ from flat timing by more than 20 ps
  on most boundary paths, so the Liberty check fails. Their constraints do
  not depend on the input slew, and with the views the top's budgets on
  ``clk_adcN`` name no reference register, so they count from 1.3 ns
  earlier than in flat timing.
* The block's own timing views (``tvr_top_*.lib``) were not compared with
  flat timing.
* The top's IR drop rests on the partition's Liberty power, so it is an
  estimate.
