Design review
=============

The plan was reviewed against the requirements before design work started,
by reviewers who had no part in it. Each finding below is a case that they
worked through and that failed on the plan as it then stood. The table keeps
the fix and the test or run that covers it. A second set of cases (R2-1 to
R2-4) came from a later reading of the plan and the requirements.

"Covered by" names a testbench run (tb/tvr_tb.sv, run name as in
design.json) or a flow run in runs/. A row whose test does not exist yet says
so.

.. list-table::
   :header-rows: 1
   :widths: 6 8 28 28 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - The 24-bit stripe index wraps about every 20 s. A window that holds
       indices just below 2^24 and then 0 to 31 fits a huge negative velocity.
     - Position is the lane position less the epoch's, modulo 2^24 and
       sign-extended.
     - Run ``test=wrap`` (STRIPE_PRESET near 2^24), fits compared with the
       model.
   * - DR-2
     - high
     - Rebuilding the sums from the stamp SRAM in idle cycles takes about 960
       cycles while new stamps replace slots already read, so the rebuilt
       set describes the wrong 64 stamps.
     - No rebuild. Two sum sets, the young one taking over once the window
       has turned over (specification, Fit solver).
     - Every run with more than 256 stamps a band (``test=workload``), and the
       solver's unit bench (tests/solver), which passes several hand-overs.
   * - DR-3
     - high
     - One shared multiplier needs 45 to 55 cycles a stamp. With both bands
       stamping in the same cycle, the second fit reaches the partitions 113
       to 116 cycles after its stamp time.
     - One lane per band with its own multiplier, 64 cycles a stamp. The 100
       cycles are counted from the stamp's own time value.
     - Every bench run checks that each fit reaches the partitions within
       100 core cycles of its stamp time, on the model's log, and compares
       the design's fit timing with the model's cycle by cycle through
       FIT_STAT reads and the output words. The solver's unit bench checks
       every result at exactly 64 edges after capture. An assertion in the
       RTL was removed, because it fired on the random state before the reset
       in gate-level runs.
   * - DR-4
     - medium
     - With a short read delay the fit used for a block depends on solver
       contention, and with a long delay a partition needs many stored fits.
     - A block takes the fit present when the synchronized write count first
       passes it, kept in an 8-entry velocity file. D is 128 to 256.
     - ``test=workload`` (D = 128, 90 MHz), ``test=slow`` (D = 256 at 60 and
       90 MHz).
   * - DR-5
     - medium
     - Stamp 64 is written into slot 0 before slot 0 is read, so stamp 0 never
       leaves the window.
     - The leaving slot is read before the new stamp is written.
     - Model comparison from the 65th stamp on in every long run.
   * - DR-6
     - high
     - The tape stops for 1 s with clk_svo running. The first new stamp joins
       63 old ones and the fit is wrong for 56 stamps while det_valid is high.
     - An idle count reaching the fit timeout empties the lane. The broadcast
       is invalid past the same timeout.
     - Run ``test=tape_stop``.
   * - DR-7
     - high
     - A step of 0.70 at 90 MHz falls behind the writer. After about 63 us
       port B reads the word that port A is writing, with det_valid high.
     - Lag limit of 512 - TAPS - 8 samples. An overrun drops det_valid, sets
       a sticky status and irq, and follows the writer D samples behind.
     - Run ``test=overrun``.
   * - DR-8
     - high
     - rst_core_n alone with clk_svo running: a stamp in flight is accepted
       after the release with a time from before it, and the time base's
       clear is sampled in clk_svo as a mixed Gray value.
     - The core reset is synchronized into clk_svo and each clk_adc and clears
       the far side of those crossings. The band enable crosses through a
       synchronizer.
     - Runs ``test=resets`` and ``test=reset_sweep``.
   * - DR-9
     - medium
     - In shift mode the retiming flops are scan flops behind the test-mode
       bypass, so shifting a 0 through one resets its region.
     - The bypass acts at the output of each retiming flop, and reset
       synchronizer and retiming flops are kept out of the chains.
     - Scan shift simulation through every chain (``scripts/scan_shift.sh``),
       all ten chains intact on the final netlists (run top_route_6).
   * - DR-10
     - medium
     - With the stamp SRAMs at mid-height of the spine, about 370 tracks pass
       beside u_stamp_ram0 against about 368.
     - Stamp SRAMs and solver in the north of the spine, so only the write
       bus and the clock and reset trunks pass them.
     - Global route of the top. It overflowed beside and over the SRAMs in
       runs top_route_1 and top_route_2 and has none from run top_route_4
       on, with the SRAMs upright against the spine's sides (see below).
   * - DR-11
     - medium
     - The solver cannot hold a 36-bit multiplier, its sums and temporaries in
       7,000 cells.
     - Solver budgeted at 10,000 cells in two lanes, the top at about 15,000.
     - Cell count by module at the first synthesis, in runs/.
   * - R2-1
     - medium
     - The sample period measured over one 64-sample block is 85 or 86 core
       cycles against 85.33, so the step alternates and outputs wander by up
       to 0.75 sample.
     - The period is measured over 16,384 samples (256 blocks) and starts from
       a programmed nominal period after each restart.
     - ``test=workload`` reads PSTAT.period after the first measurement.
   * - R2-2
     - medium
     - One missed servo stripe leaves every later stamp one stripe short, and
       the fit is up to 6% off for many stamps while marked valid.
     - The lane compares each gap with the last single-stripe interval, adds
       the missed stripes to its position, and empties its window when the
       count is uncertain.
     - Run ``test=tape_stop`` includes a weak peak, FIT_VEL checked before and
       after.
   * - R2-3
     - high
     - A quad reset's status falls asynchronously into running clk_core logic,
       so read-side flops can disagree about it.
     - Every reset status passes two plain clk_core flops before use, and the
       write count and stamp request cross with one more stage than the
       status, so the status always arrives first.
     - Run ``test=resets`` asserts rst_adc0_n at several phases of clk_core.
       The two-flop structure is checked by the crossings check at sign-off.
   * - R2-4
     - medium
     - A servo stop leaves new blocks without a step, the read position stops,
       and a false overrun repeats every 4 us.
     - While a block has no valid velocity the read position follows the
       writer D samples behind without an overrun, and output resumes at the
       first sample of the first block with a valid velocity.
     - Run ``test=stop_svo`` checks that STATUS.overrun stays 0.

