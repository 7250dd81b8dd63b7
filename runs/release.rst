Release 1.0: the block rebuilt from an empty folder
===================================================

Run ``release-b`` built the block from a fresh clone of commit afd14f7 with
an empty ``build/`` (a link to an empty folder), at ten threads, and signed it
off. It is the release build of Ussela-PNT 1.0.

Steps
-----

====================================  ========  =========  ======================================
Step                                  Commit    Wall time  Result
====================================  ========  =========  ======================================
1. Every stage to the hand-off views  afd14f7   6,636 s    exit 0; router markers 0
2. LEF and Liberty committed          d0e44e8              held by [[rebuilt]]
3. Whole sign-off, recorded           d0e44e8   1,825 s    FAIL on faults only
4. Scan shift alone, script fixed     0808468   168 s      PASS
5. Release sign-off                   0808468   1,664 s    SIGNOFF PASS
====================================  ========  =========  ======================================

The commands: (1) ``make -j4 THREADS=10 handoff`` from an empty folder;
(2) ``make handoff_commit``; (3) ``make THREADS=10 signoff
SIGNOFF_FLAGS=--record``, in which every own script passed but scan shift;
(4) ``bash scripts/scan_shift.sh build/handoff/ussela_pnt.v``; (5)
``signoff run signoff/ussela_pnt.toml --release`` from a second clone on the
same build.

Stage times of the first step, from the logs: synthesis about 1.5 minutes,
floorplan, grid and scan 1 minute, placement 5 minutes, the tree stage 15
minutes (its tap tuning is serial), shift-mode hold 3 minutes, global route
5 minutes, detailed route 41 minutes, extraction and the ECO stage 26
minutes (9 cells added: 7 hold buffers, 2 slew buffers, where ``eco-i`` had
needed 195), fill and the final reports 6 minutes, GDS and the views 4
minutes, the views running four at a time.

Between the first step and the sign-off only the committed views, the
sign-off configuration, documents and records changed, and make reran no
stage but synthesis: the synthesis stamp holds the make command line with its
thread count, and ``make handoff_commit`` had been typed without
``THREADS=10``. Both syntheses wrote the same netlist, so no later stage ran
again.

Sign-off of the whole run (signoff-d)
-------------------------------------

The whole run at d0e44e8 (``signoff-d``) passed 28 checks and failed one, ``faults``: its
planted fault ``chains_crossed`` runs the scan shift simulation, which
stopped on the clean copy with no model for the clock gate sizes ICGx6p67DC
and ICGx8DC that the tree stage now gives two SRAM gates. ``make signoff``'s
own scan shift failed for the same reason. The script was fixed at 0808468
and passed alone on the same netlist, and the release run below repeats every
check with the fixed script. The run recorded its figures in
``runs/signoff.csv``.

::

    SIGNOFF FAIL ussela_pnt (not signed off): 28 passed; failed: faults; not applicable: lock, frozen, antenna, levels, record

(``lock`` was not applicable in that clone, which had no copy of the locked
limits beside it; the release run was given one.)

Release run (release-1.0)
-------------------------

``signoff run signoff/ussela_pnt.toml --release`` ran from a second clone of
commit 0808468 whose ``build/`` links to the same build and whose
``runs/signoff.csv`` holds the figures that ``signoff-d`` recorded, with a
copy of the locked limits beside the clone, so that every check ran,
``lock`` and ``record`` among them. Its verdict:

::

    SIGNOFF PASS ussela_pnt: 31 passed; not applicable: frozen, antenna, levels

Figures
-------

From the sign-off report of the whole run, the flow's final reports and the
project's own scripts on the final database of ``release-b``:

===========================================  ==========================================
Figure                                       release-b
===========================================  ==========================================
Setup, functional, SS / TT / FF              +53.5 / +194.1 / +268.9 ps
Hold, functional, SS / TT / FF               +30.1 / +19.4 / +10.0 ps
Hold, shift mode, SS / TT / FF               +22.0 / +19.4 / +10.0 ps
Accumulator loops, SS / TT / FF              +112.2 / +371.7 / +510.8 ps
Insertion, SS / TT / FF (both modes)         279.3 / 222.6 / 194.5 ps
Skew over every sink, SS / TT / FF           60.7 / 50.6 / 45.8 ps (both modes)
SRAM clocks ahead of the register mean, SS   18.3 to 37.6 ps
SRAM clocks ahead, TT / FF                   20.0 to 30.4 / 15.8 to 26.5 ps
Clock-pin slew at TT (sign-off)              43.0 ps
Port registers within the mean (sign-off)    36.5 ps
Power on the workload, SS                    23.3 mW
Static drop, worst rail, SS                  1.09% (6.9 mV)
DRC / LVS / routing                          0 violations / pass / 0
Placed cells / utilization                   86,701 / 58.4%
Die                                          213.0 x 243.8 um, 51,944 um2
SLVT share                                   0.19%
Mutants / control mutants                    26 of 30 / 19 of 20
===========================================  ==========================================

Against ``eco-i`` (signoff-b): setup at SS rose from +27.1 to +53.5 ps, the
skew from 77.5 ps (functional) and 106.5 ps (shift) to 60.7 ps in both
modes, the insertion fell from 309.9 to 279.3 ps, and the static drop from
1.33% to 1.09%. Worst hold stayed +10.0 ps at FF. One SRAM clock
(``u_layer1_buffer1``) sits 18.3 ps ahead of the register mean at SS, 1.7 ps
short of the specification's 20 ps; the tree stage had placed it 22.4 ps
ahead on placement estimates, and the extracted tree moved it. The
specification's window was not re-derived from the SRAM paths.

Own scripts
-----------

``make signoff`` ran beside the sign-off command: clock report in both modes
at SS, TT and FF (all pass), SLVT share 0.19% (pass), floorplan and scan
targets (all pass; chains of 1,457 and 1,458 flops, 11,658 scan flops), scan
shift (failed on the missing clock gate models, passed after the fix), the
four-state reset simulation (pass) and the read-back of the hand-off LEF and
Liberty with two instances at SS, TT and FF (pass; worst top-level setup
+97.4 ps at SS and hold +24.9 ps at FF on the models, which the integration
notes call optimistic).

A repeatable build
------------------

The placed database of ``release-b`` (ten threads) has the checksum of the
placed databases of ``repeat-b`` (three threads), ``repeat-c`` and
``release-a`` (eight threads), as the record of the tree taps gives. The
tree and later stages were built once at this commit, so their repeatability
was not shown by a second build.
