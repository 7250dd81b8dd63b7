Release 1.1 candidate: the shared engine built from an empty folder
===================================================================

Run ``release-c`` built the block of release 1.1, in which both trackers and
the tap deriver share one arithmetic engine, from a fresh clone of commit
c61aae4 with an empty ``build/`` (a link to an empty folder), at eight
threads, and signed it off. The sign-off command passed, but one of the
project's own checks did not, so release 1.0 stays the signed-off release
and this build is recorded as the candidate of release 1.1.

Steps
-----

=======================================  ========  =========  ======================================
Step                                     Commit    Wall time  Result
=======================================  ========  =========  ======================================
1. Every stage to the hand-off views     c61aae4   4,437 s    exit 0; router markers 0
2. LEF and Liberty committed             6208c03              held by [[rebuilt]], 10 of 10
3. Whole sign-off, recorded              6208c03   1,336 s    SIGNOFF PASS, 30 passed; every own
   (``signoff-e``)                                            script but the read-back passed
4. Release sign-off (``release-1.1``)    f788f43   1,335 s    SIGNOFF PASS, 31 passed
=======================================  ========  =========  ======================================

The commands: (1) ``make -j4 THREADS=8 handoff`` from an empty folder;
(2) ``make handoff_commit``; (3) ``make THREADS=8 signoff
SIGNOFF_FLAGS=--record``, after a pull of the committed views, which rebuilt
nothing because no stage input had changed; (4) ``signoff run
signoff/ussela_pnt.toml --release`` from a second clone on the same build.
Between the first step and the sign-off only the committed views, documents
and tests outside the flow changed.

The placed database, the tree and the global route came out with the same
figures as the trials ``place-1.1b`` and ``route-1.1b`` (60,673 logic cells
placed, +19.0 ps of setup at SS and +15.0 ps of hold at FF after global
route), which ran the same stage inputs in another folder.

Figures
-------

From the sign-off report of the whole run, the flow's final reports and the
project's own scripts, against release 1.0 (run ``release-b``).

===========================================  ===========================  ===========================
Figure                                       release-b (1.0)              release-c (1.1)
===========================================  ===========================  ===========================
Setup, functional, SS / TT / FF              +53.5 / +194.1 / +268.9 ps   +52.8 / +247.4 / +311.8 ps
Hold, functional, SS / TT / FF               +30.1 / +19.4 / +10.0 ps     +24.3 / +16.8 / +9.4 ps
Hold, shift mode, SS / TT / FF               +22.0 / +19.4 / +10.0 ps     +9.8 / +15.1 / +9.4 ps
Accumulator loops, SS / TT / FF              +112.2 / +371.7 / +510.8 ps  +124.5 / +372.0 / +509.2 ps
Insertion, SS / TT / FF (both modes)         279.3 / 222.6 / 194.5 ps     271.1 / 214.7 / 186.3 ps
Skew over every sink, SS / TT / FF           60.7 / 50.6 / 45.8 ps        57.9 / 49.9 / 46.5 ps
SRAM clocks ahead of the register mean, SS   18.3 to 37.6 ps              20.3 to 34.7 ps, each inside
                                                                          its own window
Clock-pin slew                               43.0 ps                      41.4 ps
Power on the workload, SS                    23.3 mW                      22.7 mW
Static drop, worse rail                      1.09% (6.9 mV)               1.79% (11.3 mV)
Placed cells                                 86,701                       66,404
Flops                                        11,658                       9,505
Die                                          51,944 um2                   47,560 um2 (203.9 x 233.3 um)
Utilization, routed                          58.4%                        58.2%
SLVT share                                   0.19%                        0.23%
Bench drain, workload                        6,709 cycles                 6,971 cycles
Ingress stalls, workload                     0                            0
Mutants caught                               26 of 30, 19 of 20           26 of 30, 20 of 20
===========================================  ===========================  ===========================

