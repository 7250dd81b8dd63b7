# Ussela-PNT

Ussela-PNT is the multi-TRP phase-noise tracker of an FR2 handset modem. For
each OFDM symbol it correlates the PTRS clusters of two equalized layers, one
per transmission point, tracks each TRP's common phase error and two ICI taps
with a Kalman filter smoothed by one symbol, and de-rotates and deconvolves
every tone of the delayed symbol. It is hardened as one flat ASAP7 block,
`ussela_pnt`, at 1.0 GHz, with six 256x256 symbol buffers and one 256x64 tap
store.

![Routed block of release 1.3.2, run release-l](runs/pictures/release_1_3_2.png)

Release 1.3.2 is the signed-off release. It carries release 1.3's function
(STATUS bit 6 `history_overrun` and ID 0x504E5402) and release 1.3.1's
constraints, which give the SRAMs' hold checks a 10% derate, on new base
layers whose clock trees keep every pin within release 1.3's worst slew. Its
die, core, rows and pins are those of releases 1.2 to 1.3.1, and its LEF
equals release 1.3.1's, which equals theirs but for the header, so it drops
into the chip where release 1.3 sat. ID is unchanged, since software sees no
change. The table gives each target of the specification with the figures of
release 1.3.2 (`signoff-k` on build `release-l`, commit 03281a6) and of
release 1.3.1, and the check that measured them. The run records of both
releases give every figure per mode and corner.

| Target | Limit | release-l (1.3.2) | release-h (1.3.1) | Check |
|---|---|---|---|---|
| core_clk setup at SS, 5% OCV, 30 ps uncertainty | >= 0 ps | +30.6 ps (+201.9 ps at TT, +278.4 ps at FF) | +38.4 ps (+183.3, +259.5 ps) | sign-off, slack |
| Hold, every mode and corner, 8 ps uncertainty | >= 0 ps | +2.8 ps (shift mode at FF, `core_rst_n` into the core reset synchronizer's first stage), +5.9 ps in the functional mode at FF | +10.0 ps (both modes at FF) | sign-off, slack |
| Hold at the SRAM inputs at FF, 10% on the macros' hold checks | >= 0 ps | +5.9 ps (`u_layer0_buffer0`) | +12.7 ps (`u_layer1_buffer0`) | own SRAM window script |
| Accumulator loops, worst slack | >= 0 ps, no exception | +121.7 / +378.1 / +429.6 ps at SS / TT / FF | +93.9 / +362.4 / +423.4 ps | final report |
| core_clk insertion delay, every mode | <= 350 ps | 267.4 / 211.6 / 183.4 ps | 285.0 / 227.9 / 199.4 ps | own clock report |
| core_clk skew over every sink, every mode | <= 80 ps | 61.9 / 53.7 / 51.8 ps, 97 spare flops among the sinks | 66.5 / 59.7 / 61.3 ps | own clock report |
| Register mean arrival that the chip balances to | | 238.6 / 184.5 / 156.4 ps | 254.7 / 198.9 / 170.2 ps | own clock report |
| SRAM clocks against their paths | inside each SRAM's range, SS and FF | 18.1 to 32.1 ps ahead at SS, each inside its own range; common window 20.7 to 188.4 ps | 15.7 to 36.2 ps ahead; window 20.5 to 177.9 ps | own SRAM window script |
| Clock-pin slew, registers | <= 60 ps at TT | 41.8 ps | 41.0 ps | sign-off, clocks |
| Clock-pin slew, every pin of both trees | <= 82.4 ps at SS, release 1.3's worst (80 ps from release 1.4); no kind slower than in release 1.3 | 71.1 ps (`wire8875/A` and the output of `u_layer0_buffer0`'s clock gate); every kind at most release 1.3's recorded figure or, where release 1.3 recorded none, release 1.2's routed tree (`release-g2`), but the clock mux input at 29.5 ps against 29.4 ps | missed: 159.6 ps (SRAM clock gate output), 120.0 ps (SRAM clock pin), 104.7 ps (tree buffer input), 103.0 ps (SRAM clock gate input); 8 pins over in each mode | own clock report |
| Static IR drop per rail at SS | <= 3% | 1.42% (VSS, 8.96 mV), 0.95% (VDD, 5.98 mV), 36 bump feed points | 1.57% (VSS, 9.9 mV), 1.31% (VDD, 8.3 mV) | sign-off, ir |
| Power on the workload at SS | grid sized for 100 mW | 23.1 mW | 23.1 mW | sign-off, power |
| DRC, LVS, routing | clean | 0 violations, LVS passes, 0 router markers | the same | sign-off |
| Outline and pins against release 1.3 | unchanged | die, core, rows and 261 pin shapes equal; LEF equal to release 1.3.1's | the same, LEF equal but for its header | floorplan comparison, `git diff` of the LEF |
| SLVT share | <= 28% | 0.26% (clock tree buffers) | 0.25% | own SLVT script |
| Die area | <= 52,200 um2 | 47,560 um2 (203.9 x 233.3 um) | the same | sign-off, goals |
| Utilization, cells, taps and macros over the core | 54% at the start | 53.9% at the floorplan, 58.5% routed | the same | floorplan check, final report |
| Ingress stall cycles, workload | 0 | 0 | 0 | sign-off, bench |
| Drain cycles, workload | <= 8,920 | 6,971 | 6,971 | sign-off, bench |
| Bench runs on the RTL and both netlists | all pass | 12 of 12 with the history overrun case, gate simulation 24 of 24 | the same | sign-off |
| Coverage | >= 90% of lines and branches | 99.9% of lines, 99.2% of branches | the same | sign-off |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | 26 of 30, 20 of 20 | sign-off |
| Placed cells | about 49,000 | 67,580 (66,319 without the spares and their ties) | 67,644 | sign-off, own spare check |
| Spare cells | every flop of the west, the corner and the band within 15 um of each kind | 1,261, none used; farthest flop 13.5 um | 1,261, none used; farthest flop 13.5 um | own spare check |
| Hand-off read-back | no negative slack, late and early views not optimistic | passes; views at most 0.4 ps better than the block | passes, 0.4 ps | own read-back |

