# Ussela-PNT

Ussela-PNT is the multi-TRP phase-noise tracker of an FR2 handset modem. For
each OFDM symbol it correlates the PTRS clusters of two equalized layers, one
per transmission point, tracks each TRP's common phase error and two ICI taps
with a Kalman filter smoothed by one symbol, and de-rotates and deconvolves
every tone of the delayed symbol. It is hardened as one flat ASAP7 block,
`ussela_pnt`, at 1.0 GHz, with six 256x256 symbol buffers and one 256x64 tap
store.

![Routed block of release 1.3, run eco-13a](runs/pictures/release_1_3.png)

Release 1.3 is the signed-off release. It is release 1.2 with two changes
that software can see, made in the metal and via layers alone from 16 of
its 1,261 spare cells: STATUS bit 6 `history_overrun` records the
seventeenth symbol of a slot, and ID reads 0x504E5402, whose bits 7:0 are
the revision. Its base layers, cells, places, clock tree cells, pins and
outline are release 1.2's. The head keeps release 1.2's RTL, model, bench
and vectors, so that make rebuilds release 1.2's database. Release 1.3's
sources are those files with the patch `eco/release_1_3.patch` applied, and
its layout is the connection list `eco/release_1_3.connections` applied to a
copy of the rebuilt database. The table gives each target of the specification with the
figures of the release builds of 1.3 and 1.2 and the check that measured
them. The runs are listed in the project's table of runs, and the run
records of both releases give every figure per mode and corner.

| Target | Limit | eco-13a (1.3) | release-f (1.2) | Check |
|---|---|---|---|---|
| core_clk setup at SS, 5% OCV, 30 ps uncertainty | >= 0 ps | +35.9 ps (+186.9 ps at TT, +260.8 ps at FF) | +34.6 ps (+185.7, +260.7 ps) | sign-off, slack |
| Hold, every mode and corner, 8 ps uncertainty | >= 0 ps | +8.8 ps (both modes at FF) | +8.7 ps | sign-off, slack |
| New paths of the ECO, setup at SS and hold at FF | well above +15 ps at SS | +255.7 ps at SS (read data bit 6), +24.6 ps at FF (symbol 15 flop) | none | ECO timing report |
| Accumulator loops, worst slack | >= 0 ps, no exception | +155.2 / +394.3 / +525.2 ps at SS / TT / FF | the same | final report |
| core_clk insertion delay, every mode | <= 350 ps | 274.9 / 214.9 / 187.7 ps | 274.9 / 214.9 / 187.6 ps | own clock report |
| core_clk skew over every sink, every mode | <= 80 ps | 54.5 / 43.2 / 41.6 ps, both modes, 97 spare flops among the sinks | 54.5 / 43.2 / 41.5 ps | own clock report |
| SRAM clocks against their paths | inside each SRAM's window, SS and FF | 15.5 to 33.8 ps ahead at SS, all inside | the same | own SRAM window script |
| Clock-pin slew, registers | <= 60 ps at TT | 42.5 ps | 42.5 ps | sign-off, clocks |
| Clock-pin slew, every pin of both trees | 80 ps at SS from the next base-layer release | 82.4 ps (SRAM clock gates), 80.9 ps (tree buffer inputs), 60.6 ps (registers) | the same | own clock report |
| Static IR drop per rail at SS | <= 3% | 1.14% (7.2 mV), 36 bump feed points | the same | sign-off, ir |
| Power on the workload at SS | grid sized for 100 mW | 23.2 mW | 23.2 mW | sign-off, power |
| DRC, LVS, routing | clean | 0 violations, LVS passes, 0 router markers | the same | sign-off |
| Base layers against release 1.2 | unchanged | unchanged; masks M1 to M6 and V1 to V5 change, 70 nets rerouted (14 clock) | | own mask report, sign-off frozen |
| SLVT share | <= 28% | 0.25% (clock tree buffers) | the same | own SLVT script |
| Die area | <= 52,200 um2 | 47,560 um2 (203.9 x 233.3 um) | the same | sign-off, goals |
| Utilization, cells, taps and macros over the core | 54% at the start | 58.6% routed | the same | final report |
| Ingress stall cycles, workload | 0 | 0 | 0 | sign-off, bench |
| Drain cycles, workload | <= 8,920 | 6,971 | 6,971 | sign-off, bench |
| Bench runs on the RTL and both netlists | all pass | 12 of 12 with the history overrun case, gate simulation 24 of 24 | 12 of 12, 24 of 24 | sign-off |
| Coverage | >= 90% of lines and branches | 99.9% of lines, 99.2% of branches | the same | sign-off |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | 27 of 30, 20 of 20 | sign-off |
| Placed cells | about 49,000 | 67,991 (66,730 without the spares and their ties) | the same | sign-off, own spare check |
| Spare cells | every flop of the west, the corner and the band within 15 um of each kind | 16 used as listed, 1,245 left; farthest flop 14.1 um | 1,261, farthest flop 14.1 um | own spare check |
| Hand-off read-back | no negative slack, late and early views not optimistic | passes; views at most 0.4 ps better than the block | passes, 0.3 ps | own read-back |

