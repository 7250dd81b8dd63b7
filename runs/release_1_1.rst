Release 1.1: the shared engine built from an empty folder
=========================================================

Release 1.1 shares one arithmetic engine among both trackers and the tap
deriver. It was built twice from an empty ``build/`` (a link to an empty
folder), each time from a fresh clone at eight threads, and signed off:

- ``release-c`` at commit c61aae4 passed the sign-off command but failed the
  project's read-back of the views at the scan inputs' hold (section Build
  release-c below). The record Scan-input hold on estimated and extracted
  wires gives the cause and the fix, a repair in the ECO stage.
- ``release-d`` at commit f740ab6, with that fix, passed the sign-off
  command, its release run and every own script. It is the release build of
  Ussela-PNT 1.1.

Build release-d
---------------

=======================================  ========  =========  ======================================
Step                                     Commit    Wall time  Result
=======================================  ========  =========  ======================================
1. Every stage to the hand-off views     f740ab6   4,964 s    exit 0; router markers 0
2. Liberty committed (LEF unchanged)     4744be5              held by [[rebuilt]], 10 of 10
3. Whole sign-off, recorded              4744be5   1,322 s    SIGNOFF PASS, 30 passed; every own
   (``signoff-f``)                                            script passed
4. Release sign-off (``release-1.1d``)   ac75af1   1,380 s    SIGNOFF PASS, 31 passed
=======================================  ========  =========  ======================================

The commands: (1) ``make -j4 THREADS=8 handoff`` from an empty folder;
(2) ``make THREADS=8 handoff_commit``; (3) ``make THREADS=8 signoff
SIGNOFF_FLAGS=--record``, after a pull of the committed views and records,
which rebuilt nothing because no stage input had changed; (4) ``signoff run
signoff/ussela_pnt.toml --release --out build/signoff/release -j 8`` from a
second clone on the same build. Between the first step and the sign-off only
the committed views, documents and records changed.