## Status

Release 1.3.2 is the signed-off release (section Releases). Its database,
build `release-l`, was made by `make -j4 THREADS=8 handoff` in the clone in
which release 1.3.1 had been built from an empty folder (`release-h`, commit
982a3e1): make kept each stage whose inputs' content was unchanged, so
synthesis to placement are `release-h`'s, the tree stage, global and
detailed route are those of run `release-k` (commit efee8e9), and the ECO
stage to the views ran at commit 8ab0b04. One `make THREADS=8 signoff
SIGNOFF_FLAGS=--record` in that clone at commit 03281a6 (`signoff-k`, 35
minutes) read SIGNOFF PASS ussela_pnt: 30 passed; not applicable: frozen,
antenna, levels, record, with every project script passing. The release run
(`release-1.3.2`, commit e05b45c, 39 minutes) read SIGNOFF PASS ussela_pnt:
31 passed; not applicable: frozen, antenna, levels. The same commands in a
fresh checkout with an empty build folder at commit e05b45c (`rebuild-a`)
gave the same database (section Releases). Figures that rest on the SRAMs'
typical-only Liberty are estimates, and DRC runs on a sample of the die's
windows, as the sign-off report states.

The project's clock report in `make signoff` fails where any pin of either
clock tree reads above 82.4 ps at SS in either mode; on release 1.3.1's
routed block it fails with eight pins over in each mode. The tree stage
bounds the slew of its splits, taps and SRAM gate sizes, and the ECO stage
copies a leaf buffer whose clock gates read above 54.8 ps and moves a dummy
load that reads above 58.2 ps (specification, section Clock-pin slew beyond
the registers; run record Clock-tree slew bound in the tree stage).

Open items:

- The worst setup path at SS (+30.6 ps) runs inside the arithmetic engine.
  At TT and FF it still runs from `out_ready`, where the global route
  stage's hold repair put a delay cell on the port net (`hold10251`,
  HB4xp67, 56.6 ps at TT), as in releases 1.2 to 1.3.1. Release 1.4 keeps
  hold repair off the port nets.
- Hold at FF is +2.8 ps in shift mode at `core_rst_n` into the first stage
  of the core reset synchronizer, and +5.9 ps in the functional mode at the
  write data of `u_layer0_buffer0`, against +10.0 ps in release 1.3.1. The
  first is a port budget: sign-off's constraints count the port's delays
  from the clock pin of `layer[1].u_writer.input_tone[4]`, which at FF
  arrives 17 ps before the register mean, while a flow session at FF alone
  counted them from another register and read +16.8 ps there. The second
  comes from the ECO stage, whose hold buffer `hold13938` shortened the
  launching flop's net once routed, which the repair had judged on the
  resizer's estimates (run record Clock-tree slew bound in the tree stage,
  section Run release-l). Both pass; the ECO stage repairs in one round
  only.
- The clock mux input reads 29.5 ps at SS, 0.1 ps above release 1.2's
  routed tree before its ECO stage (`release-g2`, 29.4 ps); release 1.3's
  records give no figure for that pin, and release 1.3's own database was
  not rebuilt to read it.
- The signoff mutant check counts mutants 3 and 22 as survivors in
  `signoff-k`, and set mutants 14 and 26 aside by its rule. Mutant 22
  cannot be reached from the ports (the mutant record), and mutant 3 changes
  only an idle buffer's enable, which the project's buffer monitor catches
  outside the command.