## Status

Release 1.3 is the signed-off release (section Releases). Release 1.2's
database was rebuilt from an empty folder in a fresh clone at commit 9ecde07
(`release-g`, 95 minutes), and its DEF equals release 1.2's signed-off DEF
(the base check) with all ten committed views equal. The ECO (`eco-13a`)
rewired 16 spares and routed 37 nets again, with no cell added, moved or
resized. One `make THREADS=8 signoff` (`signoff-i`, commit 584eb40, 83
minutes) read SIGNOFF PASS ussela_pnt: 31 passed for release 1.2 and SIGNOFF
PASS ussela_pnt: 31 passed; not applicable: antenna, levels, record for
release 1.3, with every project script passing on each database. The
release run of release 1.3 (`release-1.3`, commit c3945fd, 3,049 s) reads
SIGNOFF PASS ussela_pnt: 32 passed; not applicable: antenna, levels.
Figures that rest on the SRAMs' typical-only Liberty are estimates, and DRC
runs on a sample of the die's windows, as the sign-off report states.

Open items:

- The worst setup path at SS (+35.9 ps) runs from `out_ready`, where the
  global route stage's hold repair of release 1.2 put a delay cell
  (`hold13065`, HB4xp67, 87.6 ps at SS). It leaves +44.2 ps of hold at FF
  there and takes 18.3 ps of the setup margin that release 1.1 had. Release
  1.3 keeps it, since its base layers are frozen. A later base-layer release
  would repair that hold with the smallest delay that meets its margin, or
  with a lower hold margin at that port alone, and recover about 18 ps.
- The SRAM clock gates' CLK pins (82.4 ps at SS) and the tree buffers'
  inputs (80.9 ps) exceed the 80 ps at SS that the next base-layer release
  builds both trees to (specification, section Clock-pin slew beyond the
  registers). No check of the sign-off command judges them.
- The signoff mutant check counts mutants 3 and 22 of the patched copy as
  survivors (0, 3 and 22 in release 1.2). Mutant 22 cannot be reached from
  the ports (a bound in the mutant record), and mutant 3 changes only an
  idle buffer's enable, which the project's buffer monitor catches outside
  the command.

## Releases

