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

The design is **not signed off**. The partition is routed to GDS and passes
25 of the sign-off tool's checks, DRC and LVS among them, with hold,
clock skew and utilization still open. The top meets setup and hold after
its clock tree and is not routed yet. Every open item stands in `signoff/pending` with its
figure.

## Targets

Figures name the commit and the run behind them (`runs/runs.csv`, records
in `runs/`).

| Target | Required | Measured | Commit, run |
|---|---|---|---|
| Track rate, all four quads at 90 MHz | 90 MS/s per track | 90.001 MS/s, no sample lost | d854c8f, bench `test=workload` |
| Output words against the reference model | bit-exact | every word equal in all 12 bench runs | d854c8f, bench |
| Restart after a sample-clock stop | within 800 core cycles | 193 cycles at 90 MHz, 534 at 60 MHz with D = 256 | d854c8f, bench `test=stop_adc`, `test=slow` |
| Fit at the partitions after its stamp time | within 100 core cycles | 85 cycles at most | d854c8f, bench |
| clk_core setup, partition, slow corner, routed | met | +0.377 ns | dc729d4, part_route_2 |
| clk_core setup, top, slow corner | met | +0.43 ns at placement, not routed | 1af400b, top_placement_2 |
| Hold, partition, routed | met | -0.025 ns (func), -0.213 ns (shift): open | dc729d4, part_route_2 |
| Recovery and removal, partition | met at both corners | met | dc729d4, part_route_2 |
| clk_core insertion and skew | 5.1 ns, 0.7 ns (flat) | partition alone 2.10 ns and 0.90 ns: skew open; top tree 1.57 to 3.89 ns; flat not measured | dc729d4, part_route_2; 1af400b, top_cts_1 |
| Gate-level bench runs, partition | pass from random starts | 24 of 24 on the synthesized and final netlists | c2f95b4, part_route_2 netlists |
| Partition utilization | 52% | 50.3% placed, 55.0% routed: open | dc729d4, part_route_2 |
| Top channels | at most 40 um | 36.96 um and 36.54 um | 1af400b, top_placement_2 |
| Port budgets (AFE 5.0, servo 10.0, detectors 4.2, write bus 3.8 ns) | in the SDC | early sign-off passes on both levels | 2c42f37, sdc_early |
| Static IR drop | 1.0% a level | partition 0.12%; top not routed | dc729d4, part_route_2 |
| DRC and LVS | clean | partition clean; top not routed | dc729d4, part_route_2 |
| Cells | 15,000 a partition, 14,000 at the top (customer's estimate) | 30,300 a partition, 42,546 at the top | d854c8f, top_placement_2 |
| Four-state control outputs after reset | never unknown | none unknown in 8,030 checked cycles | d854c8f, `scripts/xcheck.sh` |

The cell counts are about twice the customer's estimate: the kit has no
full-adder cell, so each Farrow track (about 2,600 cells) and the solver's
two 33 x 33 multipliers are large. TAPS is at 4, its smallest accepted
value. The record in `runs/part_synthesis.rst` gives the counts by module.

## Using the repository

The project needs the installed `signoff` command (the sign-off tool, run
as `signoff run signoff/tvr_part.toml` and `signoff run signoff/tvr_top.toml`),
OpenROAD-flow-scripts at `$FLOW_HOME`, the IHP SG13G2 PDK at `$PDK_ROOT`,
Yosys with its built-in slang front end, Verilator 5 and Icarus Verilog.

| Command | What it does |
|---|---|
| `make test` | the landing checks: lock, design description, bench and mutants, four-state check, partition through placement with its floorplan and flow checks, early sign-off of both levels (the test command CI runs) |
| `make bench` | the testbench on the RTL through `signoff` |
| `make tvr_part-place`, `make tvr_top-place` | each level through placement (stages also as `-synth`, `-floorplan`, `-route`, `-finish`) |
| `make lint` | Verilator lint of the whole RTL |
| `make tvr_part-check`, `make tvr_top-check` | the placed design against the floorplan and scan targets |
| `make early` | `signoff run --early` on both levels |

Build products go to `build/`. The documents are in `doc/`: the
specification, the interface (ports and registers), the floorplan and
clocking, the constraints, integration notes and the design review.
