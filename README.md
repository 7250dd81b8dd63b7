# Ussela-PNT

Ussela-PNT is the multi-TRP phase-noise tracker of an FR2 handset modem. For
each OFDM symbol it correlates the PTRS clusters of two equalized layers, one
per transmission point, tracks each TRP's common phase error and two ICI taps
with a Kalman filter smoothed by one symbol, and de-rotates and deconvolves
every tone of the delayed symbol. It is hardened as one flat ASAP7 block,
`ussela_pnt`, at 1.0 GHz, with six 256x256 symbol buffers and one 256x64 tap
store.

![Placed block, run place-c](runs/pictures/placed.png)

The block is not signed off. The table gives each target of the
specification with the latest measured figure and the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, 30 ps uncertainty | >= 0 ps | +78.0 ps, ideal clock, placement | place-f (6901bac) |
| Accumulator loops, worst slack at SS | >= 0 ps, no exception | +141.1 ps, placement | place-f (6901bac) |
| Hold at SS, 8 ps uncertainty | >= 0 ps | +19.2 ps, placement | place-c (c8d3b49) |
| Hold at FF | >= 0 ps | +4.5 ps, after the tree, placement parasitics | cts (dc049bd) |
| core_clk insertion delay at SS | <= 350 ps | 369.8 ps, placement parasitics (236.6 ps at FF) | cts (dc049bd) |
| core_clk skew at SS | <= 80 ps | 69.0 ps, SRAM clock pins included (47.9 ps at FF) | cts (dc049bd) |
| SLVT share | <= 28% | 0% | place-c (c8d3b49) |
| Outline aspect ratio | <= 1.15 | 1.145 (208.4 x 238.7 um) | trial-b (81200ed) |
| Starting utilization | 54% | 54.0% | trial-b (81200ed) |
| Static IR drop per rail at SS | <= 3% | not measured yet | |
| Ingress stall cycles, workload | 0 | 0 | bench, c8d3b49 |
| Drain cycles, workload | <= 8,920 | 6,709 | bench, 6901bac |
| Bench runs on the RTL | all pass | 12 of 12 | bench, c8d3b49 |
| Mutants caught | 85% of 30, 70% of 20 control | 26 of 30, 19 of 20 | mutants, 75d98e2 |
| Placed cells | about 49,000 | 80,146 logic cells | place-f (6901bac) |

## Status

Closed: the specification and interface, the reference model, the RTL of
every unit at L = 1, the testbench (12 runs, bit-exact against the model,
coverage above 90%), the constraints of both modes and the flow through
placement with setup met at the slow corner. The clock tree stage runs, and
its insertion delay at SS is 20 ps over the cap on placement estimates.

Open, and listed in `signoff/pending` where sign-off sees them: the mutant
bar (25 of 30 caught against 26 needed, the survivors being redundant logic
that no port shows); the insertion delay; routing, GDS, the hand-off views
and the first whole sign-off run, which are scripted but not yet run; RTL
freeze. Figures above that rest on the SRAMs' typical-only Liberty are
estimates.

## Tools

The project needs the `signoff` command, which is its sign-off: only
SIGNOFF PASS from `signoff run signoff/ussela_pnt.toml` signs the block off.
It also needs OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator, KLayout and Python 3 with
numpy.

## Use

| Command | What it does |
|---|---|
| `make test` | The landing test: model tests, `signoff --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff --early` on the placed database and the floorplan and scan check. `.ci/run` calls it. |
| `make cases` | Writes the test vectors in `tests/cases/` from the reference model |
| `make model_test` | The reference model's own tests |
| `make place` | Synthesis, floorplan, power grid, scan and placement under `build/flow/` |
| `make signoff` | The whole sign-off run |

`build/` holds every generated file. The flow stages run again when the
content of their inputs changes.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface specification, microarchitecture notes, design review record |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top-level testbench |
| `model/` | Python reference model and vector generator |
| `tests/` | Generated test cases and the model tests |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | ORFS synthesis settings and the team's own OpenROAD stages |
| `scripts/` | The landing test and the project's own checks |
| `signoff/` | Sign-off configuration and locked limits |
| `runs/` | Table of runs and the records of runs that decided something |
