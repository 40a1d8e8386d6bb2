Surviving mutants of the top
============================

Sign-off's mutant check on the top (run top_full6, signoff 1.6d, default
draw) passed its bars with four survivors among the 30 mutants drawn over all
modules and one among the 20 in control logic. Its own proofs left them
undecided, so each was answered here by hand. None of the four in the draw
over all modules can be caught by a better test: three change no output,
which a SymbiYosys proof now shows, and the fourth changes a sum only for
operands that the lane's schedule never feeds to a sum that it uses, which is
proved for the adder but only argued for the schedule.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Where its change goes
     - Answer
   * - 0: ``u_fit_solver.u_lane0.u_window.last_pos[15]`` stuck at 1
     - Bits 23 to 10 of the lane position and of the stamp SRAM's write
       data. The lane reads back only bits 9 to 0 of a word.
     - Proved: ``tests/mutants/last_pos.sby``
   * - 14: ``u_fit_solver.u_lane1.u_adder.u_normalize.found[806]`` stuck
       at 1
     - The shift count of a sum whose leading sign change lies below bit 14
       of the 66-bit total
     - Proved for the adder with zero or normalized operands:
       ``tests/mutants/normalize_found.sby``. The schedule part is argued
       below, so the mutant stays a survivor.
   * - 24: ``u_part0.u_wptr.wcount`` never reset
     - The write count in the part of a cycle between the core reset's
       assertion and the next clk_core edge, while the read side is in
       reset
     - Proved: ``tests/mutants/wcount_reset.sby``
   * - 27: ``u_stamp_cdc0.u_drop_sync.stage1`` inverted
     - The synchronized drop toggle is inverted, which the edge detector
       does not see, and a single extra edge at the first clk_core edge
       after the core reset, while the servo reset status is still
       asserted and masks stamp_drop
     - Proved: ``tests/mutants/drop_sync.sby``
   * - 102 (control): ``u_part2.u_core_status_adc.stage1`` never reset
     - The block stamp file of quad 2 leaves reset one clk_adc edge early
       after a core reset
     - Not answered, see below

Proofs
------

Each proof is a small miter: two copies of the RTL module that holds the
mutant, on the same inputs, with the mutation put into one copy by Yosys's
``mutate`` on the cell that sign-off names. Every output of the copies is
compared in every step. The inputs are free, so every order of clocks,
resets and data is covered, and both copies start from zeros, as sign-off's
own proofs do. Where k-induction is used, the miter also asserts that the
copies' registers and clock-gate latches agree, so that the property is
inductive. ``tests/mutants/run.sh`` runs the four proofs and fails when one
fails, ends undecided or runs past 600 s. ``tests/mutants/bad_input.sh``
runs each proof on a mutation that does reach an output and expects a
counterexample there.

.. list-table::
   :header-rows: 1

   * - Proof
     - Scope
     - Engine
     - Result
     - Bad input and its counterexample
   * - last_pos
     - tvr_fit_window, two clocks through its clock gates. The mutant copy
       reads free values in bits 23 to 10 of the SRAM word, which it wrote
       differently.
     - smtbmc z3, k-induction, depth 4
     - proved, 2.7 s
     - ``last_pos[5]`` stuck at 1: outputs differ in step 0
   * - normalize_found
     - tvr_fit_adder with operands that are zero or have their top two bits
       unequal, and y_zero set exactly for a zero y
     - smtbmc z3, k-induction, depth 6
     - proved, 2.0 s
     - ``found[828]`` stuck at 1: sums differ in step 4. The same mutant
       with free operands: sums differ in step 4.
   * - wcount_reset
     - tvr_wptr_sync feeding tvr_phase with its step unit. Each copy reads
       the block stamp file by its own entry, from one free file.
     - smtbmc z3, k-induction, depth 4
     - proved, 3.5 s
     - ``quad_stage2_n`` never reset: outputs differ in step 4
   * - drop_sync
     - tvr_stamp_cdc with the top's core and servo reset synchronizers,
       retiming and servo reset status
     - abc pdr, both clocks free
     - proved, 1.4 s
     - the servo reset status held at 0 in both copies: stamp_drop
       differs in step 1

The lines that the scripts printed::

    last_pos proof: Add output constant 1 at last_pos_miter.$driver$u_mutant.last_pos.Q[15].
    last_pos proof: proved
    normalize_found proof: Add output constant 1 at normalize_miter.$544.Y[0].
    normalize_found proof: proved
    wcount_reset proof: Add input constant 1 at wcount_miter.$driver$u_mutant.wcount.ALOAD[0].
    wcount_reset proof: proved
    drop_sync proof: Add output inverter at drop_sync_miter.$driver$u_mutant.u_drop_sync.stage1.Q[0].
    drop_sync proof: proved
    mutant proofs: 4 passed, 0 failed
    ...
    failed assertion drop_sync_miter.drop_equal at drop_sync_miter.sv:104.5-104.51 step 1
    mutant proofs bad_input: 6 passed, 0 failed

