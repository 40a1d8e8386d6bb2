# Revati-TVR

Revati-TVR is the servo-aided tape velocity reconstructor of a 32-track tape
channel chip, in IHP SG13G2 at a 120 MHz core clock. Two servo detectors
time-stamp stripe peaks against a core-clock time base, one fit solver lane
per servo band keeps a quadratic least-squares fit of tape position against
time, and four identical partitions resample their eight tracks each through
two SRAMs with a cubic Farrow interpolator driven by the fit. The block is a
top level (`tvr_top`, the spine with the solver and its two stamp SRAMs) and
one hardened partition (`tvr_part`) placed four times.

![Routed top level with its four partitions, run clean_7 (written by flow/image.tcl)](runs/tvr_top_routed.png)

## Release 1.0

Release 1.0 is commit b1736ed. Its release run, the sixth clean
`make signoff` (run clean_6, `runs/release_1.0.rst` and `runs/clean_6.rst`),
took both levels from RTL to GDS in one run from a fresh clone of that
commit, built the hand-off views, and gave SIGNOFF PASS at both levels:

| Level | `signoff run` | `signoff run --release` |
|---|---|---|
| `tvr_part` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| `tvr_top` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |

Every own check of the run passed. Worst setup is +0.629 ns at the
partition and +0.104 ns at the top, worst hold +0.043 ns and +0.080 ns, over
both modes and all three corners.

The hand-off is in `build/flow/views` after `make views` or `make signoff`:
GDS, LEF, Liberty and SPEF for each corner, the final netlist and the
constraints of both modes for each level, with a manifest naming the run
and commit (clean_6, b1736ed, tree clean). The stop/restart record
(`runs/stop_restart.rst`) gives this run's figures. The integration notes
(`doc/integration.rst`) now give those of run clean_7 (below). Release 1.0
stays buildable at its commit.

Open at release 1.0, as listed then in `signoff/pending`; all but the
routed repair's drift and the missing gate-level delays have been dealt
with since (below):

- The partition's timing views against flat timing of both levels
  (`make liberty-check`): 721 pin checks over 20 ps at the slow corner and
  113 at the fast one. The adc_data inputs agree within 18 ps and the
  clk_core inputs within 29 ps. The outputs read up to 0.197 ns later in
  the views, which have one clock-to-output arc for the early and the late
  path, and the reset pins and `scan_out` stay over.
- Paths that the routed repair leaves alone move by more than the 10 ps
  aimed for (`make eco-drift`): by 14.1 ps at the median and 170.3 ps at
  most at the top of clean_6. An incremental repair, not run by `make`,
  gave 5.8 ps and 139.3 ps on clean_4's top
  (`runs/top_eco_incremental_2.rst`).
- The top's bus pins on the spine's north and south edges are not in bit
  order, because `flow/tvr_top/pins.tcl` sorts port handles and not names,
  and their order can change from run to run. clean_5 and clean_6 placed
  the servo band pins in different orders from the same inputs.
- No gate-level run has both levels' netlists together, and no gate-level
  run has cell or wire delays.

## Since release 1.0: run clean_7

Run clean_7 (`runs/clean_7.rst`) is one `make signoff SIGNOFF_RELEASE=1`
of commit 176d01c from a fresh clone with an empty build folder. It took
both levels from RTL to GDS, built the hand-off views and gave SIGNOFF PASS
at both levels, with every own check passing:

| Level | `signoff run` | `signoff run --release` |
|---|---|---|
| `tvr_part` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| `tvr_top` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |

The run took 5 h 06 min on this machine (15 cores, 48 GiB). The hand-off
in `build/flow/views` after it names its build folder (`rel11`) and commit
176d01c, tree clean, in its manifest. The targets below, the integration
notes and the pin tables (written by `make integration-figures` from that
build) give this run's figures. The stop/restart record still gives
clean_6's.

What changed since release 1.0:

- In test mode the four partitions' `rst_core_n` pins take the
  `rst_core_n` port, through the reset bypass `tvr_reset_bypass`, in place
  of the top's core reset synchronizer (commit 176d01c). Every core region,
  each partition's included, now leaves reset at the port's release in
  shift mode, as the specification (*Resets*, *Test mode*) says. The
  bench's resets run checks it with every clock stopped, and failed on all
  four partitions before the change. Functional mode is unchanged. The new
  shift-mode path from the port into each partition is timed by sign-off
  and reported by `make reset-path`.
