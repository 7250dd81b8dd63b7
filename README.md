# Ussela-PNT

Ussela-PNT is the multi-TRP phase-noise tracker of an FR2 handset modem. For
each OFDM symbol it correlates the PTRS clusters of two equalized layers, one
per transmission point, tracks each TRP's common phase error and two ICI taps
with a Kalman filter smoothed by one symbol, and de-rotates and deconvolves
every tone of the delayed symbol. It is hardened as one flat ASAP7 block,
`ussela_pnt`, at 1.0 GHz, with six 256x256 symbol buffers and one 256x64 tap
store.

![Routed block of release 1.1, run release-d](runs/pictures/release_1_1.png)

Release 1.1 is the signed-off release. It shares one arithmetic engine among
both trackers and the tap deriver, which cut the placed cells from 86,701 in
release 1.0 to 66,410 and the die from 51,944 to 47,560 um2. The table gives
each target of the specification with the figures of both releases' builds
and the check that measured them. The runs are listed in the project's table
of runs, and the run records of both releases give every figure per mode and
corner.

| Target | Limit | release-d (1.1) | release-b (1.0) | Check |
|---|---|---|---|---|
| core_clk setup at SS, 5% OCV, 30 ps uncertainty | >= 0 ps | +52.9 ps (+247.0 ps at TT, +312.3 ps at FF) | +53.5 ps (+194.1, +268.9 ps) | sign-off, slack |
| Hold, every mode and corner, 8 ps uncertainty | >= 0 ps | +9.8 ps (shift mode at SS; both modes at FF) | +10.0 ps at FF (+22.0 ps at SS) | sign-off, slack |
| Accumulator loops, worst slack | >= 0 ps, no exception | +124.5 / +372.0 / +509.2 ps at SS / TT / FF | +112.2 / +371.7 / +510.8 ps | final report |
| core_clk insertion delay, every mode | <= 350 ps | 271.0 / 214.6 / 186.1 ps | 279.3 / 222.6 / 194.5 ps | own clock report |
| core_clk skew over every sink, every mode | <= 80 ps | 57.9 / 49.9 / 46.6 ps, both modes | 60.7 / 50.6 / 45.8 ps | own clock report |
| SRAM clocks against their paths | inside each SRAM's window, SS and FF | 20.3 to 34.7 ps ahead at SS, all inside | 18.3 to 37.6 ps, all inside (run `window-a`) | own SRAM window script |
| Clock-pin slew | <= 60 ps | 41.4 ps | 43.0 ps | sign-off, clocks |
| Static IR drop per rail at SS | <= 3% | 1.79% (11.3 mV), 36 bump feed points | 1.09% (6.9 mV) | sign-off, ir |
| Power on the workload at SS | grid sized for 100 mW | 22.7 mW | 23.3 mW | sign-off, power |
| DRC, LVS, routing | clean | 0 violations, LVS passes, 0 router markers | the same | sign-off |
| SLVT share | <= 28% | 0.23% (clock tree buffers) | 0.19% | own SLVT script |
| Die area | <= 52,200 um2 | 47,560 um2 (203.9 x 233.3 um) | 51,944 um2 | sign-off, goals |
| Utilization, cells, taps and macros over the core | 54% at the start | 58.2% routed | 58.4% | final report |
| Ingress stall cycles, workload | 0 | 0 | 0 | sign-off, bench |
| Drain cycles, workload | <= 8,920 | 6,971 | 6,709 | sign-off, bench |
| Bench runs on the RTL and both netlists | all pass | 12 of 12, gate simulation 24 of 24 | the same | sign-off |
| Coverage | >= 90% of lines and branches | 99.9% of lines, 99.2% of branches | 100%, 99.3% | sign-off |
| Mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 20 of 20 | 26 of 30, 19 of 20 | sign-off |
| Placed cells | about 49,000 | 66,410 | 86,701 | sign-off |
| Hand-off read-back | no negative slack, late and early views not optimistic | passes; views at most 0.4 ps better than the block; scan inputs +34.3 ps of hold at FF | passed (nominal views only) | own read-back |

## Status

Release 1.1 is the signed-off release (section Releases). Its build
`release-d` was made from an empty folder at commit f740ab6. Its whole
sign-off run (`signoff-f`, commit 4744be5) reads SIGNOFF PASS ussela_pnt:
30 passed; not applicable: frozen, antenna, levels, record, and every
project script passed beside it. Its release run (`release-1.1d`, commit
ac75af1) reads SIGNOFF PASS ussela_pnt: 31 passed; not applicable: frozen, antenna, levels.

