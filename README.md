# Revati-TVR

Revati-TVR is the servo-aided tape velocity reconstructor of a 32-track tape
channel chip, in IHP SG13G2 at a 120 MHz core clock. Two servo detectors
time-stamp stripe peaks against a core-clock time base, one fit solver lane
per servo band keeps a quadratic least-squares fit of tape position against
time, and four identical partitions resample their eight tracks each through
two SRAMs with a cubic Farrow interpolator driven by the fit. The block is a
top level (`tvr_top`, the spine with the solver and its two stamp SRAMs) and
one hardened partition (`tvr_part`) placed four times.

![Routed top level with its four partitions, run clean_1 (written by flow/image.tcl)](runs/tvr_top_routed.png)

The design is not yet signed off. The first clean `make signoff`, from a
fresh clone of commit 9525ecd (run clean_1, `runs/clean_1.rst`), gave
SIGNOFF PASS on the partition (29 checks, setup +0.629 ns, hold +0.022 ns)
and failed the top on one output: setup -0.121 ns at `scan_out[3]`, from a
path that the top's routed repair had closed and its full reroute then
moved. The top's DRC and LVS had not finished when this was written, and
the own checks failed flat hold (-0.065 ns at 8 endpoints) and clk_core skew
(0.777 ns against 0.7). These misses stand in `signoff/pending`.

The flow has since been correlated with sign-off. The routed repair, the partition's timing views
and the final report read sign-off's own extraction with its corner scales,
which brought every slow-corner endpoint of top_route_6 within 0.9 ps of
sign-off's slack, and the placement and global-route estimates take
per-layer values from the same extraction (`runs/rc_correlation.rst`). The
partition's abstract carries each pin's antenna areas, so the top's router
and sign-off's antenna check judge the nets at partition pins
(`runs/antenna_lef.rst`). The top repairs hold after the tree to 0.05 ns,
where 0.2 ns had added about 4,500 buffers that no path needed
(`runs/hold_classes.rst`). Three of the four surviving mutants of the top
are proved to change no output (`runs/mutants.rst`). The second clean run,
from commit b0d95dc (run clean_2), tried a routed repair that routes only
what it changes: the partition's router left no violation, but sign-off's
LVS found 14 opens on the nets that it had routed anew, so the repair routes
every net again as before (`runs/top_eco_incremental.rst`). In clean_2 the
top's tree repair inserted 805 hold buffers at the new margin, against
5,336 in clean_1, and its global routing ended with no overflow. The
partition's setup on the flow's own view fell from +0.63 ns to +0.16 ns
with the new estimates, which let its repair before routing do less;
sign-off still timed that partition clean.

The RTL is frozen at commit d854c8f (`runs/rtl_freeze.rst`).

## Targets

Figures name the commit and the run behind them (`runs/runs.csv`, records
in `runs/`). Own checks are the project's scripts (`make signoff` runs them
after the command).

