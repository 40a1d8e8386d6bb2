# Revati-TVR

Revati-TVR is the servo-aided tape velocity reconstructor of a 32-track tape
channel chip, in IHP SG13G2 at a 120 MHz core clock. Two servo detectors
time-stamp stripe peaks against a core-clock time base, one fit solver lane
per servo band keeps a quadratic least-squares fit of tape position against
time, and four identical partitions resample their eight tracks each through
two SRAMs with a cubic Farrow interpolator driven by the fit. The block is a
top level (`tvr_top`, the spine with the solver and its two stamp SRAMs) and
one hardened partition (`tvr_part`) placed four times.

![Routed top level with its four partitions, run clean_5 (written by flow/image.tcl)](runs/tvr_top_routed.png)

The partition is signed off. In the fifth clean `make signoff`, from a
fresh clone of commit b53ebc8 (run clean_5, `runs/clean_5.rst`), the
command gave SIGNOFF PASS for `tvr_part` with worst setup +0.629 ns and
worst hold +0.043 ns.

The top is not yet signed off. Its command passed 29 checks, DRC and LVS among them. It failed one item, the load of
one buffer on the pitch bus to two partitions, 611.9 fF against its
600 fF limit at the slow corner. The routed repair's `repair_design` reads
load violations from the extracted wires but sizes and buffers on
estimated ones, and left that buffer as it was. From commit f9248d1 the
repair first sizes up each driver over its limit less 20%. On a copy of
clean_5's top the buffer then loads 0.49 pF, and the command's electrical
and slack checks pass (`runs/top_load_fix.rst`). That fix has not run in
a clean `make signoff`.

Top setup is +0.161 ns and hold +0.072 ns over both modes and all three
corners. Hold was +0.002 ns in clean_4, and the routed repair's hold
margin of 0.1 ns at the top (commit b53ebc8) keeps it clear of the 50 ps
that the repair's new routes take. LVS of both levels passes, with the
partition accepted by the top's LVS on its own sign-off of the same GDS.

Every own check of clean_5 passed: the partition's utilization (50.4%
against its 50 to 52% window), flat timing across both levels (setup
+0.161 ns, hold +0.057 ns), the flat clock trees (clk_core skew 0.479 ns
against 0.7), scan shift, TopMetal2 spacing, the mutant proofs and the
IR-drop split (0.32% in all on VDD against 2%).