A miter covers the module that holds the mutant and the logic that the
mutant's change reaches. The change leaves that scope only through the
compared outputs: ``last_pos`` is read only by the window, ``wcount`` only by
tvr_phase and the stamp file's read select, and ``drop_sync`` only by the
drop detector inside tvr_stamp_cdc. This was read from the RTL and is not
part of the proofs.

The schedule argument for mutant 14
-----------------------------------

With normalized operands, a sum is either zero or at least 2^31 in the
66-bit total, because operands whose exponents differ by at most one cancel
only in multiples of 2^31, and farther ones leave at least 2^61. Its leading
sign change then lies at bit 30 or above, and the stuck group (bits 15 to 13)
is never reached. Only a sum that the lane writes to a register, chains into the next
add or hands to the divider can reach an output. In the schedule a product
reaches the adder three steps after its entry and a sum leaves it four steps
after its own. These are the adds that the lane uses, and every operand of
them comes from a normalizer, a register written from one, or a product of
two such values:

.. list-table::
   :header-rows: 1

   * - Add at step
     - x
     - y, the product of step
     - Used at step
   * - 16, 18, 20
     - H (products of 11, 14, 16)
     - 13, 15, 17
     - 20, 22, 24 (bank writes)
   * - 21, 22
     - G (product of 12)
     - 18, 19
     - 25, 26 (bank writes)
   * - 25
     - H (product of 20)
     - 22
     - 29 (bank write)
   * - 28
     - H (product of 23)
     - 25
     - 32 (chained)
   * - 32
     - sum of 28
     - 29
     - 36 (divider)
   * - 36, 37
     - H (product of 31), G (product of 32)
     - 33, 34
     - 40, 41 (chained)
   * - 40, 41
     - sums of 36, 37
     - 37, 38
     - 44, 45 (G and bank writes)
   * - 49
     - G (sum of 40)
     - 46
     - 53 (bank write)

The products of integer terms (steps 3 to 10, 21, 24, 27, 39, 40 and 42 to
44) feed the window sums and reach the adder only in adds whose sums nothing
takes. The table, and the claim that a product of two normalized mantissas
is normalized and flagged zero exactly when it is zero, were read from the
schedule, the multiplier and the lane's latencies, not proved. Mutant 14
therefore stays a survivor.

Mutant 102
----------

Mutant 102 is not answered here and was not proved. After a core reset the
partition's read side stays disabled until its enable is written again, and
it reads a block's stamp entry only at that block's take. The early entry
can only be the one written at the second clk_adc edge after the release,
whose take falls before any write can enable the read side, and the entry is
written again eight blocks later.

Before and after
----------------

The sign-off run of bench and mutants after this work (``signoff run
signoff/tvr_top.toml --only bench,mutants -j 2``, 79 s bench and 748 s
mutants) gave the same verdicts, because the project's proofs do not enter
sign-off's count::

    PASS  mutants      2 of 2 items passed, 748 s
        note: survivor 0 (all): rtl/tvr_fit_window.sv:355: u_fit_solver.u_lane0.u_window.last_pos[15] stuck at 1 (Yosys's $aldff, pin Q, bit 15 of 24)
        note: survivor 14 (all): rtl/tvr_fit_normalize.sv:42: u_fit_solver.u_lane1.u_adder.u_normalize.found[806] stuck at 1 in 'found[level-1][2*group+1] | found[level-1][2*group]', in the logic of u_fit_solver.u_lane1.u_adder.u_normalize.found
        note: survivor 24 (all): rtl/tvr_wptr_sync.sv:36: u_part0.u_wptr.wcount is never reset
        note: survivor 27 (all): rtl/tvr_sync2.sv:14: u_stamp_cdc0.u_drop_sync.stage1 inverted
        note: survivor 102 (control): rtl/tvr_reset_sync.sv:12: u_part2.u_core_status_adc.stage1 is never reset

.. list-table::
   :header-rows: 1

   * - Survivors
     - top_full6
     - After this work
   * - Draw over all modules (bar: 26 of 30 caught)
     - 4
     - 4, of which 3 proved to change no output
   * - Control logic (bar: 14 of 20 caught)
     - 1
     - 1, not answered
   * - Proved or argued here
     - none
     - 0, 24 and 27 proved; 14 proved for the adder, argued for the schedule

No bench run was added or changed, so the bench time is unchanged. The
proofs depend on the draw only through the mutant they name. A new draw
(``--seed``) needs its survivors answered again.
