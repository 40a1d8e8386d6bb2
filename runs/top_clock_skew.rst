Top clk_core skew
=================

The flat clock tree check failed on clean_1 with a clk_core skew over its
0.7 ns limit. This record traces the cause and tries a fix on the top's
clock tree stage. It was measured with the flat checks of commit 3415ea7 on
clean_1's final netlists and parasitics (commit 9525ecd), and the tree was
built again from clean_1's placed top (``3_place.odb``) with that commit's
flow. Detailed routing was not run.

Cause
-----

The flat check gave the same miss as clean_1's own run::

    clock_tree tvr_top slow clk_core: 14877 sinks, insertion 3.066 to 3.842 ns, skew 0.776 ns, limits 5.1 and 0.7 ns, FAIL; earliest u_part1/u_window/window[3][46]$_SDFF_PP0_/CLK, latest u_regfile/g_nom_period[1].u_nom_period/q[8]$_DFF_PN1_/CLK

The late register is not alone. At the slow corner the partitions' 8,872
sinks lie between 3.066 and 3.438 ns, and the top's 6,003 sinks lie between
3.330 and 3.842 ns. Each of the top's 97 clock gates has a tight subtree
(most within 0.03 ns), but the gates' groups are spread over 0.5 ns, and
each sink sits 24 to 30 ``sg13g2_buf_16`` stages below the port. The tree
builder puts the partitions' pins, the stamp SRAMs and the clock gates on
one coarse tree, then pads every branch to the partitions' pins plus the
abstract's insertion (1.49 to 1.79 ns) with chains of up to 16 delay
buffers. The latest group, ``g_nom_period[1]``, has 14 of them in front of
its gate.

The spread is already in the flow's own view after the tree, so neither
routing nor the routed-database repair made it. That repair touched no
clk_core branch above these gates (it buffered four far flops). The builder
takes the large gated subtrees for slower than they are: the 309-sink adder
groups got the fewest delay buffers and came out earliest, and the 16 to
22-sink groups came out latest.

Fix
---

A balancing step after the tree (``flow/tvr_top/clock_balance.tcl``, run
from ``flow/post_cts.tcl`` where ``TVR_CLOCK_BALANCE_TCL`` names it) groups
the top's clk_core sinks by gate, by register tree and by SRAM, and holds
each group to the partitions' pins plus the abstract's mean insertion on the
flow's own timing. It works in three parts:

1. It takes links out of the delay chains from the top down. A link is a
   buffer that drives one pin, so taking it out moves every group below it
   by the same time and leaves each net's load as it was. A link stays where
   a group below it would end up early, or where a partition pin lies below
   it.
2. It moves each late group's pin up its branch, at most six buffers, to the
   net that brings it closest to the target without passing it by more than
   the 0.05 ns tolerance. A net takes no more than the kit's fanout limit of
   8. An early group gets a buffer in front. A change that leaves its group
   further from the target is undone in the same round.
3. It only reconnects pins. A buffer left without loads is detached from its
   input net and left in place. The global routing stage
   (``flow/tvr_top/global_route.tcl``) deletes such buffers in the database
   before any timing is run in its session.

The balancing now runs before the constraints are read with the tree built,
on the placement's constraints with the clocks propagated. The constraints
are then read once, so ``at_mean_arrival`` picks its reference register on
the balanced tree, and the repair times port budgets that match it. A first
attempt that took the links out by moving pins several buffers at a time,
without the fanout limit, piled groups onto the shared chain nets and left
the top's latest sink at 4.19 ns. The step as it stands was tuned on a
snapshot of the tree taken just before the repair.

Runs
----

The top's tree stage (``do-cts``) and global routing stage (``do-grt``) were
run from clean_1's ``3_place.odb`` at 3 threads with this worktree's flow,
once with the step and once with ``TVR_CLOCK_BALANCE_TCL`` empty. Detailed
routing was not run. The step logged::

    clock_balance: before, top sinks 3.574 to 4.150 ns, 0 groups early and 100 late by over 0.050 ns
    clock_balance: after the chains, top sinks 3.475 to 3.937 ns, 0 groups early and 79 late by over 0.050 ns
    clock_balance: 43 chain links taken out, 70 branch moves, 1 buffers inserted, 0 undone, 55 buffers detached
    clock_balance: after, top sinks 3.454 to 3.880 ns, 0 groups early and 46 late by over 0.050 ns
    Global route: removed 55 clock buffers without loads