The first build of release 1.1, `release-c`, passed the sign-off command
but not the project's read-back: its scan inputs kept only 10.3 ps of hold
at FF, and two abutted instances sharing a clock buffer read -1.1 ps there.
The ECO stage now repairs the scan inputs to 30 ps on the routed block's
extracted parasitics, because the global route's wire estimates had given
those paths 25 to 37 ps too much hold (run record Scan-input hold on
estimated and extracted wires).

Setup at SS is 0.6 ps and the worst hold 0.2 ps below release 1.0's, with
their causes in the release 1.1 record. Figures that rest on the SRAMs'
typical-only Liberty are estimates, and DRC runs on a sample of the die's
windows, as the sign-off report states.

## Releases

| Release | Commit | Build | Main figures | State |
|---|---|---|---|---|
| 1.0 | 0808468 (views d0e44e8) | `release-b`, from an empty folder at afd14f7 | 86,701 cells, 51,944 um2, setup +53.5 ps, hold +10.0 ps, 23.3 mW | signed off: `release-1.0` reads SIGNOFF PASS, 31 passed, every own script passes |
| 1.1 candidate | f788f43 (views 6208c03) | `release-c`, from an empty folder at c61aae4 | 66,404 cells, 47,560 um2, setup +52.8 ps, hold +9.4 ps, 22.7 mW | not released: `release-1.1` reads SIGNOFF PASS, 31 passed, but the own read-back fails at the scan inputs |
| 1.1 | ac75af1 (views 4744be5) | `release-d`, from an empty folder at f740ab6 | 66,410 cells, 47,560 um2, setup +52.9 ps, hold +9.8 ps, 22.7 mW | signed off: `release-1.1d` reads SIGNOFF PASS, 31 passed, every own script passes |

To rebuild release 1.0, check out commit 0808468, make `build/` an empty
folder (or a link to one) and run `make -j4 THREADS=10 signoff`: about 1 hour
50 minutes to the views and half an hour of sign-off on 15 cores. To rebuild
release 1.1, check out commit ac75af1 and run `make -j4 THREADS=8 handoff`
and then `make THREADS=8 signoff`: 83 minutes to the views and 22 minutes of
sign-off. The thread count is part of the synthesis stamp, so a build
repeats exactly only at the thread count it was made with. Sign-off holds
the committed views in `handoff/` to the rebuilt ones.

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
| `make route` | The clock tree, global and detailed routing, the ECO stage, fill and the final database with its extracted timing |
| `make gds`, `make handoff` | The GDS, and the hand-off views under `build/handoff/`: GDS, LEF, netlist, SPEF and Liberty at SS, TT and FF, SDC of both modes at each corner with resolved port delays, timing reports per mode and corner |
| `make handoff_commit` | Copies the built LEF and the nominal, late and early Liberty into `handoff/`, which sign-off holds to the built ones |
| `make readback` | Reads the hand-off LEF and Liberty into OpenROAD with two instances of the block, timed with the hand-off budgets at each corner, then the late and early views in one instance, held to the block's own port slack |
| `make signoff` | Builds whatever is out of date, runs `signoff run` and beside it the project's own checks: clock insertion and skew in both modes at SS, TT and FF, the SRAM clock window, the pair skew, SLVT share, floorplan and scan targets, scan shift through every chain, the four-state reset simulation and the read-back with the model comparison. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. |
| `make engine_unit` | The arithmetic engine alone against vectors from the reference model's arithmetic |
| `make engine_monitor` | Every bench run with a monitor bound into the block that checks the engine's grant, the order of the passes and the tap queue's latency |
| `make sram_window`, `make pair_skew` | Each SRAM clock's window from its own paths at SS and FF, and the timer's skew of related register pairs at SS; both also run in `make signoff` |
| `make mutant_proof` | A stand-in equivalence proof for one surviving mutant; it times out and is not part of sign-off (see the mutant record) |
| `make power_sources` | Writes the bump feed points for the static drop from the power grid |

`build/` holds every generated file. The flow stages run again when the
content of their inputs changes.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface specification, microarchitecture notes, design review record, sign-off report (tables generated by `scripts/signoff_report.py`), integration notes (pin tables generated by `scripts/pin_table.py`) |
| `handoff/` | The block's LEF and its nominal, late and early Liberty at SS, TT and FF, generated by `make handoff` and copied by `make handoff_commit` (release 1.1, build `release-d`) |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top-level testbench |
| `model/` | Python reference model and vector generator |
| `tests/` | Generated test cases, the model tests, the engine unit test and monitor, planted faults of the own checks, the read-back wrappers and the mutant stand-in proof |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `scripts/` | The landing test and the project's own checks |
| `signoff/` | Sign-off configuration and locked limits |
| `runs/` | Table of runs and the records of runs that decided something |