| Release | Commit | Build | Main figures | State |
|---|---|---|---|---|
| 1.0 | 0808468 (views d0e44e8) | `release-b`, from an empty folder at afd14f7 | 86,701 cells, 51,944 um2, setup +53.5 ps, hold +10.0 ps, 23.3 mW | signed off: `release-1.0` reads SIGNOFF PASS, 31 passed, every own script passes |
| 1.1 candidate | f788f43 (views 6208c03) | `release-c`, from an empty folder at c61aae4 | 66,404 cells, 47,560 um2, setup +52.8 ps, hold +9.4 ps, 22.7 mW | not released: `release-1.1` reads SIGNOFF PASS, 31 passed, but the own read-back fails at the scan inputs |
| 1.1 | ac75af1 (views 4744be5) | `release-d`, from an empty folder at f740ab6 | 66,410 cells, 47,560 um2, setup +52.9 ps, hold +9.8 ps, 22.7 mW | signed off: `release-1.1d` reads SIGNOFF PASS, 31 passed, every own script passes |
| 1.2 candidate | (views ab25756) | `release-e`, from an empty folder at 58793d7 | 67,990 cells with 1,261 spares, setup +35.1 ps, hold +10.0 ps | not released: `signoff-g` reads SIGNOFF FAIL on one clock-pin slew |
| 1.2 | f9ba0e3 (views cc15a1c) | `release-f`, `release-e` rebuilt from the ECO stage at f9df2f8 | 67,991 cells with 1,261 spares, 47,560 um2, setup +34.6 ps, hold +8.7 ps, 23.2 mW | signed off: `release-1.2` reads SIGNOFF PASS, 31 passed, every own script passes |
| 1.3 | c3945fd (views 584eb40, built at 2c73570) | `eco-13a`, the connection list on `release-g` (release 1.2 rebuilt from an empty folder at 9ecde07) | 16 spares used, base layers unchanged, setup +35.9 ps, hold +8.8 ps, 23.2 mW | signed off: `release-1.3` reads SIGNOFF PASS, 32 passed, every own script passes (`signoff-i`) |

To rebuild release 1.0, check out commit 0808468, make `build/` an empty
folder (or a link to one) and run `make -j4 THREADS=10 signoff`: about 1 hour
50 minutes to the views and half an hour of sign-off on 15 cores. To rebuild
release 1.1, check out commit ac75af1 and run `make -j4 THREADS=8 handoff`
and then `make THREADS=8 signoff`: 83 minutes to the views and 22 minutes of
sign-off. To rebuild release 1.2, check out commit f9ba0e3 and run the same
two commands: about 90 minutes to the views and 26 minutes of sign-off. The
head rebuilds release 1.2 and release 1.3 together: in a fresh checkout with
an empty `build/`, `make -j4 THREADS=8 handoff` (95 minutes) and then `make
THREADS=8 signoff` (83 minutes), which signs off release 1.2, checks the
rebuilt DEF against release 1.2's, applies the ECO and signs off release 1.3.
The thread count and the checkout's absolute path are part of the synthesis
stamp, so a build repeats exactly only at the thread count it was made with,
and a build used from another checkout synthesizes again. Sign-off holds the
committed views in `handoff/` (release 1.2) and `handoff/release_1_3/`
(release 1.3) to the rebuilt ones.

## Tools

The project needs the `signoff` command, which is its sign-off: only
SIGNOFF PASS from `signoff run signoff/ussela_pnt.toml` signs the block off.
It also needs OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator, KLayout and Python 3 with
numpy.

## Use

