Stop and restart record
=======================

The testbench stops each sample clock and the servo clock in turn while the
others run, and compares every output word with the reference model. The
figures below are from the bench runs of commit d854c8f (``signoff run
signoff/tvr_top.toml --only bench``), RTL simulation in Verilator. No
gate-level run of these cases has passed yet.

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
