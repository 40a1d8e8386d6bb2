# Revati-TVR

Revati-TVR is the servo-aided tape velocity reconstructor of a 32-track tape
channel chip, in IHP SG13G2 at a 120 MHz core clock. Two servo detectors
time-stamp stripe peaks against a core-clock time base, one fit solver lane
per servo band keeps a quadratic least-squares fit of tape position against
time, and four identical partitions resample their eight tracks each through
two SRAMs with a cubic Farrow interpolator driven by the fit. The block is a
top level (`tvr_top`, the spine with the solver and its two stamp SRAMs) and
one hardened partition (`tvr_part`) placed four times.

![Routed top level with its four partitions, run clean_3 (written by flow/image.tcl)](runs/tvr_top_routed.png)

The design is not yet signed off. The latest clean `make signoff`, from a
fresh clone of commit 3415ea7 (run clean_3, `runs/clean_3.rst`), met every
setup and hold item of both levels in both modes at all three corners, and
failed two items:

- the partition's slew at three write-data pins of one SRAM, 0.696 ns
  against 0.595, behind delay cells from the tree's hold repair;
- the top's shift-mode port skew at the clk_svo reset synchronizer,
  1.317 ns from the tester clock's mean against 1.2.

The partition's failed command stopped that `make signoff` before the top's
command and the own checks, which were then run by hand in the same clone.
The top's DRC, LVS and goals were still running when this was written.
The own checks failed the clk_core skew (0.764 ns against 0.7), the
partition's utilization (52.2% against 52%) and, with that commit's script,
flat timing, which passes on the same results with the current script.
These misses stand in `signoff/pending`.

The fixes since clean_3 have each been run on copies of clean_3's
databases, but not yet in a clean `make signoff`:

- The routed repair now repairs slew as well on the partition and leaves
  out nets that only their antenna diodes put over the fanout limit. The
  partition then passed sign-off's electrical, slack, LVS and antenna checks
  (run part_eco_2).
- The routed repair gives the clk_svo registers on port paths their own
  delay cells, within the 2.7 ns insertion limit of clk_svo. The failing
  synchronizer then reads 1.152 ns from the mean (run clk_delay_1).
- The top's clk_core groups are balanced after the tree (estimated skew
  0.739 to 0.468 ns after the tree, `runs/top_clock_skew.rst`).
- The routed repair routes every net again along its first global route
  where its pins did not change. That moved clean_1's failing output by
  10 ps instead of 160 ps and halved the median drift of untouched paths
  there, but on clean_3's top the drift was larger again, and many paths
  still move by more than 10 ps (`runs/top_eco_incremental.rst`,
  `make eco-drift`).
- The flat timing check reads the cells' views that the flow and sign-off
  read, and the hand-off constraints' port budgets. Both of clean_1's flat
  hold misses came from these two differences (`runs/flat_hold.rst`).
- The flow's constraints gave the tester clock a maximum input delay that
  counted from a register 3.9 ns into the tree. Its register-port read paths
  read -1.04 ns in clean_3's flow and +2.84 ns without it. Sign-off never
  saw that maximum.

The flow has been correlated with sign-off since clean_1. Its routed repair,
the partition's timing views and the final report read sign-off's own
extraction with its corner scales, and placement and global routing take
per-layer values from the same extraction (`runs/rc_correlation.rst`). The
partition's abstract carries each pin's antenna areas
(`runs/antenna_lef.rst`). The top repairs hold after the tree to 0.05 ns
(`runs/hold_classes.rst`): clean_3's tree repair inserted 1,163 hold
buffers, against 5,336 in clean_1. Three of the four surviving mutants of
the top are proved to change no output (`runs/mutants.rst`).

The RTL is frozen at commit d854c8f (`runs/rtl_freeze.rst`).

## Targets

Figures name the commit and the run behind them (`runs/runs.csv`, records
in `runs/`). Own checks are the project's scripts (`make signoff` runs them
after the command).