Stage times of the first step, from the logs: synthesis about 1 minute,
floorplan, grid and scan under 1 minute, placement 3 minutes, the tree stage
13 minutes and shift-mode hold 2 minutes, global route 3 minutes, detailed
route 31 minutes, extraction and the ECO stage 20 minutes (6 hold buffers
at the scan inputs, most of it the ECO's detailed route), fill, the final
reports, the GDS and the views 5 minutes.

Up to the routed database ``release-d`` repeated ``release-c`` exactly: the
same synthesis netlist but for the source paths in its attributes, the same
global route figures (+19.0 ps of setup at SS, +15.0 ps of hold at FF after
repair) and the same figures out of detailed routing (the ECO stage read
8.5 ps of hold at FF in shift mode on both). From the ECO stage on it
repeated trial ``eco-1.1d``, which ran the same ECO stage on a copy of
``release-c``: the same 6 buffers, and Liberty views byte for byte equal to
the trial's.

Figures
-------

From the sign-off report of the whole run, the flow's final reports and the
project's own scripts, against release 1.0 (run ``release-b``) and the
candidate ``release-c``.

===========================================  ===========================  ===========================  ===========================
Figure                                       release-b (1.0)              release-c (candidate)        release-d (1.1)
===========================================  ===========================  ===========================  ===========================
Setup, functional, SS / TT / FF              +53.5 / +194.1 / +268.9 ps   +52.8 / +247.4 / +311.8 ps   +52.9 / +247.0 / +312.3 ps
Hold, functional, SS / TT / FF               +30.1 / +19.4 / +10.0 ps     +24.3 / +16.8 / +9.4 ps      +24.5 / +16.8 / +9.8 ps
Hold, shift mode, SS / TT / FF               +22.0 / +19.4 / +10.0 ps     +9.8 / +15.1 / +9.4 ps       +9.8 / +14.4 / +9.8 ps
Scan input hold at FF, block                 +31.2 ps                     +10.3 ps                     +34.3 ps
Accumulator loops, SS / TT / FF              +112.2 / +371.7 / +510.8 ps  +124.5 / +372.0 / +509.2 ps  +124.5 / +372.0 / +509.2 ps
Insertion, SS / TT / FF (both modes)         279.3 / 222.6 / 194.5 ps     271.1 / 214.7 / 186.3 ps     271.0 / 214.6 / 186.1 ps
Skew over every sink, SS / TT / FF           60.7 / 50.6 / 45.8 ps        57.9 / 49.9 / 46.5 ps        57.9 / 49.9 / 46.6 ps
SRAM clocks ahead of the register mean, SS   18.3 to 37.6 ps              20.3 to 34.7 ps              20.3 to 34.7 ps, each inside
                                                                                                       its own window
Clock-pin slew                               43.0 ps                      41.4 ps                      41.4 ps
Power on the workload, SS                    23.3 mW                      22.7 mW                      22.7 mW
Static drop, worse rail                      1.09% (6.9 mV)               1.79% (11.3 mV)              1.79% (11.3 mV)
Placed cells                                 86,701                       66,404                       66,410
Flops                                        11,658                       9,505                        9,505
Die                                          51,944 um2                   47,560 um2                   47,560 um2 (203.9 x 233.3 um)
Utilization, routed                          58.4%                        58.2%                        58.2%
SLVT share                                   0.19%                        0.23%                        0.23%
Bench drain, workload                        6,709 cycles                 6,971 cycles                 6,971 cycles
Ingress stalls, workload                     0                            0                            0
Mutants caught                               26 of 30, 19 of 20           26 of 30, 20 of 20           26 of 30, 20 of 20
Read-back of the views                       passed (nominal views)       failed at FF (pair)          passed
===========================================  ===========================  ===========================  ===========================

Of the 22.7 mW of ``release-d``, the macros draw 14.6 mW, the clock 3.4 mW
and leakage 1.8 mW.

The static drop rose from 1.09% to 1.79% on the smaller die with the same
36 feed points. Reading the drop maps of both builds: the average drop
hardly moved (VSS 3.44 mV in ``release-b``, 3.55 mV in ``release-d``), and
the peak sits in both at one buffer of the clock tree, halfway between two
columns of VSS feed points, 27 um from each. In ``release-d`` that is the
second-level buffer ``clkbuf_2_1_0_core_clk`` (``BUFx16f_ASAP7_75t_SL``, ten
loads) at (76.3, 56.7) um; in ``release-b`` it was a leaf buffer,
``clkbuf_leaf_47_core_clk`` at (80.8, 36.7) um. The rise is the local
current of that one buffer on its own rails, not a weaker grid. It stays
inside the limit of 3%.

Margins against release 1.0
---------------------------

Setup at SS ends 0.6 ps below release 1.0 (+52.9 ps against +53.5 ps), and
the worst hold 0.2 ps below (+9.8 ps against +10.0 ps).

- The worst setup path runs from the second normalization stage of the
  engine's reciprocal (``u_engine.divider.coarse_2[31]``) into the seed
  register, which synthesis fed from the normalization stage (the unnamed
  flops that the run record Area by unit of release 1.0 found). The path is
  the same RTL as in each of release 1.0's three reciprocals, whose worst
  path was the ``out_ready`` port into the egress skid buffer. Why the one
  shared reciprocal is 0.6 ps slower than any of the three was not traced.
- The worst hold, +9.8 ps, is in shift mode at SS (the register port's read
  data into ``u_bridge.csr_rdata[28]``) and in both modes at FF (into
  ``u_equalizer.entry_taps[201]``). The global route stage repairs hold to
  15 ps on its estimates, and the ECO stage repairs the extracted block to
  10 ps (+10.1 ps on its own extraction); the final extraction after fill
  gives 0.3 ps less.

Neither is a violation, and neither was closed further.

Read-back of the views
----------------------

On ``release-d`` the read-back passed at SS, TT and FF, with the nominal
views in the pair of abutted instances, with the late and early views in the
pair, and with the late and early views in one instance against the block's
own port slack (at most 0.4 ps better than the block, at FF on the register
outputs). At FF in the pair, with the late and early views:

::

    scan_in            carrier0         424.0         22.9
    top: setup WNS 317.3 ps TNS 0.0 ps, hold WNS 11.3 ps TNS 0.0 ps

The pair's least hold is now at the tone inputs (+11.3 ps at FF), whose
block hold is +22.0 ps.

Release run (release-1.1d)
--------------------------

The release run ran on the same build from a clone of commit ac75af1, which
holds the renewed ``runs/signoff.csv``, and compared every recorded figure
with it.

::

    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ussela_pnt: 31 passed; not applicable: frozen, antenna, levels

With the whole run, every own script and this release run passed, release
1.1 is signed off on ``release-d``. The sign-off report and the figures of
the integration notes were generated from this run and the build's own
reports (``scripts/signoff_report.py --run release-1.1d --commit ac75af1``
and ``scripts/pin_table.py --run release-d --commit f740ab6``).

Build release-c
---------------

=======================================  ========  =========  ======================================
Step                                     Commit    Wall time  Result
=======================================  ========  =========  ======================================
1. Every stage to the hand-off views     c61aae4   4,437 s    exit 0; router markers 0
2. LEF and Liberty committed             6208c03              held by [[rebuilt]], 10 of 10
3. Whole sign-off, recorded              6208c03   1,336 s    SIGNOFF PASS, 30 passed; every own
   (``signoff-e``)                                            script but the read-back passed
4. Release sign-off (``release-1.1``)    f788f43   1,335 s    SIGNOFF PASS, 31 passed
=======================================  ========  =========  ======================================

The commands were those of ``release-d``, but for ``make handoff_commit``
without the thread count and the release run without ``--out`` and ``-j``.
The placed database, the tree and the global route came out with the same
figures as the trials ``place-1.1b`` and ``route-1.1b`` (60,673 logic cells
placed, +19.0 ps of setup at SS and +15.0 ps of hold at FF after global
route), which ran the same stage inputs in another folder. Its figures
stand in the table above.

The read-back timed the new late and early Liberty views in one instance
against the block's own port slack, where they read no interface more than
0.3 ps better than the block, and in the pair of abutted instances, where
they failed at FF:

::

    scan_in            carrier1         439.8         -1.1
    top: setup WNS 316.7 ps TNS 0.0 ps, hold WNS -1.1 ps TNS -2.2 ps
    Error: readback.tcl, 323 negative slack at the top at FF

The pair's clock pins share one ``BUFx4_ASAP7_75t_L``, so the clock reaches
both blocks about 7 ps later at FF than the hand-off budgets assume, and
input hold loses that much. The scan inputs had 10.3 ps of hold at FF in
the block's own timing, the least of any input; the early view reads that
hold 4.1 ps pessimistic, and the pair's late clock took the rest. The
nominal views of release 1.0 passed the same pair because they read up to
17 ps optimistic on this hold. The check stayed as it was, so ``make
signoff`` exited nonzero on this build and 1.1 was not released on it.

A first fix, trial ``route-1.1c``, lowered the scan inputs' minimum input
delay by 20 ps for the global route stage's hold repair alone; the routed
block still had 10.2 ps at FF, and the pair failed again. The record
Scan-input hold on estimated and extracted wires shows why (the estimates
already gave those paths 32 to 94 ps of hold) and gives the fix that
``release-d`` carries. The trial also lost 4.1 ps of setup at SS (+48.7 ps),
from a different detailed route.

The release run ``release-1.1`` ran on this build from a clone of commit
f788f43 and read SIGNOFF PASS ussela_pnt: 31 passed; not applicable: frozen,
antenna, levels. The command's release bars were met; the block was not
released because of the read-back.

Not checked
-----------

- The tree and later stages of release 1.1 were built twice from an empty
  folder, at eight threads both times. The trials built the same stages
  only to global route, and ``eco-1.1d`` from the ECO stage on.
- DRC ran on the sample of windows that sign-off draws, as in release 1.0.
- Figures that rest on the SRAMs' typical-only Liberty are estimates.
