Release 1.2: spare cells, built from an empty folder
=====================================================

Release 1.2 keeps the function, the netlist, the outline, the macro places
and the pins of release 1.1 and adds 1,261 spare cells in 97 clusters
(specification, section Spare cells and ECOs; record Spare cells on release
1.1's netlist). It was built from an empty ``build/`` (a link to an empty
folder) in a fresh clone at eight threads:

- ``release-e`` at commit 58793d7 passed every own script and every check of
  the sign-off command but one: ``clocks`` read 76.2 ps of clock-pin slew at
  TT on one spare flop, against 60 (section Build release-e below).
- ``release-f`` at commit f9df2f8, whose ECO stage gives that flop a tree
  buffer, is the release build of Ussela-PNT 1.2. It rebuilt only the ECO
  stage and what follows it, since no earlier stage input had changed.

Build release-e
---------------

``make -j4 THREADS=8 handoff`` from an empty folder took 5,438 s to the
views, with the same synthesis netlist as release 1.1 (70,233 cells) and the
same spares as trial ``spare-d``. ``make THREADS=8 signoff
SIGNOFF_FLAGS=--record`` (``signoff-g``, 1,562 s) then read::

    FAIL  clocks       11 of 13 items passed, 535 s
            fail slew/func/TT: 76.187 ps (at most 60), spare_west_00_flop_0/CLK; 1 of 9603 pins over
            fail slew/shift/TT: 76.187 ps (at most 60), spare_west_00_flop_0/CLK; 1 of 9603 pins over
    SIGNOFF FAIL ussela_pnt (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, levels, record

Every other check and every own script passed. The spare flop
``spare_west_00_flop_0`` sits alone in the southwest corner of the core, at
(4.5, 1.9) um, and the tree builder had hung it on
``clknet_3_0_0_core_clk_regs``, a net of the ungated tree that also drives
eight leaf buffers, about 80 um from the net's driver at (33.3, 54.0) um.
The end of that wire read 76.2 ps of slew at TT. No other register lay on a
net that drives tree buffers; the clock gates, the clock mux and the SRAMs
that do are tapped there on purpose by the tree stage.

The ECO stage now finds every register on a net that also drives tree
buffers and gives it an SLVT tree buffer (BUFx12) halfway along its wire
(commit f9df2f8). In ``release-f`` it found the one flop and added
``clock_sink_buffer_0``, besides the 15 hold buffers at the scan inputs of
``release-e``.

Build release-f
---------------

=======================================  ========  =========  ======================================
Step                                     Commit    Wall time  Result
=======================================  ========  =========  ======================================
1. ECO stage to the hand-off views       f9df2f8   1,876 s    exit 0; router markers 0; 16 ECO
                                                              cells
2. Liberty committed (LEF unchanged)     cc15a1c              held by [[rebuilt]]
3. Whole sign-off, recorded              cc15a1c   1,534 s    SIGNOFF PASS, 30 passed; every
                                                              own script passed
   (``signoff-h``)
4. Release sign-off (``release-1.2``)    f9ba0e3   1,578 s    SIGNOFF PASS, 31 passed
=======================================  ========  =========  ======================================

The commands: (1) ``make -j4 THREADS=8 handoff`` in the clone of
``release-e`` after a pull of f9df2f8; (2) ``make handoff_commit``;
(3) ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` after a pull of the
committed views, which rebuilt nothing; (4) ``signoff run
signoff/ussela_pnt.toml --release --out build/signoff/release -j 8`` from a
second clone on the same build.

Stage times of ``release-e``, from its logs: synthesis 2 minutes, floorplan,
grid and scan under 1 minute, placement 3 minutes, the tree stage 12 minutes
and shift-mode hold 2 minutes, global route 4 minutes, detailed route 37
minutes, extraction and the ECO stage 20 minutes, fill, the final reports,
the GDS and the views 8 minutes.

Figures
-------

From the sign-off report of the release run, the flow's final reports and
the project's own scripts, against release 1.1 (run ``release-d``).

===========================================  ===========================  ===========================
Figure                                       release-d (1.1)              release-f (1.2)
===========================================  ===========================  ===========================
Setup, functional, SS / TT / FF              +52.9 / +247.0 / +312.3 ps   +34.6 / +185.7 / +260.7 ps
Hold, functional, SS / TT / FF               +24.5 / +16.8 / +9.8 ps      +18.1 / +12.0 / +8.7 ps
Hold, shift mode, SS / TT / FF               +9.8 / +14.4 / +9.8 ps       +9.7 / +12.0 / +8.7 ps
Scan input hold at FF, block                 +34.3 ps                     +36.3 ps
Accumulator loops, SS / TT / FF              +124.5 / +372.0 / +509.2 ps  +155.2 / +394.3 / +525.2 ps
Insertion, SS / TT / FF (both modes)         271.0 / 214.6 / 186.1 ps     274.9 / 214.9 / 187.6 ps
Skew over every sink, SS / TT / FF           57.9 / 49.9 / 46.6 ps        54.5 / 43.2 / 41.5 ps
Sinks of core_clk, functional mode           9,430                        9,527
SRAM clocks ahead of the register mean, SS   20.3 to 34.7 ps              15.5 to 33.8 ps, each inside
                                                                          its own window
Clock-pin slew                               41.4 ps                      42.5 ps
Power on the workload, SS                    22.7 mW                      23.2 mW
Static drop, worse rail                      1.79% (11.3 mV)              1.14% (7.2 mV)
Placed cells                                 66,410                       67,991 (66,730 without
                                                                          spares)
Spare cells                                  none                         1,261 in 97 clusters
Flops                                        9,505                        9,505 and 97 spare flops
Die                                          47,560 um2                   47,560 um2 (203.9 x 233.3 um)
Utilization, routed                          58.2%                        58.6%
SLVT share                                   0.23%                        0.25%
Mutants caught                               26 of 30, 20 of 20           27 of 30, 20 of 20
Bench drain, workload                        6,971 cycles                 6,971 cycles
===========================================  ===========================  ===========================

The skew and insertion count the spare flops among the sinks. At FF the
latest sink is a spare flop (``spare_west_16_flop_0``, 187.6 ps).

Setup and hold against release 1.1
----------------------------------

Setup at SS ends at +34.6 ps, 18.3 ps below release 1.1's +52.9 ps, on the
paths from ``out_ready`` to the egress's skid registers. The register paths
have +71.3 ps (``release-e``, worst into the ingress's
position count), 18 ps more than release 1.1's worst. The global route
stage's hold repair put a delay cell, ``hold13065`` (HB4xp67), at
``out_ready``, which takes 87.6 ps at SS on every path from that port. It
is not in release 1.1. At FF the egress's skid registers are clocked 25.9 ps
after the reference register of the port budgets (18.6 ps in release 1.1),
so on the global route's wire estimates a path from ``out_ready`` to
``u_egress.skid_count`` fell below the stage's hold margin of 15 ps. The
routed block keeps +44.2 ps of hold there at FF with the cell. The later
clock follows from the ungated tree, which now also reaches the 97 spare
flops spread over the die. We did not rebuild to try a smaller delay cell
there. The trial's connection list of the metal-only ECO (record Metal-only
ECO trial) works on this path.

The worst hold, +8.7 ps at FF, is 1.1 ps below release 1.1's +9.8 ps and
1.3 ps below ``release-e``'s. It is a scan input path in functional mode,
from ``u_deriver.amplitude[0][7]`` to ``u_registers.staging_layer[42]``,
launched from a leaf of ``clknet_3_0_0_core_clk_regs``, the net that the
new tree buffer cut. The ECO stage repairs hold on the resizer's estimates
of the nets that it changes, and the rerouted net came out slightly faster
once extracted.

Four-state simulation and the SRAM models
-----------------------------------------

The four-state reset simulation runs on the kit's SRAM models, which OR a
written word into the old one. A word written over an unknown word keeps
its zero bits unknown, where the bench's corrected model would make them
known. This only adds unknowns. They reach the tone outputs and the read
data, which the check does not judge, and a control output that depended on
them would show an unknown and fail. So the models can make the check fail,
never pass where it should fail, and it was left on them.

What was not run
----------------

DRC ran on the sample of windows that sign-off draws. The figures that rest
on the SRAMs' typical-only Liberty are estimates. The shift simulation and
the read-back ran on the hand-off netlist and views; the GDS, SPEF and
shift-mode SDC were not read back.