Two further observations were checked and left as they were. The B_DOUT
capture path has about 0.8 ns of slack at the slow corner only while B_CLK is
not later than the read registers' clock, so the clock tree must keep that
order. The restart chain at D = 384 and 60 MHz left almost none of the 800
cycles, which the range of D (at most 256) removes.

Changes to the plan since the review
------------------------------------

These changes to the plan came from the layout runs, and none was put through
a second review of the same kind:

* The lane takes 64 core cycles a stamp instead of at most 60. The bench
  measures at most 85 core cycles from a stamp's time value to the fit at the
  partitions, inside the 100 required.
* Synthesis before RTL freeze gave about 30,300 cells a partition (Farrow
  lanes of about 2,600 cells each at TAPS 4, because the kit has no
  full-adder cell) and about 42,500 at the top (two 33 x 33 multipliers and
  the normalized arithmetic of the solver), against the specification's
  estimates of 15,000 and 14,000. TAPS 4 is the smallest accepted value. The
  partition outline and the die were recomputed from these areas (see
  *Floorplan, clocking and power*).
* The stamp SRAMs stand upright against the spine's sides instead of lying
  across it, because global routing overflowed beside and over them (runs
  top_route_1 and top_route_2). The partition pins behind them reach the
  spine over them on Metal5.
* The partition outline was recomputed from the first routed partition's area
  to 1,295.04 x 1,296.54 um, and the die to 3,744.96 x 2,710.26 um.
* The partition times its clk_adc inputs from the edge at its pin and repairs
  their hold inside, because the top has no clk_adc tree in front of it.
* The top synthesizes its adders with Han-Carlson carry networks instead of
  the flow's Kogge-Stone ones: 40,680 cells without buffers and ties against
  42,546, under the 42,000 that the specification's limit allows (sign-off
  of run top_route_6).
