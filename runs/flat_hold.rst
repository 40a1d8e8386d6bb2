Flat hold misses of clean_1
===========================

The flat timing check (``scripts/flat_timing.sh`` at commit 3415ea7) failed
hold on the routed results of run clean_1 (commit 9525ecd), although
sign-off had passed hold on both levels. Run flat_hold timed the same
netlists and SPEF files again, traced every failing endpoint with its clock
paths expanded, and set each path beside sign-off's report of the same
database. No constraint was changed. The check printed::

    flat_timing tvr_top func slow: setup WNS 0.054 TNS 0.000 (0 failing), hold WNS -0.022 TNS -0.088 (4 failing) ns, FAIL
    flat_timing tvr_top shift slow: setup WNS 22.215 TNS 0.000 (0 failing), hold WNS -0.022 TNS -0.110 (5 failing) ns, FAIL
    flat_timing tvr_top shift fast: setup WNS 26.064 TNS 0.000 (0 failing), hold WNS -0.099 TNS -0.099 (1 failing) ns, FAIL

Two paths fail. Each partition's ``u_ram_hi/u_macro/A_DIN[27]``, written
from ``u_write/write_data[59]`` through a hold buffer, misses by 0.022 ns at
the slow corner in both modes. The removal check of
``u_core_reset_sync/stage1`` from ``rst_core_n`` misses in shift mode, by
0.022 ns at the slow corner and 0.099 ns at the fast one.

SRAM write port
---------------

The path lies inside the partition, and sign-off's partition run gives it
+0.0215 ns. The flat check differs from that run in the cells' Liberty
views, not in the top. The check reads the kit's copy of the standard-cell
views (revision 0.1.4), while the flow and sign-off read the copy in the
ORFS platform (revision 0.1.3). The later revision gives each input pin a
wider capacitance range, for example 14.5 to 17.3 fF at the A pin of
``sg13g2_buf_16`` against 15.6 to 16.2 fF, and the timer takes the low end
on early paths and the high end on late ones. The write register's clock and
the SRAM's ``A_CLK`` part at the ``clk_adc`` port, one through the register
tree and the other through the ten delay buffers ahead of the SRAM, so no
common path gives the difference back. The launch moves 27 ps earlier and the
capture 14 ps later.

