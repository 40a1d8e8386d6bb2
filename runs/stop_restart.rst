Stop and restart record
=======================

The testbench stops each sample clock and the servo clock in turn while the
others run, and compares every output word with the reference model. The
figures below are from the bench runs of commit d854c8f (``signoff run
signoff/tvr_top.toml --only bench``), RTL simulation in Verilator. The same
cases also pass on the netlists of both levels, as *Gate-level runs* below
gives.

In ``test=stop_adc`` each quad in turn has its reset asserted, its clock
stopped and restarted, and its reset released. det_valid returns within the
800 core cycles required::

    23465.974 ns  restarting clk_adc0
    25130.185 ns  det0_valid back 193 core cycles after the release
    36321.404 ns  det1_valid back 192 core cycles after the release
    48179.263 ns  det2_valid back 192 core cycles after the release
    59203.822 ns  det3_valid back 192 core cycles after the release
      det words  17574 passed, 0 failed

In ``test=slow`` a quad at 60 MHz with D = 256 returns after 535 core cycles
and one at 90 MHz after 362.

In ``test=stop_svo`` clk_svo stops past the fit timeout, once without and
once with rst_svo_n. The partitions hold det_valid low and follow their
writers, STATUS.overrun stays 0, irq stays low with the overrun enables on,
and output resumes as the model predicts::

      det words  14320 passed, 0 failed
      total      75558 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Case
     - Required
     - Measured
   * - Restart of clk_adc0 to clk_adc3 at 90 MHz, D = 128
     - 800 core cycles
     - 192 to 193
   * - Restart at 60 MHz, D = 256
     - 800 core cycles
     - 535
   * - Output words compared in the stop and restart runs
     - bit-exact
     - 31,894, no mismatch

Gate-level runs
---------------

Sign-off's gatesim check runs every bench run on the synthesized and on the
final netlist, each from three random start states (``seed1`` to ``seed3``)
and from all ones. At the partition (run part_route_3, commit c074312, out
folder part_full5) the partition's netlist stands in all four places under
the top's RTL. At the top (run top_route_6, commit 098b929, out folder
top_full6) the top's netlist runs with the partitions as RTL, because
sign-off simulates a hardened block at the top as its RTL. No run has
simulated both levels' netlists together. Cells are simulated from their
Liberty functions without delays, so these runs check function, not timing.

Both checks passed all 24 items, the 12 bench runs on each netlist
(part_full5 first, then top_full6)::

    PASS  gatesim      24 of 24 items passed, 1435 s
    PASS  gatesim      24 of 24 items passed, 325 s

From top_full6, final netlist, ``test=stop_adc`` from ``seed2``::

    24371.882 ns  det0_valid back 193 core cycles after the release
    36054.748 ns  det1_valid back 191 core cycles after the release
    47920.940 ns  det2_valid back 192 core cycles after the release
    59837.130 ns  det3_valid back 192 core cycles after the release
      det words  17720 passed, 0 failed
    BENCH PASS

From part_full5, final netlist, ``test=slow`` from all ones::

    56364.948 ns  det0_valid back 536 core cycles after the release
    66856.195 ns  det2_valid back 363 core cycles after the release
      det words  17108 passed, 0 failed
    BENCH PASS

Each case ran eight times at each level (two netlists, four start states).
Both netlists of both levels gave the same figures from the same start
state.

.. list-table::
   :header-rows: 1

   * - Case
     - Required
     - Each netlist of part_route_3 and top_route_6, four start states
   * - ``test=stop_adc``, restart at 90 MHz, D = 128
     - 800 core cycles
     - 191 to 193, 17,528 to 17,720 words a run, no mismatch
   * - ``test=slow``, restart at 60 MHz, D = 256
     - 800 core cycles
     - 534 to 536 (90 MHz quad 362 to 363), 17,108 to 17,111 words a run,
       no mismatch
   * - ``test=stop_svo``
     - bit-exact
     - 14,320 to 14,332 words a run, no mismatch