| Target | Required | Measured | Commit, run |
|---|---|---|---|
| Track rate, all four quads at 90 MHz | 90 MS/s per track | 90.001 MS/s, no sample lost | c074312, part_route_3 bench |
| Output words against the reference model | bit-exact | every word equal in all 12 bench runs | c074312, part_route_3 bench |
| Restart after a sample-clock stop | within 800 core cycles | 193 cycles at 90 MHz, 535 at 60 MHz with D = 256 (RTL); at most 193 and 536 on each level's synthesized and final netlists | d854c8f, bench `test=stop_adc`, `test=slow`; c074312, part_route_3 and 098b929, top_route_6 (gatesim) |
| Fit at the partitions after its stamp time | within 100 core cycles | 85 cycles at most | c074312, part_route_3 bench |
| Partition sign-off (`signoff run signoff/tvr_part.toml`) | SIGNOFF PASS | SIGNOFF PASS, 29 checks, from a clean `make signoff` | 9525ecd, clean_1 |
| Setup and hold, partition, both modes, three corners | met | setup +0.629 ns, hold +0.022 ns | 9525ecd, clean_1 |
| Top sign-off (`signoff run signoff/tvr_top.toml`) | SIGNOFF PASS | not signed off: slack fails one output (below), 25 other checks pass, DRC, LVS and the goals had not finished when this was written | 9525ecd, clean_1 |
| Setup and hold, top, both modes, three corners | met | setup -0.121 ns at `scan_out[3]` (func, slow; 1 of 448 output endpoints), every other setup and every hold item met | 9525ecd, clean_1 |
| Flat timing across both levels (own check) | met | setup met (+0.288 ns func slow); hold -0.065 ns at 8 endpoints (func, slow), 9 (shift, slow), -0.086 ns at 1 (shift, fast) | 9525ecd, clean_1 |
| clk_core insertion and skew (own check, flat) | 5.1 ns, 0.7 ns | 2.986 to 3.763 ns, skew 0.777 ns (slow): fails | 9525ecd, clean_1 |
| clk_adc insertion and skew (own check, flat) | 4.6 ns, 0.5 ns | 1.322 to 1.584 ns, skew 0.262 ns (slow) | 9525ecd, clean_1 |
| clk_svo insertion and skew (own check, flat) | 2.7 ns, 0.5 ns | 2.173 to 2.379 ns, skew 0.206 ns (slow) | 9525ecd, clean_1 |
| B_CLK no later than its read registers (own check, flat) | met | at least +0.011 ns in all eight SRAMs | 9525ecd, clean_1 |
| Gate-level bench runs (sign-off's gatesim, no cell delays) | pass | all 12 runs on the synthesized and the final netlist from four start states, 24 of 24 items at each level: the partition's netlist in all four places under the top's RTL, the top's netlist with the partitions as RTL; no run has both levels' netlists together | c074312, part_route_3 (part_full5); 098b929, top_route_6 (top_full6) |
| Scan shift through every chain (own check) | intact | all ten top chains and both partition chains on the final netlists | 9525ecd, clean_1 |
| Partition utilization and floorplan (own check) | 52% | passes on the routed partition | 9525ecd, clean_1 |
| Top channels and floorplan (own check) | at most 40 um | passes on the routed top (36.96 um and 36.54 um in top_route_6) | 9525ecd, clean_1 |
| Static IR drop | 1.0% a level, 2% in all (own split) | partition 0.074%, top 0.215% (VDD, at an edge-row port buffer), 0.288% in all | c074312, part_route_3; 098b929, top_route_6 (top_full6) |
| TopMetal2 spacing, TM2.bR (own check) | met | 0 pairs in both final GDS files | 9525ecd, clean_1 |
| Antenna at partition pins (sign-off's check, from the partition LEF's antenna areas) | judged and met | passes on a copy of top_route_6 given the new LEF, with no net left out; clean_1 predates the LEF areas | working tree of a85bb05, part_antenna_1 |
| DRC and LVS | clean | partition clean; top DRC and LVS not finished in clean_1 (clean in top_route_6) | 9525ecd, clean_1; 098b929, top_route_6 (top_full6) |
| Port budgets (AFE 5.0, servo 10.0, detectors 4.2, write bus 3.8 ns) | in the SDC | early sign-off passes on both levels | c074312, CI |
| Cells without buffers and ties (the specification's estimates: 15,000 a partition, 14,000 at the top) | at most 45,000 and 42,000 (1.5 times the locked 30,000 and 28,000) | 30,286 a partition, 40,680 at the top (31,817 and 43,174 as synthesized) | c074312, part_route_3; 098b929, top_route_6 (top_full6) |
| Partition outline (locked goal on die_area_um2) | at most 1,680,000 um2 | 1,679,071 um2 (1,295.04 x 1,296.54 um) | c074312, part_route_3 |
| Top die (locked goal on die_area_um2) | at most 10,150,000 um2 | 10,149,815 um2 (3,744.96 x 2,710.26 um) | 098b929, top_route_6 (top_full6) |
| Four-state control outputs after reset | never unknown | none unknown in 8,030 checked cycles | d854c8f, `scripts/xcheck.sh` |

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
| `make views` | the hand-off views of both routed levels in `build/flow/views`: GDS, LEF, Liberty for each corner, netlist, SPEF and each mode's constraints |
| `make mutant-proofs` | the SymbiYosys proofs that three surviving mutants change no output, and the adder-level proof of the fourth (`runs/mutants.rst`) |
| `make check-faults` | each own check run once on a planted fault, which it must fail |

Build products go to `build/`. The documents are in `doc/`: the
specification, the interface (ports and registers), the floorplan and
clocking, the constraints, integration notes and the design review.