The top adds little. It has no ``clk_adc0`` tree, and its port reaches the
partition's pin over 5.1 fF and 17.5 ohm of wire. The partition's SDC drives
its clock ports with ``sg13g2_buf_2``, as the top's SDC drives its own, so
the partition already models the slew that the top delivers (0.363 ns at
sign-off, 0.373 ns flat with the kit's views). The top's wire costs 1.8 ps.

.. list-table:: ``A_DIN[27]`` hold at the slow corner, functional mode, in ns
   :header-rows: 1

   * - Timing
     - Cells' views
     - Port slew
     - Data at ``A_DIN``
     - ``A_CLK``
     - Slack
   * - Sign-off, partition alone
     - platform
     - 0.363
     - 2.5586
     - 1.6643
     - +0.0215
   * - Flat check's loader, partition alone
     - platform
     - 0.363
     - 2.5586
     - 1.6643
     - +0.0215
   * - Flat check's loader, partition alone
     - kit
     - 0.355 early, 0.370 late
     - 2.5315
     - 1.6784
     - -0.0197
   * - Flat, ``u_part0``
     - kit
     - 0.373 early, 0.388 late
     - 2.5485
     - 1.6972
     - -0.0215
   * - Flat, worst partition (``u_part3``)
     - platform
     -
     -
     -
     - +0.019

Reset removal in shift mode
---------------------------

In shift mode the reset ports are timed on ``clk_test`` with a minimum input
delay of 0.0 ns from the register nearest the mean clock arrival. The path
is the port, its input buffer and the synchronizer's first flop, all at
the top. The constraint and the circuit are the same in both timings, but
the reference register is not. Sign-off times the top with the partitions
as timing views and takes the mean over the top's own registers. The flat
check resolves the same SDC over every register of both levels, and in
shift mode ``clk_test`` reaches each partition's ``clk_adc`` registers
straight from the ports, 1.36 to 1.62 ns after the edge at the slow corner,
against 3.07 to 3.84 ns for ``clk_core`` (clock tree check, kit's views).
The mean then falls earlier, and the reset must arrive that much later.

.. list-table:: ``u_core_reset_sync/stage1`` removal in shift mode, in ns
   :header-rows: 1

   * - Timing
     - Corner
     - Reference register
     - Reference
     - Stage clock
     - Slack
   * - Sign-off, top
     - slow
     - ``u_fit_solver/u_lane1/u_sums/g_set[0].g_sum[3].sum[9]``
     - 3.2634
     - 3.5338
     - +0.3615
   * - Flat, kit's views
     - slow
     - ``u_part3/u_phase/position[19]``
     - 2.914
     - 3.561
     - -0.022
   * - Sign-off, top
     - fast
     - ``u_fit_solver/u_lane1/u_window/last_time[30]``
     - 1.4174
     - 1.5457
     - +0.0639
   * - Flat, kit's views
     - fast
     - ``u_part1/u_wptr/u_count_sync/q[2]``
     - 1.276
     - 1.563
     - -0.099
   * - Flat, platform's views
     - fast
     - ``u_part1/u_wptr/u_count_sync/q[2]``
     - 1.298
     - 1.546
     - -0.056

The same move works the other way on the ``clk_adc`` ports. The top has no
``clk_adc`` register, so the top times those ports from the ideal edge,
while the flat check counts them from a partition register 1.4 ns later.
That hides the output setup miss at ``scan_out[3]`` that sign-off lists.

Fix
---

Both fixes belong in the flat check, and neither changes the design. The
check must read the standard-cell views of the ORFS platform, which the
flow and sign-off read. That copy writes a complement after its signal
(``SCE'``), so the check's reader of next-state functions must accept that
form, and the bad-input test's planted fault must match it. The check must
also take the top's port budgets as the routed top resolves them, for
example from the hand-off constraints that ``make views`` writes with the
reference register named, instead of resolving them again over both levels.
No stage of either level needs to run again. The flat check is then run again
on clean_1's results.

The runs below used a copy of the platform's views with each complement
rewritten in front of its signal (``!SCE``), through the check's
``FLAT_CELL_LIBERTY`` switch, and, in the last column, the top's hand-off
constraints of clean_1 in place of the committed top SDC.

.. list-table:: Flat check on clean_1's results, worst slack in ns (failing endpoints)
   :header-rows: 1

   * - Check
     - Kit's views, committed SDC
     - Platform's views, committed SDC
     - Platform's views, hand-off SDC
   * - func slow hold
     - -0.022 (4)
     - +0.019
     - +0.019
   * - func fast hold
     - +0.002
     - +0.034
     - +0.034
   * - shift slow hold
     - -0.022 (5)
     - +0.019
     - +0.019
   * - shift fast hold
     - -0.099 (1)
     - -0.056 (1)
     - +0.034
   * - func slow setup
     - +0.054
     - +0.251
     - -0.260 (1, ``scan_out[3]``)

The reset removal reads +0.35 ns at the slow corner and +0.06 ns at the fast
one with the hand-off constraints, against sign-off's +0.3615 and +0.0639.

Not checked
-----------

A copy of the check that reads the platform's views and accepts ``SCE'``
was run once, in shift mode at the fast corner, and gave the same -0.056 ns
as the rewritten views. Its bad-input test, with the planted fault changed
to match the platform's form, failed every bad input as it must. Reading the
hand-off constraints was tried only through a copy of the check with the
SDC's path changed by hand, and was not written as a change to the check. Those
constraints name a reference register that the views session picked before
any parasitics were read, which can differ from sign-off's by some tens of
picoseconds (run record *RC correlation with sign-off*).

The write port's +0.0215 ns at sign-off is less than the routed repair's
0.05 ns margin. The repair ended at +0.051 ns and the full reroute after it
moved the path. The kit's later views would fail it. With the kit's views
the flat setup of ``u_fit_solver/u_lane0/u_window/since_high`` reads 0.054 ns,
against 0.42 ns with the platform's views and 0.4225 ns at sign-off.

Flat with the hand-off constraints, ``scan_out[3]`` misses by 0.260 ns,
0.139 ns more than sign-off's -0.121 ns with the partition's timing view.
That difference was not traced. The ``clk_core`` skew of the clock tree
check is 0.776 ns with the kit's views and 0.770 ns with the platform's, so
the views do not explain that miss.
