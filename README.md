# Revati-TVR

Revati-TVR is the servo-aided tape velocity reconstructor of a 32-track tape
channel chip, in IHP SG13G2 at a 120 MHz core clock. Two servo detectors
time-stamp stripe peaks against a core-clock time base, one fit solver lane
per servo band keeps a quadratic least-squares fit of tape position against
time, and four identical partitions resample their eight tracks each through
two SRAMs with a cubic Farrow interpolator driven by the fit. The block is a
top level (`tvr_top`, the spine with the solver and its two stamp SRAMs) and
one hardened partition (`tvr_part`) placed four times.

![Placed top level](runs/tvr_top_placed.png)

The design is **not signed off**. Both levels are placed at full size; the
partition meets timing at placement and the top does not yet (see the
table). Routing, GDS and the sign-off run are open.

## Targets

Figures name the commit and the run behind them (runs/runs.csv).

| Target | Required | Measured | Commit, run |
|---|---|---|---|
| Track rate, all four quads at 90 MHz | 90 MS/s per track | 90.001 MS/s, no sample lost | 2c42f37, bench `test=workload` |
| Output words against the reference model | bit-exact | every word equal in all 12 bench runs | 2c42f37, bench |
| Restart after a sample-clock stop | within 800 core cycles | 192 cycles at 90 MHz, 534 at 60 MHz with D = 256 | 2c42f37, bench `test=stop_adc`, `test=slow` |
| Fit at the partitions after its stamp time | within 100 core cycles | 85 cycles at most | 2c42f37, bench |
| clk_core setup, partition, slow corner | met | +0.81 ns after placement | 2c42f37, part_placement_4 |
| clk_core setup, top, slow corner | met | -3.36 ns after placement (fit solver) | 2c42f37, top_placement |
| Partition utilization | 52% | 50.3% after placement | 2c42f37, part_placement_4 |
| Top channels | at most 40 um | 36.96 um and 36.54 um | 2c42f37, top_placement |
| Port budgets (AFE 5.0, servo 10.0, detectors 4.2, write bus 3.8 ns) | in the SDC | early sign-off passes on both levels | 2c42f37, sdc_early |
| Four-state control outputs after reset | never unknown | none unknown in 8,030 checked cycles | 2c42f37, scripts/xcheck.sh |
| Clock insertion, skew, recovery and removal, IR drop, DRC, LVS | see the specification | not run yet | |

## Using the repository

The project needs the installed `signoff` command (the sign-off tool),
OpenROAD-flow-scripts at `$FLOW_HOME`, the IHP SG13G2 PDK at `$PDK_ROOT`,
Yosys with its built-in slang front end, Verilator 5 and Icarus Verilog.

| Command | What it does |
|---|---|
| `make test` | the landing checks: lock, design description, bench and mutants, four-state check, partition through placement with its floorplan and flow checks, early sign-off of both levels (the test command CI runs) |
| `make bench` | the testbench on the RTL through `signoff` |
| `make tvr_part-place`, `make tvr_top-place` | each level through placement (stages also as `-synth`, `-floorplan`) |
| `make tvr_part-check`, `make tvr_top-check` | the placed design against the floorplan and scan targets |
| `make early` | `signoff run --early` on both levels |

Build products go to `build/`. The documents are in `doc/`: the
specification, the interface (ports and registers), the floorplan and
clocking, the constraints, integration notes and the design review.