| Target | Required | Measured | Commit, run |
|---|---|---|---|
| Track rate, all four quads at 90 MHz | 90 MS/s per track | 90.001 MS/s, no sample lost | 3415ea7, clean_3 bench |
| Output words against the reference model | bit-exact | every word equal in every bench run of both levels' sign-off | 3415ea7, clean_3 bench |
| Restart after a sample-clock stop | within 800 core cycles | 193 cycles at 90 MHz, 535 at 60 MHz with D = 256 (RTL); at most 193 and 536 on each level's synthesized and final netlists | d854c8f, bench `test=stop_adc`, `test=slow`; c074312, part_route_3 and 098b929, top_route_6 (gatesim) |
| Fit at the partitions after its stamp time | within 100 core cycles | 85 cycles at most | 3415ea7, clean_3 bench |
| Partition sign-off (`signoff run signoff/tvr_part.toml`) | SIGNOFF PASS | SIGNOFF FAIL from a clean `make signoff`: 28 checks pass, electrical fails on slew at three SRAM write-data pins (0.696 ns against 0.595); a fix passed electrical, slack, LVS and antenna on a copy (part_eco_2) | 3415ea7, clean_3 |
| Setup and hold, partition, both modes, three corners | met | setup +0.663 ns, hold +0.139 ns | 3415ea7, clean_3 |
| Top sign-off (`signoff run signoff/tvr_top.toml`) | SIGNOFF PASS | not signed off: clocks fails shift-mode port skew (1.317 ns against 1.2 at `u_svo_reset_sync/stage1`), slack fails only on clean_1's pending row, which no longer applied and is removed; 23 other checks pass; DRC, LVS and the goals still running when this was written | 3415ea7, clean_3 |
| Setup and hold, top, both modes, three corners | met | setup +0.042 ns (func, slow), hold +0.025 ns (shift, fast) | 3415ea7, clean_3 |
| Flat timing across both levels (own check) | met | fails with the script of 3415ea7 (setup -0.208 ns, hold -0.144 ns); passes on the same results with the script of 0c9dfa6, which reads sign-off's cell views and the hand-off budgets (setup +0.042 ns, hold +0.008 ns) | 3415ea7, clean_3; 0c9dfa6, flat_clean_3 |
| clk_core insertion and skew (own check, flat) | 5.1 ns, 0.7 ns | 3.396 to 4.160 ns, skew 0.764 ns (slow): fails | 3415ea7, clean_3 (script of 0c9dfa6) |
| clk_adc insertion and skew (own check, flat) | 4.6 ns, 0.5 ns | 1.331 to 1.662 ns, skew 0.321 ns (slow) | 3415ea7, clean_3 (script of 0c9dfa6) |
| clk_svo insertion and skew (own check, flat) | 2.7 ns, 0.5 ns | 2.360 to 2.604 ns, skew 0.244 ns (slow) | 3415ea7, clean_3 (script of 0c9dfa6) |
| B_CLK no later than its read registers (own check, flat) | met | at least +0.037 ns (slow) and +0.013 ns (fast) in all eight SRAMs | 3415ea7, clean_3 (script of 0c9dfa6) |
| Gate-level bench runs (sign-off's gatesim, no cell delays) | pass | 24 of 24 items at each level on the synthesized and the final netlist: the partition's netlist in all four places under the top's RTL, the top's netlist with the partitions as RTL; no run has both levels' netlists together | 3415ea7, clean_3 |
| Scan shift through every chain (own check) | intact | all ten top chains and both partition chains on the final netlists | 3415ea7, clean_3 |
| Partition utilization and floorplan (own check) | 52% | 52.2% once routed, over the check's window of 50 to 52%: fails; macros, keep-outs, pins and chains pass | 3415ea7, clean_3 |
| Top channels and floorplan (own check) | at most 40 um | passes on the routed top (36.96 um and 36.54 um) | 3415ea7, clean_3 |
| Static IR drop | 1.0% a level, 2% in all (own split) | partition 0.057% (VDD) and 0.069% (VSS), top 0.26% (VDD) and 0.21% (VSS) from sign-off's logs, 0.32% in all on VDD; the split script waits for the top's finished report | 3415ea7, clean_3 |
| TopMetal2 spacing, TM2.bR (own check) | met | 0 pairs in both final GDS files | 3415ea7, clean_3 |
| Antenna at partition pins (sign-off's check, from the partition LEF's antenna areas) | judged and met | sign-off's antenna check passes on the routed top with the partition LEF's areas | 3415ea7, clean_3 |
| DRC and LVS | clean | partition clean; top still running when this was written (clean in top_route_6) | 3415ea7, clean_3; 098b929, top_route_6 (top_full6) |
| Port budgets (AFE 5.0, servo 10.0, detectors 4.2, write bus 3.8 ns) | in the SDC | early sign-off passes on both levels | c074312, CI |
| Cells without buffers and ties (the specification's estimates: 15,000 a partition, 14,000 at the top) | at most 45,000 and 42,000 (1.5 times the locked 30,000 and 28,000) | 30,286 a partition, 40,680 at the top (31,817 and 43,174 as synthesized) | c074312, part_route_3; 098b929, top_route_6 (top_full6) |
| Partition outline (locked goal on die_area_um2) | at most 1,680,000 um2 | 1,679,071 um2 (1,295.04 x 1,296.54 um), goal passes at sign-off | 3415ea7, clean_3 |
| Top die (locked goal on die_area_um2) | at most 10,150,000 um2 | 10,149,815 um2 (3,744.96 x 2,710.26 um) | 098b929, top_route_6 (top_full6) |
| Four-state control outputs after reset | never unknown | none unknown in 8,030 checked cycles | d854c8f, `scripts/xcheck.sh` |
| Partition timing views against flat timing (`make liberty-check`) | within about 20 ps, pin by pin | fails: up to +1.666 ns at the slow corner, mostly where the views' port budgets name no reference register (`runs/liberty_check.rst`) | 9525ecd, liberty_check_1 on clean_1 |
| Paths that the routed repair leaves alone (`make eco-drift`) | move by less than about 10 ps | fails: with first global routes kept, median 8.3 ps and largest 191.7 ps on clean_1's top (eco_guides_1), median 24.5 ps and largest 327.2 ps on clean_3's (clk_delay_2), setup at the slow corner (`runs/top_eco_incremental.rst`) | working tree before 9330cf1, eco_guides_1; 8b86827, clk_delay_2 |

The cell counts are about twice the specification's estimate at a partition
and three times at the top: the kit has no full-adder cell, so each Farrow
track (about 2,600 cells) and the solver's two 33 x 33 multipliers are large.
The top synthesizes its adders with Han-Carlson carry networks, which took it
from 42,546 cells to 40,680, both without buffers and ties. TAPS is at 4, its
smallest accepted value. The record in `runs/part_synthesis.rst` gives the
counts by module. Both outlines are derived from the measured areas in the
constraints guide (*Partition floorplan* and *Top floorplan*). Their
die_area_um2 goals joined the locked limits after the sign-off runs
part_full5 and top_full6, so the command has not yet judged them; the areas
above are the ones that those runs recorded in `runs/signoff.csv`.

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