- Every top bus lies in bit order at a fixed pitch, the write bus passes
  straight through the middle of the spine (bit n enters and leaves at the
  same x), and each detector bus sits beside the partition pair that drives
  it (commit 3766d6e, *Floorplan, clocking and power*). The top's floorplan
  check fails on a bus out of order. `make signoff` rebuilds the top's
  floorplan and placement and finds every pin and cell identical
  (`make repeat-check`, `runs/top_pins_repeat.rst`).
- `make gatesim-both` runs five bench cases on the top's netlist with the
  partition's netlist in all four places (`runs/stop_restart.rst`).
- `make integration-figures` writes the integration notes' tables from one
  finished build.
- The top's routed repair fixes setup and slew on the slow corner's
  extraction with 40% more capacitance (commits dbfe259 and 057685b), so
  that paths through weak gates on long nets keep their setup when every
  wire is routed again (`runs/top_eco_setup.rst`). In clean_7 the top
  signed off at setup +0.423 ns, against +0.104 ns in clean_6.
- Both levels' timing views are written corner by corner side by side, with
  early and late clock-to-output arcs and a 30 ps guard band for the
  lumped pin capacitance, and `make signoff` holds them to flat timing: a
  view may read less slack than the layout, never more than 20 ps above
  it. Both levels' views pass at both corners in clean_7
  (`runs/liberty_check.rst`).
- `scripts/signoff.sh` runs the own checks beside the top's sign-off
  command, and `make signoff SIGNOFF_RELEASE=1` adds `--release` on each
  level.
- The specification, the interface and the integration notes close ten
  points that a reader had to guess at (commit d8bce19); only the
  documents changed.

The RTL was frozen at commit d854c8f (`runs/rtl_freeze.rst`). Since then
only the top's test-mode reset bypass (commit 176d01c) has changed it.

The flow has been correlated with sign-off since clean_1. Its routed repair,
the partition's timing views and the final report read sign-off's own
extraction with its corner scales, and placement and global routing take
per-layer values from the same extraction (`runs/rc_correlation.rst`). The
partition's abstract carries each pin's antenna areas
(`runs/antenna_lef.rst`). Both levels repair hold after the tree to
0.05 ns (`runs/hold_classes.rst`, `runs/part_util.rst`). Three of the four
surviving mutants of the top are proved to change no output
(`runs/mutants.rst`).

## Targets

Every figure is from run clean_7 (commit 176d01c) unless the row names
another run (`runs/runs.csv`, records in `runs/`). Own checks are the
project's scripts (`make signoff` runs them beside the top's command).

