# Revati-TVR

Revati-TVR is the servo-aided tape velocity reconstructor of a 32-track tape
channel chip, in IHP SG13G2 at a 120 MHz core clock. Two servo detectors
time-stamp stripe peaks against a core-clock time base, one fit solver lane
per servo band keeps a quadratic least-squares fit of tape position against
time, and four identical partitions resample their eight tracks each through
two SRAMs with a cubic Farrow interpolator driven by the fit. The block is a
top level (`tvr_top`, the spine with the solver and its two stamp SRAMs) and
one hardened partition (`tvr_part`) placed four times.

![Routed top level with its four partitions, run clean_4 (written by flow/image.tcl)](runs/tvr_top_routed.png)

The partition is signed off. In the clean `make signoff` from a fresh
clone of commit 1a9cfd3 (run clean_4, `runs/clean_4.rst`) the command gave
SIGNOFF PASS for `tvr_part`, and `signoff run --release` gave the same on
those results. The top is not yet signed off. Its command passed every
check that finished, with worst setup +0.592 ns and worst hold +0.002 ns
over both modes and all three corners, and its LVS check stopped at the
partition:

- The top's configuration did not name the partition's own sign-off run,
  which `make signoff` writes where the command does not look (fixed in
  539ca3a).
- The views stage ran the flow's finishing step again and wrote the
  partition's GDS anew after its sign-off, so no partition run had passed
  DRC and LVS on that file (fixed in 882c68c, which finishes a level once
  per routed database).

The partition's command then ran again on the GDS on disk (SIGNOFF PASS
again), and a third run of the top's command at 539ca3a passed LVS
(11 of 11 items) and every other check that had finished when this was
written. Its DRC, with one of the kit's extra rule decks after 69 min, was
still running at landing, so the top has no verdict from this run. An earlier run of the top's command after the first fix was killed
by the kernel for memory during its DRC, beside two partition runs.

The own checks of clean_4 passed except the partition's utilization,
52.2% against the 50 to 52% window, and the IR-drop split, which needs the
top's finished report. Flat timing across both levels met setup
(+0.589 ns) and hold (+0.002 ns), and the clk_core skew is now 0.459 ns
against 0.7. The utilization fix (`runs/part_util.rst`) lowers the
partition's hold margin to 0.05 ns and keeps 0.2 ns only at its SRAM
clock pins. It gave 50.4% and passed sign-off's slack, electrical and LVS
on a copy of the partition, but has not run in a clean `make signoff` yet.
A fifth clean run was started at 882c68c and stopped to free memory for
the top's sign-off. The next clean run starts from the current commit,
which also carries the partition views described below.

The hand-off views of both levels (`make views`) were built end to end in
clean_4, with their manifest and pin tables (`doc/pins_tvr_part.rst`,
`doc/pins_tvr_top.rst`). The stop/restart record (`runs/stop_restart.rst`)
and the integration notes (`doc/integration.rst`) give clean_4's figures.

The flow has been correlated with sign-off since clean_1. Its routed repair,
the partition's timing views and the final report read sign-off's own
extraction with its corner scales, and placement and global routing take
per-layer values from the same extraction (`runs/rc_correlation.rst`). The
partition's abstract carries each pin's antenna areas
(`runs/antenna_lef.rst`). Both levels repair hold after the tree to
0.05 ns (`runs/hold_classes.rst`, `runs/part_util.rst`). Three of the four
surviving mutants of the top are proved to change no output
(`runs/mutants.rst`).

The RTL is frozen at commit d854c8f (`runs/rtl_freeze.rst`).

## Targets

Figures name the commit and the run behind them (`runs/runs.csv`, records
in `runs/`). Own checks are the project's scripts (`make signoff` runs them
after the command).