## Releases

| Release | Commit | Build | Main figures | State |
|---|---|---|---|---|
| 1.0 | 0808468 (views d0e44e8) | `release-b`, from an empty folder at afd14f7 | 86,701 cells, 51,944 um2, setup +53.5 ps, hold +10.0 ps, 23.3 mW | signed off: `release-1.0` reads SIGNOFF PASS, 31 passed, every own script passes |
| 1.1 candidate | f788f43 (views 6208c03) | `release-c`, from an empty folder at c61aae4 | 66,404 cells, 47,560 um2, setup +52.8 ps, hold +9.4 ps, 22.7 mW | not released: `release-1.1` reads SIGNOFF PASS, 31 passed, but the own read-back fails at the scan inputs |
| 1.1 | ac75af1 (views 4744be5) | `release-d`, from an empty folder at f740ab6 | 66,410 cells, 47,560 um2, setup +52.9 ps, hold +9.8 ps, 22.7 mW | signed off: `release-1.1d` reads SIGNOFF PASS, 31 passed, every own script passes |
| 1.2 candidate | (views ab25756) | `release-e`, from an empty folder at 58793d7 | 67,990 cells with 1,261 spares, setup +35.1 ps, hold +10.0 ps | not released: `signoff-g` reads SIGNOFF FAIL on one clock-pin slew |
| 1.2 | f9ba0e3 (views cc15a1c) | `release-f`, `release-e` rebuilt from the ECO stage at f9df2f8 | 67,991 cells with 1,261 spares, 47,560 um2, setup +34.6 ps, hold +8.7 ps, 23.2 mW | signed off: `release-1.2` reads SIGNOFF PASS, 31 passed, every own script passes |
| 1.3 | c3945fd (views 584eb40, built at 2c73570) | `eco-13a`, the connection list on `release-g` (release 1.2 rebuilt from an empty folder at 9ecde07) | 16 spares used, base layers unchanged, setup +35.9 ps, hold +8.8 ps, 23.2 mW | signed off: `release-1.3` reads SIGNOFF PASS, 32 passed, every own script passes (`signoff-i`) |
| 1.3.1 | 7bd1d64 (views 89b8aa9, built at 982a3e1) | `release-h`, from an empty folder at 982a3e1 | 67,644 cells with 1,261 spares, 47,560 um2, setup +38.4 ps, hold +10.0 ps with the SRAMs' hold derate, 23.1 mW | signed off: `release-1.3.1` reads SIGNOFF PASS, 31 passed, every own script passes (`signoff-j`) |
| 1.3.2 | e05b45c (views 03281a6, ECO stage at 8ab0b04) | `release-l`, `release-h`'s placement with `release-k`'s tree and routes | 67,580 cells with 1,261 spares, 47,560 um2, setup +30.6 ps, hold +2.8 ps, every clock-tree pin within 71.1 ps at SS, 23.1 mW | signed off: `release-1.3.2` reads SIGNOFF PASS, 31 passed, every own script passes (`signoff-k`) |

To rebuild release 1.0, check out commit 0808468, make `build/` an empty
folder (or a link to one) and run `make -j4 THREADS=10 signoff`: about 1
hour 50 minutes to the views and half an hour of sign-off on 15 cores. To
rebuild release 1.1, check out commit ac75af1 and run `make -j4 THREADS=8
handoff` and then `make THREADS=8 signoff`: 83 minutes to the views and 22
minutes of sign-off. To rebuild release 1.2, check out commit f9ba0e3 and
run the same two commands: about 90 minutes to the views and 26 minutes of
sign-off. Releases 1.2 and 1.3 are rebuilt together at commit b0d45a2 by the
same two commands (95 and 83 minutes in runs `release-g` and `signoff-i`):
make rebuilds release 1.2, checks its DEF against release 1.2's signed-off
DEF, applies release 1.3's metal-only ECO to a copy and signs off both. The
ECO's patch, connection list, configuration, planted faults and scripts
(`eco/`, `flow/metal_eco*.tcl`, `scripts/base_check.py`,
`scripts/mask_report.py` and four planted faults in `tests/faults/`) stay in
the tree for that commit; the head's make and CI do not run them. Release
1.3.1 is rebuilt at commit 7bd1d64: in a fresh checkout with an empty
`build/`, `make -j4 THREADS=8 handoff` and then `make THREADS=8 signoff`,
the commands of runs `release-h` and `signoff-j` (about 2 hours 30 minutes
to the views with another build beside it, and 47 minutes of sign-off).
Release 1.3.2 is rebuilt at commit e05b45c by the same two commands in a
fresh checkout with an empty `build/`: in run `rebuild-a` they gave a final
database, DEF, LEF, netlist and Liberty byte for byte equal to those of
`release-l` (the GDS and the SPEF differ in their dates alone) in 2 hours 24
minutes to the views, with other jobs beside it, and `make THREADS=8
signoff` there (`signoff-l`) read SIGNOFF PASS ussela_pnt: 31 passed; not
applicable: frozen, antenna, levels, with every project script passing (37
minutes). The thread count and the checkout's absolute path are part of the
synthesis stamp, so a build repeats exactly only at the thread count it was
made with, and a build used from another checkout synthesizes again.
Sign-off holds the committed views in `handoff/` to the rebuilt ones, and
the views of each earlier release stand in `handoff/` at its own commit.