| Target | Required | Measured | Commit, run |
|---|---|---|---|
| Track rate, all four quads at 90 MHz | 90 MS/s per track | 90.001 MS/s, no sample lost | 176d01c, clean_7 bench |
| Output words against the reference model | bit-exact | every word equal in every bench run of both levels' sign-off | 176d01c, clean_7 bench and gatesim |
| Restart after a sample-clock stop | within 800 core cycles | 193 cycles at 90 MHz, 535 at 60 MHz with D = 256 (RTL); at most 536 on each level's synthesized and final netlists and on both final netlists together | 176d01c, clean_7 bench, gatesim and `make gatesim-both` |
| Fit at the partitions after its stamp time | within 100 core cycles | 85 cycles at most | 176d01c, clean_7 bench |
| Partition sign-off (`signoff run signoff/tvr_part.toml`) | SIGNOFF PASS | SIGNOFF PASS, 29 checks; `--release` SIGNOFF PASS, 30 checks | 176d01c, clean_7 |
| Setup and hold, partition, both modes, three corners | met | setup +0.629 ns, hold +0.043 ns | 176d01c, clean_7 |
| Top sign-off (`signoff run signoff/tvr_top.toml`) | SIGNOFF PASS | SIGNOFF PASS, 30 checks; `--release` SIGNOFF PASS, 31 checks | 176d01c, clean_7 |
| Setup and hold, top, both modes, three corners | met | setup +0.423 ns (func, slow), hold +0.071 ns (shift, fast) | 176d01c, clean_7 |
| Core reset into the partitions in test mode (`make reset-path`, flat) | met | from the `rst_core_n` port in shift mode: recovery at least +23.187 ns (slow), removal at least +0.826 ns (fast); from the core reset synchronizer in func: at least +4.720 ns and +0.700 ns | 176d01c, clean_7 |
| Top shift-mode port skew | at most 1.2 ns | passes (sign-off's clocks check, 13 of 13 items) | 176d01c, clean_7 |
| Flat timing across both levels (own check) | met | setup +0.423 ns, hold +0.055 ns (both modes, both corners) | 176d01c, clean_7 |
| clk_core insertion and skew (own check, flat) | 5.1 ns, 0.7 ns | 3.162 to 3.722 ns, skew 0.560 ns (slow) | 176d01c, clean_7 |
| clk_adc insertion and skew (own check, flat) | 4.6 ns, 0.5 ns | 1.424 to 1.624 ns, skew 0.189 ns in each quad (slow) | 176d01c, clean_7 |
| clk_svo insertion and skew (own check, flat) | 2.7 ns, 0.5 ns | 2.055 to 2.299 ns, skew 0.244 ns (slow) | 176d01c, clean_7 |
| B_CLK no later than its read registers (own check, flat) | met | at least +0.007 ns (slow) and +0.003 ns (fast) in all eight SRAMs | 176d01c, clean_7 |
| Gate-level bench runs (sign-off's gatesim, no cell delays) | pass | 24 of 24 items at each level on the synthesized and the final netlist: the partition's netlist in all four places under the top's RTL, the top's netlist with the partitions as RTL | 176d01c, clean_7 |
| Bench on both levels' final netlists together (`make gatesim-both`, no cell delays) | pass | 28 of 28 runs (stop_adc, stop_svo, slow, resets, reset_min from four start states) | 176d01c, clean_7 |
| Scan shift through every chain (own check) | intact | all ten top chains and both partition chains on the final netlists | 176d01c, clean_7 |
| Partition utilization and floorplan (own check) | 52% | 50.4% once routed, inside the check's window of 50 to 52%: passes | 176d01c, clean_7 |
| Top channels and floorplan (own check) | at most 40 um | passes on the routed top (36.54 um between the partition rows) | 176d01c, clean_7 |
| Static IR drop | 1.0% a level, 2% in all (own split) | partition 0.0715% (VDD) and 0.0707% (VSS), top 0.2512% (VDD) and 0.1990% (VSS), 0.3227% in all on VDD: the split passes | 176d01c, clean_7 |
| TopMetal2 spacing, TM2.bR (own check) | met | 0 pairs in both final GDS files | 176d01c, clean_7 |
| Antenna at partition pins (sign-off's check, from the partition LEF's antenna areas) | judged and met | sign-off's antenna check passes on the routed top with the partition LEF's areas | 176d01c, clean_7 |
| DRC and LVS | clean | both levels clean: partition DRC 3 of 3 (49 min) and LVS 10 of 10; top DRC 3 of 3 (2 h 27 min) and LVS 11 of 11, with the partition accepted on its own sign-off of the same GDS | 176d01c, clean_7 |
| Port budgets (AFE 5.0, servo 10.0, detectors 4.2, write bus 3.8 ns) | in the SDC | early sign-off passes on both levels | d8bce19, CI |
| Cells without buffers and ties (the specification's estimates: 15,000 a partition, 14,000 at the top) | at most 45,000 and 42,000 (1.5 times the locked 30,000 and 28,000) | 30,286 a partition (31,817 as synthesized), 40,684 at the top (43,178 as synthesized); both size checks pass | 176d01c, clean_7 |
| Partition outline (locked goal on die_area_um2) | at most 1,680,000 um2 | 1,679,071 um2 (1,295.04 x 1,296.54 um), goal passes at sign-off | 176d01c, clean_7 |
| Top die (locked goal on die_area_um2) | at most 10,150,000 um2 | 10,149,815 um2 (3,744.96 x 2,710.26 um), goal passes at sign-off | 176d01c, clean_7 |
| Four-state control outputs after reset | never unknown | none unknown in 8,030 checked cycles | d8bce19, CI (`scripts/xcheck.sh`) |
| Timing views against flat timing (`make liberty-check`, part of `make signoff`) | a view never more than 20 ps optimistic, pin by pin, both levels | both levels' views pass at both corners, 0 checks optimistic over 20 ps; pessimistic over 20 ps: partition 893 (slow) and 449 (fast), top 919 and 889, with a 30 ps guard band for the lumped pin capacitance (`runs/clean_7.rst`, `runs/liberty_check.rst`) | 176d01c, clean_7 |
| Paths that the routed repair leaves alone (`make eco-drift`) | move by less than about 10 ps | fails: setup at the slow corner moved by 11.8 ps at the median and 91.0 ps at most at the partition, and 22.6 ps and 223.5 ps at the top (clean_6: 14.1 ps and 170.3 ps); an incremental repair, not run by `make`, gave 5.8 ps and 139.3 ps on clean_4's top (`runs/top_eco_incremental_2.rst`) | 176d01c, clean_7 (run by hand on its databases); eco_inc_7 |
| Top bus pins in bit order along their edges | expected by integrators | every bus in bit order at a fixed pitch and the write bus straight through (the top's floorplan check passes on the routed top); the own repeat check rebuilt the top's floorplan and placement and found every pin and cell identical | 176d01c, clean_7 |

The cell counts are about twice the specification's estimate at a partition
and three times at the top: the kit has no full-adder cell, so each Farrow
track (about 2,600 cells) and the solver's two 33 x 33 multipliers are large.
The top synthesizes its adders with Han-Carlson carry networks, which took it
from 42,546 cells to 40,680, both without buffers and ties. TAPS is at 4, its
smallest accepted value. The record in `runs/part_synthesis.rst` gives the
counts by module. Both outlines are derived from the measured areas in the
constraints guide (*Partition floorplan* and *Top floorplan*).

## Using the repository

The project needs the installed `signoff` command (the sign-off tool, run
as `signoff run signoff/tvr_part.toml` and `signoff run signoff/tvr_top.toml`;
only its SIGNOFF PASS counts as signed off, and `runs/signoff.csv` is the
figure file that its `--record` option writes),
OpenROAD-flow-scripts at `$FLOW_HOME`, the IHP SG13G2 PDK at `$PDK_ROOT`,
Yosys with its built-in slang front end, Verilator 5 and Icarus Verilog.

| Command | What it does |
|---|---|
| `make test` | the landing checks: lock, design description, bench, mutants and coverage, four-state check, partition through placement with its floorplan and flow checks, early sign-off of both levels (the test command CI runs) |
| `make bench` | the testbench on the RTL through `signoff` |
| `make tvr_part-place`, `make tvr_top-place` | each level through placement (stages also as `-synth`, `-floorplan`, `-route`, `-eco`, `-finish`, `-abstract`) |
| `make lint` | Verilator lint of the whole RTL |
| `make tvr_part-check`, `make tvr_top-check` | the placed design against the floorplan and scan targets |
| `make early` | `signoff run --early` on both levels |
| `make signoff` | both levels to GDS (the partition first), the sign-off command on the partition beside the top's flow, the hand-off views, then `scripts/signoff.sh`: the sign-off command on the top with the own checks beside it (flat timing, flat clock tree, both levels' timing views against flat timing, scan shift, utilization and channels, the repeat of the top's floorplan and placement, the bench on both levels' netlists, TopMetal2 spacing, proofs of the surviving mutants), then the IR-drop split; each level's stages are kept by the content of their inputs, so a stopped run resumes, and each stage's wall-clock time goes to `build/stage_times.csv`; hours, outside CI. `make signoff SIGNOFF_RELEASE=1` also runs `signoff run --release` on each level once its own command has written its rows |
| `make views` | the hand-off views of both routed levels in `build/flow/views`: GDS, LEF (the partition's with its pins' antenna areas), Liberty and SPEF for each corner, netlist, each mode's constraints, the pin tables (`scripts/pin_table.py`) and a manifest naming the run and commit of each view |
| `make mutant-proofs` | the SymbiYosys proofs that three surviving mutants change no output, and the adder-level proof of the fourth (`runs/mutants.rst`) |
| `make check-faults` | each own check run once on a planted fault, which it must fail |
| `make eco-drift` | the drift of the paths that each level's routed repair left alone (`scripts/eco_drift.sh`), a measurement of the flow outside the sign-off verdict |
| `make liberty-check` | each level's Liberty views against flat timing of both levels, pin by pin, setup and hold at the slow and fast corners; a view may read less slack than flat timing, never more than 20 ps above it (`scripts/liberty_check.sh`) |
| `make repeat-check` | the top's synthesis, floorplan and placement made again in `build/repeat/flow` from the same partition, and every pin and cell compared with the first build (`scripts/repeat_check.sh`) |
| `make gatesim-both` | the bench's stop, slow-clock and reset cases on the top's final netlist with the partition's final netlist in all four places, zero-delay (`scripts/gatesim_both.sh`) |
| `make reset-path` | recovery and removal of the core reset through each partition's `rst_core_n` pin, flat across both levels, in both modes at both corners (`scripts/reset_path.tcl`): the shift-mode path from the `rst_core_n` port through the top's reset bypass, and the functional path from the core reset synchronizer; a measurement outside the sign-off verdict |
| `make integration-figures RUN=name` | the integration notes' tables and figures written from one finished `make signoff` build (`scripts/integration_figures.py`) |

Build products go to `build/`. The documents are in `doc/`: the
specification, the interface (ports and registers), the floorplan and
clocking, the constraints, integration notes and the design review.