| Target | Required | Measured | Commit, run |
|---|---|---|---|
| Track rate, all four quads at 90 MHz | 90 MS/s per track | 90.001 MS/s, no sample lost | 1a9cfd3, clean_4 bench |
| Output words against the reference model | bit-exact | every word equal in every bench run of both levels' sign-off | 1a9cfd3, clean_4 bench and gatesim |
| Restart after a sample-clock stop | within 800 core cycles | 193 cycles at 90 MHz, 535 at 60 MHz with D = 256 (RTL); at most 193 and 536 on each level's synthesized and final netlists (`runs/stop_restart.rst`) | 1a9cfd3, clean_4 bench and gatesim |
| Fit at the partitions after its stamp time | within 100 core cycles | 85 cycles at most | 1a9cfd3, clean_4 bench |
| Partition sign-off (`signoff run signoff/tvr_part.toml`) | SIGNOFF PASS | SIGNOFF PASS, 29 checks; `--release` also SIGNOFF PASS (30 checks) | 1a9cfd3, clean_4 |
| Setup and hold, partition, both modes, three corners | met | setup +0.668 ns, hold +0.146 ns | 1a9cfd3, clean_4 |
| Top sign-off (`signoff run signoff/tvr_top.toml`) | SIGNOFF PASS | not signed off: the first run passed 26 checks and its LVS stopped at the partition (configuration and GDS rewrite, both fixed); the third run, at 539ca3a, passed LVS and every check that had finished, with DRC alone still running at landing | 1a9cfd3 and 539ca3a, clean_4 |
| Setup and hold, top, both modes, three corners | met | setup +0.592 ns (func, slow), hold +0.002 ns (fast) | 1a9cfd3, clean_4 |
| Top shift-mode port skew | at most 1.2 ns | passes (the clk_svo registers on port paths within 0.9 ns of the tester clock's mean in the flow's view) | 1a9cfd3, clean_4 |
| Flat timing across both levels (own check) | met | setup +0.589 ns, hold +0.002 ns (both modes, both corners) | 1a9cfd3, clean_4 |
| clk_core insertion and skew (own check, flat) | 5.1 ns, 0.7 ns | 3.162 to 3.621 ns, skew 0.459 ns (slow) | 1a9cfd3, clean_4 |
| clk_adc insertion and skew (own check, flat) | 4.6 ns, 0.5 ns | 1.333 to 1.668 ns, skew 0.327 ns (slow) | 1a9cfd3, clean_4 |
| clk_svo insertion and skew (own check, flat) | 2.7 ns, 0.5 ns | 2.268 to 2.485 ns, skew 0.217 ns (slow) | 1a9cfd3, clean_4 |
| B_CLK no later than its read registers (own check, flat) | met | at least +0.032 ns (slow) and +0.012 ns (fast) in all eight SRAMs | 1a9cfd3, clean_4 |
| Gate-level bench runs (sign-off's gatesim, no cell delays) | pass | 24 of 24 items at each level on the synthesized and the final netlist: the partition's netlist in all four places under the top's RTL, the top's netlist with the partitions as RTL; no run has both levels' netlists together | 1a9cfd3, clean_4 |
| Scan shift through every chain (own check) | intact | all ten top chains and both partition chains on the final netlists | 1a9cfd3, clean_4 |
| Partition utilization and floorplan (own check) | 52% | 52.2% once routed, over the check's window of 50 to 52%: fails; 50.4% with the fix of d6de2f4 on a copy (part_util_1) | 1a9cfd3, clean_4; d6de2f4, part_util_2 |
| Top channels and floorplan (own check) | at most 40 um | passes on the routed top (36.96 um and 36.54 um) | 1a9cfd3, clean_4 |
| Static IR drop | 1.0% a level, 2% in all (own split) | partition 0.057% (VDD) and 0.069% (VSS) from its sign-off; top 0.26% (VDD) and 0.21% (VSS) from the IR logs of the top's first run, 0.32% in all on VDD; the split script needs the top's finished report and did not run | 1a9cfd3, clean_4 |
| TopMetal2 spacing, TM2.bR (own check) | met | 0 pairs in both final GDS files | 1a9cfd3, clean_4 |
| Antenna at partition pins (sign-off's check, from the partition LEF's antenna areas) | judged and met | sign-off's antenna check passes on the routed top with the partition LEF's areas | 1a9cfd3, clean_4 |
| DRC and LVS | clean | partition clean; top LVS passes (third run, after the partition's run again on the GDS on disk); top DRC still running at landing (clean in top_route_6) | 1a9cfd3, clean_4; 098b929, top_route_6 (top_full6) |
| Port budgets (AFE 5.0, servo 10.0, detectors 4.2, write bus 3.8 ns) | in the SDC | early sign-off passes on both levels | CI |
| Cells without buffers and ties (the specification's estimates: 15,000 a partition, 14,000 at the top) | at most 45,000 and 42,000 (1.5 times the locked 30,000 and 28,000) | 30,286 a partition (31,817 as synthesized); the top's size check passes | 1a9cfd3, clean_4 |
| Partition outline (locked goal on die_area_um2) | at most 1,680,000 um2 | 1,679,071 um2 (1,295.04 x 1,296.54 um), goal passes at sign-off | 1a9cfd3, clean_4 |
| Top die (locked goal on die_area_um2) | at most 10,150,000 um2 | 10,149,815 um2 (3,744.96 x 2,710.26 um) | 098b929, top_route_6 (top_full6) |
| Four-state control outputs after reset | never unknown | none unknown in 8,030 checked cycles | d854c8f, `scripts/xcheck.sh` |
| Partition timing views against flat timing (`make liberty-check`) | within about 20 ps, pin by pin | fails: with clean_4's own views, setup -1.253 to +1.188 ns and hold -0.234 to +0.343 ns at the slow corner; with the views of 78fca39 (input-slew tables, the derate and the top's clock slew in the input constraints) every clk_core and adc_data input is within 31 ps (slow) and 17 ps (fast), and the reset pins and outputs stay over (`runs/liberty_check.rst`, `runs/liberty_tables.rst`) | 1a9cfd3, liberty_check_2; 78fca39, liberty_derate_1 |
| Paths that the routed repair leaves alone (`make eco-drift`) | move by less than about 10 ps | fails: with first global routes kept, median 8.3 ps and largest 191.7 ps on clean_1's top (eco_guides_1), median 24.5 ps and largest 327.2 ps on clean_3's (clk_delay_2), setup at the slow corner (`runs/top_eco_incremental.rst`) | working tree before 9330cf1, eco_guides_1; 8b86827, clk_delay_2 |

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
| `make signoff` | both levels to GDS (the partition first), the sign-off command on the partition beside the top's flow, the hand-off views, then `scripts/signoff.sh`: the sign-off command on the top and the own checks (flat timing, flat clock tree, scan shift, utilization and channels, TopMetal2 spacing, proofs of the surviving mutants, IR-drop split); each level's stages are kept by the content of their inputs, so a stopped run resumes, and each stage's wall-clock time goes to `build/stage_times.csv`; hours, outside CI |
| `make views` | the hand-off views of both routed levels in `build/flow/views`: GDS, LEF (the partition's with its pins' antenna areas), Liberty and SPEF for each corner, netlist, each mode's constraints, the pin tables (`scripts/pin_table.py`) and a manifest naming the run and commit of each view |
| `make mutant-proofs` | the SymbiYosys proofs that three surviving mutants change no output, and the adder-level proof of the fourth (`runs/mutants.rst`) |
| `make check-faults` | each own check run once on a planted fault, which it must fail |
| `make eco-drift` | the drift of the paths that each level's routed repair left alone (`scripts/eco_drift.sh`), a measurement of the flow outside the sign-off verdict |
| `make liberty-check` | the top timed with the partition's Liberty views against flat timing of both levels, pin by pin (`scripts/liberty_check.sh`) |

Build products go to `build/`. The documents are in `doc/`: the
specification, the interface (ports and registers), the floorplan and
clocking, the constraints, integration notes and the design review.