Of the 22.7 mW of release-c, the macros draw 14.6 mW, the clock 3.4 mW and
leakage 1.8 mW. The static drop rose from 1.09% to 1.79% on the smaller die
with the same 36 feed points. Its cause was not traced, and it stays inside
the limit of 3%.

Margins below release 1.0
-------------------------

Two margins ended below those of release 1.0.

- Setup at SS is +52.8 ps against +53.5 ps. The worst path now runs from
  the second normalization stage of the engine's reciprocal
  (``u_engine.divider.coarse_2[31]``) into the seed register, which
  synthesis fed from the normalization stage (the unnamed flops that the run
  record Area by unit of release 1.0 found). The path is the same RTL as in
  each of release 1.0's three reciprocals, whose worst path was the
  ``out_ready`` port into the egress skid buffer. Why the one shared
  reciprocal is 0.7 ps slower than any of the three was not traced.
- Hold is +9.4 ps at FF against +10.0 ps, in the shift mode, on a scan path.
  The global route stage repairs hold to 15 ps of margin (+15.0 ps at FF
  after its repair), the routing stage's ECO repairs only negative hold, and
  after detailed routing and extraction the worst hold was +9.4 ps.

Neither is a violation, and neither was closed further in this build.

Read-back of the late and early views
-------------------------------------

The read-back now also times the new late and early Liberty views, both in
one instance against the block's own port slack and in the pair of abutted
instances that the read-back of release 1.0 used. In one instance the views
read no interface more than 0.3 ps better than the block at any corner, so
the model comparison passed. In the pair they failed at FF.

::

    scan_in            carrier1         439.8         -1.1
    top: setup WNS 316.7 ps TNS 0.0 ps, hold WNS -1.1 ps TNS -2.2 ps
    Error: readback.tcl, 323 negative slack at the top at FF

The pair's clock pins share one ``BUFx4_ASAP7_75t_L``, so the clock reaches
both blocks about 7 ps later at FF than the hand-off budgets assume, and
input hold loses that much. ``scan_in`` has the least hold of any input,
10.3 ps at FF in the block's own timing (31.2 ps in release 1.0). Why it
fell was not traced. The early view reads it 4.1 ps
pessimistic, and the pair's late clock takes the rest. The nominal views of
release 1.0 passed the same pair because they read up to 17 ps optimistic on
this hold.

The check stays as it is and fails, so ``make signoff`` exits nonzero on
this build. The cause lies in the block's margin at the scan inputs, not in
the views.

A first fix was tried and did not work. Trial ``route-1.1c`` rebuilt the
global route and later stages of ``place-1.1b`` with the scan inputs'
minimum input delay lowered by 20 ps for the global route stage's hold
repair alone (the script change was not committed). After that repair the
scan inputs showed at least 35.7 ps of hold at FF on the global route's
estimates, but the routed block's own timing with the hand-off constraints
still gave 10.2 ps at FF, and the read-back pair failed again at FF. The
repair thus sees the scan inputs' hold very differently from the hand-off
timing, which resolves the port delays to the register mean instead of the
reference pin that the flow's constraints use, and with estimated instead
of extracted wires. Which of the two makes the 25 ps was not found. The
trial also lost 4.1 ps of setup at SS (+48.7 ps), from a different
detailed route.

Release run (release-1.1)
-------------------------

The release run ran on the same build from a clone of commit f788f43, which
holds the renewed ``runs/signoff.csv``, and compared every recorded figure
with it.

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ussela_pnt: 31 passed; not applicable: frozen, antenna, levels

The command's own release bars are therefore met. The block is still not
released, because the project's read-back fails on the same build. The
sign-off report and the figures of the integration notes were generated from
this run and the build's own reports.

Not checked
-----------

- The tree and later stages of release 1.1 were built once from an empty
  folder. The trials built the same stages only to global route.
- DRC ran on the sample of windows that sign-off draws, as in release 1.0.
- Figures that rest on the SRAMs' typical-only Liberty are estimates.