The hand-off views of both levels (`make views`) were built end to end in
clean_5, with their manifest and pin tables (`doc/pins_tvr_part.rst`,
`doc/pins_tvr_top.rst`). The stop/restart record (`runs/stop_restart.rst`)
and the integration notes (`doc/integration.rst`) give clean_4's figures.
The bench figures of clean_5 are the same.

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
| Track rate, all four quads at 90 MHz | 90 MS/s per track | 90.001 MS/s, no sample lost | b53ebc8, clean_5 bench |
| Output words against the reference model | bit-exact | every word equal in every bench run of both levels' sign-off | b53ebc8, clean_5 bench and gatesim |
| Restart after a sample-clock stop | within 800 core cycles | 193 cycles at 90 MHz, 535 at 60 MHz with D = 256 (RTL); at most 193 and 536 on each level's synthesized and final netlists (`runs/stop_restart.rst`) | b53ebc8, clean_5 bench and gatesim (the same as clean_4) |
| Fit at the partitions after its stamp time | within 100 core cycles | 85 cycles at most | b53ebc8, clean_5 bench |
| Partition sign-off (`signoff run signoff/tvr_part.toml`) | SIGNOFF PASS | SIGNOFF PASS, 29 checks; `--release` gave SIGNOFF PASS (30 checks) on the results of clean_4 and was not run on clean_5 | b53ebc8, clean_5; 1a9cfd3, clean_4 |
| Setup and hold, partition, both modes, three corners | met | setup +0.629 ns, hold +0.043 ns | b53ebc8, clean_5 |
| Top sign-off (`signoff run signoff/tvr_top.toml`) | SIGNOFF PASS | SIGNOFF FAIL: 29 checks passed, DRC and LVS among them; the electrical check failed on one pin's load, `place17545/X` 611.9 fF against 600 at the slow corner in both modes; fixed in f9248d1, with which the command's electrical and slack checks pass on a copy of the same top (`runs/top_load_fix.rst`) | b53ebc8, clean_5; f9248d1, capfix_1 |
| Setup and hold, top, both modes, three corners | met | setup +0.161 ns (func, slow), hold +0.072 ns (fast) | b53ebc8, clean_5 |
| Top shift-mode port skew | at most 1.2 ns | passes (sign-off's clocks check, 13 of 13 items) | b53ebc8, clean_5 |
| Flat timing across both levels (own check) | met | setup +0.161 ns, hold +0.057 ns (both modes, both corners) | b53ebc8, clean_5 |
| clk_core insertion and skew (own check, flat) | 5.1 ns, 0.7 ns | 3.203 to 3.682 ns, skew 0.479 ns (slow) | b53ebc8, clean_5 |
| clk_adc insertion and skew (own check, flat) | 4.6 ns, 0.5 ns | 1.427 to 1.621 ns, skew 0.189 ns (slow) | b53ebc8, clean_5 |
| clk_svo insertion and skew (own check, flat) | 2.7 ns, 0.5 ns | 2.292 to 2.565 ns, skew 0.272 ns (slow) | b53ebc8, clean_5 |
| B_CLK no later than its read registers (own check, flat) | met | at least +0.007 ns (slow) and +0.003 ns (fast) in all eight SRAMs | b53ebc8, clean_5 |
| Gate-level bench runs (sign-off's gatesim, no cell delays) | pass | 24 of 24 items at each level on the synthesized and the final netlist: the partition's netlist in all four places under the top's RTL, the top's netlist with the partitions as RTL; no run has both levels' netlists together | b53ebc8, clean_5 |
| Scan shift through every chain (own check) | intact | all ten top chains and both partition chains on the final netlists | b53ebc8, clean_5 |
| Partition utilization and floorplan (own check) | 52% | 50.4% once routed, inside the check's window of 50 to 52%: passes | b53ebc8, clean_5 |
| Top channels and floorplan (own check) | at most 40 um | passes on the routed top (36.96 um and 36.54 um) | b53ebc8, clean_5 |
| Static IR drop | 1.0% a level, 2% in all (own split) | partition 0.072% (VDD) and 0.071% (VSS), top 0.252% (VDD) and 0.200% (VSS), 0.323% in all on VDD: the split passes | b53ebc8, clean_5 |
| TopMetal2 spacing, TM2.bR (own check) | met | 0 pairs in both final GDS files | b53ebc8, clean_5 |
| Antenna at partition pins (sign-off's check, from the partition LEF's antenna areas) | judged and met | sign-off's antenna check passes on the routed top with the partition LEF's areas | b53ebc8, clean_5 |
| DRC and LVS | clean | both levels clean: partition DRC 3 of 3 and LVS 10 of 10; top DRC 3 of 3 (2 h 13 min) and LVS 11 of 11, with the partition accepted on its own sign-off of the same GDS | b53ebc8, clean_5 |
| Port budgets (AFE 5.0, servo 10.0, detectors 4.2, write bus 3.8 ns) | in the SDC | early sign-off passes on both levels | CI |
| Cells without buffers and ties (the specification's estimates: 15,000 a partition, 14,000 at the top) | at most 45,000 and 42,000 (1.5 times the locked 30,000 and 28,000) | 30,286 a partition (31,817 as synthesized); the top's size check passes | b53ebc8, clean_5 |
| Partition outline (locked goal on die_area_um2) | at most 1,680,000 um2 | 1,679,071 um2 (1,295.04 x 1,296.54 um), goal passes at sign-off | b53ebc8, clean_5 |
| Top die (locked goal on die_area_um2) | at most 10,150,000 um2 | 10,149,815 um2 (3,744.96 x 2,710.26 um), goal passes at sign-off | b53ebc8, clean_5 |
| Four-state control outputs after reset | never unknown | none unknown in 8,030 checked cycles | d854c8f, `scripts/xcheck.sh` |
| Partition timing views against flat timing (`make liberty-check`) | within about 20 ps, pin by pin | fails: on clean_5 with its own views, 1,107 pin checks over 20 ps at the slow corner and 182 at the fast one; adc_data inputs within 17 ps, clk_core inputs -0.078 to +0.054 ns, status outputs up to 0.18 ns, and the reset pins (rst_adc_n +1.205 ns, rst_core_n -0.997 ns) stay over (`runs/clean_5.rst`, `runs/liberty_check.rst`) | b53ebc8, clean_5 |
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
