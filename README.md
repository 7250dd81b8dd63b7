# Ussela-PNT

Ussela-PNT is the multi-TRP phase-noise tracker of an FR2 handset modem. For
each OFDM symbol it correlates the PTRS clusters of two equalized layers, one
per transmission point, tracks each TRP's common phase error and two ICI taps
with a Kalman filter smoothed by one symbol, and de-rotates and deconvolves
every tone of the delayed symbol. It is hardened as one flat ASAP7 block,
`ussela_pnt`, at 1.0 GHz, with six 256x256 symbol buffers and one 256x64 tap
store.

![Routed block of release 1.0, run release-b](runs/pictures/release.png)

The table gives each target of the specification with the figure of the
release build (run `release-b`: built from an empty folder at commit
afd14f7, signed off at commit 0808468) and the check that measured it. The
runs are listed in the project's table of runs, and the sign-off report
gives every figure per mode and corner.

| Target | Limit | Measured in release-b | Check |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, 30 ps uncertainty | >= 0 ps | +53.5 ps functional (+194.1 ps at TT, +268.9 ps at FF) | sign-off, slack |
| Hold, every mode and corner, 8 ps uncertainty | >= 0 ps | +10.0 ps at FF (+22.0 ps at SS) | sign-off, slack |
| Accumulator loops, worst slack | >= 0 ps, no exception | +112.2 ps at SS, +371.7 ps at TT, +510.8 ps at FF | final report |
| core_clk insertion delay, every mode | <= 350 ps | 279.3 ps at SS, 222.6 ps at TT, 194.5 ps at FF | own clock report |
| core_clk skew over every sink, every mode | <= 80 ps | 60.7 ps at SS, 50.6 ps at TT, 45.8 ps at FF, both modes | own clock report |
| SRAM clock offset at SS | 20 to 40 ps early | 18.3 to 37.6 ps early: one of seven 1.7 ps short | own clock report |
| Clock-pin slew at TT | <= 60 ps | 43.0 ps | sign-off, clocks |
| Static IR drop per rail at SS | <= 3% | 1.09% (6.9 mV), 36 bump feed points | sign-off, ir |
| Power on the workload at SS | grid sized for 100 mW | 23.3 mW | sign-off, power |
| DRC, LVS, routing | clean | 0 violations, LVS passes, 0 router markers | sign-off |
| SLVT share | <= 28% | 0.19% (clock tree buffers) | own SLVT script |
| Die area | <= 52,200 um2 | 51,944 um2 (213.0 x 243.8 um) | sign-off, goals |
| Utilization, cells, taps and macros over the core | 54% at the start | 58.4% routed | final report |
| Ingress stall cycles, workload | 0 | 0 | sign-off, bench |
| Drain cycles, workload | <= 8,920 | 6,709 | sign-off, bench |
| Bench runs on the RTL and both netlists | all pass | 12 of 12, gate simulation 24 of 24 | sign-off |
| Coverage | >= 90% of lines and branches | 100% of lines, 99.3% of branches | sign-off |
| Mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | sign-off |
| Placed cells | about 49,000 | 86,701 | sign-off |

## Status

Release 1.0 is the signed-off release (section Release 1.0). The table
above gives its figures. The head is release 1.1 in progress, which
recovers area by sharing one arithmetic engine among both trackers and the
tap deriver, as the specification's sections Normal operation and RTL
freeze describe. At the head the RTL passes every bench run, coverage
(99.9% of lines, 99.2% of branches) and mutants (26 of 30, 20 of 20
control) in run `rtl-1.1b`, and the placed trial `place-1.1b` holds 66,948
cells on a 205.0 x 234.6 um die. The head is not signed off, and its
layout is not yet routed.

For release 1.0, the RTL was frozen at commit 6901bac.

The block is signed off. The release build `release-b` was built from an
empty folder and its release sign-off run (`release-1.0`, commit 0808468)
reads SIGNOFF PASS (31 checks passed; frozen, antenna and levels not
applicable). The project's own checks pass on
it: the clock report in both modes at SS, TT and FF, the SLVT share, the
floorplan and scan targets, the scan shift through all eight chains, the
four-state reset simulation and the read-back of the hand-off views. One
figure of the specification is not met: one SRAM clock of seven is 18.3 ps
ahead of the register mean at SS, 1.7 ps short of the planned 20 to 40 ps.

The placed cell count is 1.8 times the planned 49,000, as the
specification's section Lane count and size records. Figures that rest on
the SRAMs' typical-only Liberty are estimates, and DRC runs on a sample of
the die's windows, as the sign-off report states.

## Release 1.0

Release 1.0 is the block built by run `release-b`: `make -j4
THREADS=10 handoff` from an empty `build/` at commit afd14f7, then the
hand-off LEF and Liberty committed (d0e44e8), `make THREADS=10 signoff
SIGNOFF_FLAGS=--record` (d0e44e8) and `signoff run
signoff/ussela_pnt.toml --release` (0808468), whose verdict is
SIGNOFF PASS ussela_pnt: 31 passed; not applicable: frozen, antenna, levels. The whole run at d0e44e8 failed only on its planted faults,
because the scan shift script had no model for two clock gate sizes that the
tree stage now uses; the script was fixed at 0808468 and the release run
repeated every check with it. The run record of the release gives each step
with its wall time and figures.

To rebuild it, check out the release commit, make `build/` an empty folder
(or a link to one) and run `make -j4 THREADS=10 signoff`: about 1 hour 50
minutes to the views and half an hour of sign-off on 15 cores. The thread
count is part of the synthesis stamp; the placed database came out the same
at 3, 8 and 10 threads. Sign-off holds the committed views in `handoff/` to
the rebuilt ones.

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
| `handoff/` | The block's LEF and Liberty at SS, TT and FF, generated by `make handoff` and copied by `make handoff_commit` |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top-level testbench |
| `model/` | Python reference model and vector generator |
| `tests/` | Generated test cases, the model tests, planted faults of the own checks, the read-back wrapper and the mutant stand-in proof |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `scripts/` | The landing test and the project's own checks |
| `signoff/` | Sign-off configuration and locked limits |
| `runs/` | Table of runs and the records of runs that decided something |