## Tools

The project needs the `signoff` command, which is its sign-off: only
SIGNOFF PASS from `signoff run signoff/ussela_pnt.toml` signs the block off.
It also needs OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator, KLayout and Python 3 with
numpy.

## Use

| Command | What it does |
|---|---|
| `make test` | The landing test: model tests, `signoff --only lock,design,bench,coverage,mutants`, the engine and buffer monitors, the flow through placement, `signoff --early` on the placed database, the floorplan and scan check and the spare check. `.ci/run` calls it. |
| `make cases` | Writes the test vectors in `tests/cases/` from the reference model |
| `make model_test` | The reference model's own tests |
| `make place` | Synthesis, floorplan, power grid, scan with the spare cells, and placement under `build/flow/` |
| `make route` | The clock tree, global and detailed routing, the ECO stage, fill and the final database with its extracted timing |
| `make gds`, `make handoff` | The GDS, and the hand-off views under `build/handoff/`: GDS, LEF, netlist, SPEF and Liberty at SS, TT and FF, SDC of both modes at each corner with resolved port delays, timing reports per mode and corner |
| `make handoff_commit` | Copies the built LEF and the nominal, late and early Liberty into `handoff/`, which sign-off holds to the built ones |
| `make readback` | Reads the hand-off LEF and Liberty into OpenROAD with two instances of the block, timed with the hand-off budgets at each corner, then the late and early views in one instance, held to the block's own port slack |
| `make signoff` | Runs `signoff run signoff/ussela_pnt.toml` on the routed block and beside it the project's own checks on the same database and views: clock insertion, skew and the slew at every clock-tree pin in both modes at SS, TT and FF (each pin held to 82.4 ps at SS), the SRAM clock window, the pair skew, SLVT share, floorplan and scan targets, the spare check, scan shift through every chain, the four-state reset simulation on the RTL and on the netlist, and the read-back with the model comparison. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. |
| `make engine_unit` | The arithmetic engine alone against vectors from the reference model's arithmetic |
| `make engine_monitor` | Every bench run with a monitor bound into the block that checks the engine's grant, the order of the passes and the tap queue's latency |
| `make sram_window`, `make pair_skew` | Each SRAM clock's window from its own paths at SS and FF, and the timer's skew of related register pairs at SS; both also run in `make signoff` |
| `make buffer_monitor` | Every bench run with a monitor that holds each symbol buffer's reads and writes to the output beats |
| `make cluster_limit_proof` | SBY proof that no cluster accumulator of a correlator can saturate, and the unclamped copy that must fail |
| `make spare_check` | Every spare of `SPARE_ODB` against the scan stage's database: place, size, ties, clock, scan, reach by region and kind, pin access on a routed block, and with `SPARE_CHANGES` exactly the connections of a metal-only ECO's connection list; also runs in `make signoff` |
| `make power_sources` | Writes the bump feed points for the static drop from the power grid |

`build/` holds every generated file. The flow stages run again when the
content of their inputs changes.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface specification, microarchitecture notes, design review record, sign-off report (tables generated by `scripts/signoff_report.py`), integration notes (pin tables generated by `scripts/pin_table.py`) |
| `handoff/` | The block's LEF and its nominal, late and early Liberty at SS, TT and FF, generated by `make handoff` and copied by `make handoff_commit` (release 1.3.2, build `release-l`) |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top-level testbench |
| `model/` | Python reference model and vector generator |
| `tests/` | Generated test cases, the model tests, the engine unit test and monitor, the buffer monitor, planted faults of the own checks, the read-back wrappers and the cluster-limit proof |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `scripts/` | The landing test and the project's own checks |
| `signoff/` | Sign-off configuration and locked limits |
| `eco/` | Release 1.3's metal-only ECO: its patch to release 1.2's sources and the script that applies it to a copy, its connection list, its sign-off configuration with its planted faults, and the checksum of release 1.2's final DEF. The head's make does not use them (section Releases). |
| `runs/` | Table of runs and the records of runs that decided something |