| Command | What it does |
|---|---|
| `make test` | The landing test: model tests, `signoff --only lock,design,bench,coverage,mutants`, the bench of release 1.3's patched copy (`signoff run eco/ussela_pnt.toml --only lock,design,bench`), the engine and buffer monitors, the flow through placement, `signoff --early` on the placed database, the floorplan and scan check and the spare check. `.ci/run` calls it. |
| `make cases` | Writes the test vectors in `tests/cases/` from the reference model |
| `make model_test` | The reference model's own tests |
| `make place` | Synthesis, floorplan, power grid, scan with the spare cells, and placement under `build/flow/` |
| `make route` | The clock tree, global and detailed routing, the ECO stage, fill and the final database with its extracted timing |
| `make gds`, `make handoff` | The GDS, and the hand-off views under `build/handoff/`: GDS, LEF, netlist, SPEF and Liberty at SS, TT and FF, SDC of both modes at each corner with resolved port delays, timing reports per mode and corner |
| `make handoff_commit` | Copies the built LEF and the nominal, late and early Liberty into `handoff/`, which sign-off holds to the built ones |
| `make readback` | Reads the hand-off LEF and Liberty into OpenROAD with two instances of the block, timed with the hand-off budgets at each corner, then the late and early views in one instance, held to the block's own port slack |
| `make signoff` | Signs off release 1.2's database as make rebuilds it (`make signoff_base`) and then release 1.3, the metal-only ECO on a copy of it (`make signoff_eco`). Each part runs `signoff run` and beside it the project's own checks on its own database and views: clock insertion, skew and the slew at every clock-tree pin in both modes at SS, TT and FF, the SRAM clock window, the pair skew, SLVT share, floorplan and scan targets, the spare check, scan shift through every chain, the four-state reset simulation on the RTL and on the netlist, and the read-back with the model comparison. The base part adds the base check, and the ECO part the mask report. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` from the block's run, `ECO_SIGNOFF_FLAGS=--record` from release 1.3's. |
| `make engine_unit` | The arithmetic engine alone against vectors from the reference model's arithmetic |
| `make engine_monitor` | Every bench run with a monitor bound into the block that checks the engine's grant, the order of the passes and the tap queue's latency |
| `make sram_window`, `make pair_skew` | Each SRAM clock's window from its own paths at SS and FF, and the timer's skew of related register pairs at SS; both also run in `make signoff` |
| `make buffer_monitor` | Every bench run with a monitor that holds each symbol buffer's reads and writes to the output beats |
| `make cluster_limit_proof` | SBY proof that no cluster accumulator of a correlator can saturate, and the unclamped copy that must fail |
| `make spare_check` | Every spare of `SPARE_ODB` against the scan stage's database: place, size, ties, clock, scan, reach by region and kind, pin access on a routed block, and with `SPARE_CHANGES` exactly the connections of a connection list; also runs in `make signoff` |
| `make eco_source`, `make eco_synth` | Release 1.3's sources in `build/eco_source` (the head's with `eco/release_1_3.patch` applied), and their synthesis for the equivalence check |
| `make base_check` | The rebuilt release 1.2 DEF against the committed checksum `eco/release_1_2.def.sha256` |
| `make metal_eco`, `make eco_views`, `make mask_report` | Release 1.3: the connection list `eco/release_1_3.connections` applied to a copy of the base in `build/eco`, with its timing through every rewired pin before and after; the ECO's GDS, extracted timing, picture and hand-off views; and the shapes and wires that differ from the base |
| `make metal_eco_trial` | The connection list of release 1.2's trial (a spare buffer into the worst setup path), written to `ECO_TRIAL_CHANGES` |
| `make power_sources` | Writes the bump feed points for the static drop from the power grid |

`build/` holds every generated file. The flow stages run again when the
content of their inputs changes.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface specification, microarchitecture notes, design review record, sign-off report (tables generated by `scripts/signoff_report.py`), integration notes (pin tables generated by `scripts/pin_table.py`) |
| `handoff/` | The block's LEF and its nominal, late and early Liberty at SS, TT and FF, generated by `make handoff` and copied by `make handoff_commit` (release 1.2, build `release-f`); `handoff/release_1_3/` holds release 1.3's, from the ECO's database (`eco-13a`) |
| `rtl/` | SystemVerilog, one module per file (release 1.2's; release 1.3's is the patched copy) |
| `tb/` | Top-level testbench |
| `model/` | Python reference model and vector generator |
| `tests/` | Generated test cases, the model tests, the engine unit test and monitor, the buffer monitor, planted faults of the own checks, the read-back wrappers and the cluster-limit proof |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `scripts/` | The landing test and the project's own checks |
| `signoff/` | Sign-off configuration and locked limits |
| `eco/` | Release 1.3: its patch to the head's sources and the script that applies it to a copy, its connection list, its sign-off configuration with its planted faults and committed views, and the checksum of release 1.2's final DEF |
| `runs/` | Table of runs and the records of runs that decided something |