After the tree's repair, the figures were measured on ``4_cts.odb`` with
the flow's ``4_cts.sdc`` and placement parasitics, derate included. Clock
latencies are at the slow corner. Partition flops are estimated as their
pins plus the abstract's insertion (1.491 to 1.785 ns), not measured.

+----------------------------------------+-----------------+-----------------+
| After the tree's repair                | Builder alone   | With balancing  |
+========================================+=================+=================+
| Top sinks (ns)                         | 3.574 to 4.150  | 3.454 to 3.880  |
+----------------------------------------+-----------------+-----------------+
| Partition flops, estimated (ns)        | 3.411 to 3.762  | 3.411 to 3.763  |
+----------------------------------------+-----------------+-----------------+
| clk_core skew, estimated (ns)          | 0.739           | 0.468           |
+----------------------------------------+-----------------+-----------------+
| Setup and hold WNS (ns)                | +0.04, +0.05    | +0.07, +0.05    |
+----------------------------------------+-----------------+-----------------+
| Worst path from an input port (ns)     | +0.043          | +0.067          |
| (maximum delay to ``u_regport``)       | (reg_rdata[3])  | (reg_rdata[17]) |
+----------------------------------------+-----------------+-----------------+
| Hold buffers of the repair             | 802             | 546             |
+----------------------------------------+-----------------+-----------------+
| Worst clock pin slew (ns)              | 0.167           | 0.167           |
+----------------------------------------+-----------------+-----------------+
| Clock drivers over 8 loads             | 0               | 0               |
+----------------------------------------+-----------------+-----------------+

The slew is the worst over the clock tree's input pins and the sinks, at
either corner, with the nets of the clock ports left out. Their driving
cell gives the first buffers 1.0 ns in both runs. The worst slew is at the
same register (``u_stamp_cdc0`` stamp valid flop) in both runs. The
reference register of the clk_core port budgets moved from
``u_lane1/u_multiplier/product[22]`` to
``u_lane0/u_sums/g_set[1].g_sum[0].sum[3]``. A fresh read of the
constraints on the balanced database picks the same register as the flow's
``4_cts.sdc``.

After global routing, the stage itself reported::

    Builder alone:   worst slack max -0.24, worst slack min 0.01
    With balancing:  worst slack max -0.28, worst slack min 0.02

The skew was measured again on ``5_1_grt.odb`` in a fresh session that
read the stage's guides (``read_guides``) before it estimated parasitics
from global routing. That session does not match the stage's own timing. It
gave the top's sinks about 0.3 ns less latency and slacks of +0.58 ns
(without the step) and +0.66 ns (with it) for setup and -0.75 ns and
-0.41 ns for hold. Its skew figures are only useful to compare the two runs.
They are 0.681 ns without the step (top sinks 3.356 to 3.836 ns) and 0.437
ns with it (3.144 to 3.579 ns). The worst clock pin slew was 0.159 ns in
both runs.

Open
----

The step leaves 46 of its 100 groups more than 0.05 ns late. No group ends
early. These groups are held back by the fanout limit, because the tree
builder leaves the upper nets at exactly 8 loads. The latest group, behind
``u_lane0/u_sums/u_held_gate``, is about 0.3 ns late. Freeing that room
would take a new branch buffer or a rebuilt subtree, and neither was tried.

The setup WNS of -0.28 ns after global routing with the step, against -0.24
ns without it, was not traced. Neither the flat checks nor sign-off's
extraction were run on these databases. The stamp SRAMs' write-port hold,
which the routed repair handles, was also not checked. The fast corner's
slew was not reported on its own.

The flat hold misses on clean_1 are not caused by the tree. They are four
partition-internal paths to ``u_ram_hi/u_macro/A_DIN[27]`` (-0.022 ns, in
both modes at the slow corner) and the removal check of
``u_core_reset_sync/stage1`` in shift mode (-0.022 ns slow, -0.099 ns
fast).
