Integration notes
=================

Revati-TVR is one block per chip. It takes the four AFE quads' sample words
on the west and east edges, the two servo bands and the register port on the
north edge, and sends the resampled tracks to the detectors on the south
edge. The formatter's write bus passes through it from north to south in
exactly two core cycles and carries no function of the block.

Clocks and resets
-----------------

Connect clk_core to the chip PLL's 120 MHz output, each clk_adcN to its
quad's sample clock, and clk_svo to the servo AFE's clock. The sample clocks
may run at 90 or 60 MHz and must never be faster than clk_core. Each clock
may stop while its reset is asserted.

Every reset is active low and may be asserted at any time. Hold each one for
at least 100 ns (rst_core_n, rst_svo_n) or 4 cycles of its sample clock
(rst_adcN_n). Release them in any order. When you power a quad down, assert
its reset before you stop its clock, and release it after the clock runs
again. The partition's read side then restarts by itself.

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

Scan
----

In shift mode, drive scan_en and test_mode to 1 and clk_test on every clock
port. The block has ten chains (interface, Top-level ports). Each chain stays
in one clock domain, and reset synchronizer and retiming flops are not in
any chain. In test_mode, rst_core_n drives every core region's reset
directly.

Physical views
--------------

The block is 3,744.96 x 2,710.26 um. Its supply enters on the TopMetal2
ring and straps (VDD and VSS), and every signal pin is on Metal2 (north and
south edges) or Metal3 (west and east edges). The block's own grid takes
TopMetal1 and TopMetal2 over its whole area. Keep your TopMetal2 lines 5 um
from its ring where they run beside it for more than 50 um.

``make views`` writes the hand-off views of the block and of its partition
to ``build/flow/views``: GDS, LEF, Liberty at the slow, typical and fast
corners (each written in a session of its own), the final netlist, SPEF,
and the constraints of each mode as the layout resolves them. Time the block
with its functional constraints, and use the shift constraints only for the
tester's clock.
