Release 1.3: a functional metal-only ECO on release 1.2
=======================================================

Release 1.3 adds STATUS bit 6 ``history_overrun`` and ID revision 2 in the
metal and via layers of release 1.2 alone (specification, section Release
1.3). The head keeps release 1.2's sources, so the work was one rebuild of
release 1.2 from an empty folder, the ECO on a copy of it, and one sign-off
of both:

- ``release-g``: ``make -j4 THREADS=8 handoff`` in a fresh clone at commit
  9ecde07 (the head of release 1.2) with an empty ``build/``, 5,685 s
  (29.8 GB peak). Its final DEF equals release 1.2's signed-off DEF (the base
  check's SHA-256 a7906754f8e0...), and its ten committed views equal those
  of ``release-f`` byte for byte.
- ``eco-13a``: ``make THREADS=8 metal_eco`` on ``release-g`` at commit
  ab55222, 1,795 s, and ``make -j4 THREADS=8 eco_views eco_synth`` at
  2c73570, 337 s.
- ``signoff-i``: ``make THREADS=8 signoff ECO_SIGNOFF_FLAGS=--record`` in the
  same clone at commit 584eb40, which rebuilt nothing of the base and signed
  off release 1.2 and then release 1.3.
- ``release-1.3``: ``signoff run eco/ussela_pnt.toml --release`` from a
  second clone on the same build.

Base
----

The base check holds the rebuilt ``build/flow/6_final.def`` to
``eco/release_1_2.def.sha256``, the digest of ``release-f``'s DEF.
OpenROAD's DEF writer puts no date into the file, so the whole file is
hashed. On ``release-g`` it read::

    PASS base_check: build/flow/6_final.def (ussela_pnt) sha256 a7906754f8e011fd2f6b76d19dfa975cfa7dfa441941cf14bc4c4ef76aab49e1 equals the committed a7906754f8e011fd2f6b76d19dfa975cfa7dfa441941cf14bc4c4ef76aab49e1

and on a copy with one cell a site further east (``tests/faults/base_cell_moved.py``)::

    FAIL base_check: ... sha256 fe786b57c4aa3fe9c0e2a47d219f61515aedff05a893dd6d840df951d02d9466 differs from the committed a7906754f8e0...

A make from a second checkout on the same build synthesized again, because
the synthesis stamp holds the checkout's absolute path (ORFS's work folder
and design configuration) as well as the thread count. We stopped that make
after its floorplan. The new netlist differed only in its source paths, and
the floorplan it gave had the same SHA-256 as ``release-g``'s (the grid
stage's stamp), so no later stage would have changed. The original
synthesis was restored from the first checkout, and every later make ran
there.

The ECO
-------

The connection list rewires 16 spares of west clusters 13, 10, 17 and 12
(63 changes, 14 new nets, 49 pins moved). The stage reported::

    cells added 0, moved 0, resized 0, of 665927
    nets routed again 37: _000667_ _000669_ ... spare_west_17_flop_0_qn spare_west_17_tie
    detailed route 1484 s, attempts 1, router markers 0

and the worst slack of the block, before and after:

======================  =======================  =======================
Mode, corner            Start: setup / hold      ECO: setup / hold
======================  =======================  =======================
func, SS                +34.6 / +18.1 ps         +35.9 / +18.4 ps
func, TT                +185.7 / +12.0 ps        +186.9 / +12.3 ps
func, FF                +260.7 / +8.7 ps         +260.8 / +8.8 ps
shift, SS               +4,824.8 / +18.9 ps      +4,824.5 / +19.3 ps
shift, TT               +4,850.5 / +20.4 ps      +4,850.3 / +20.7 ps
shift, FF               +4,863.4 / +13.3 ps      +4,863.3 / +13.3 ps
======================  =======================  =======================

The new endpoints keep at least +255.7 ps of setup at SS (read data bit 6,
whose XOR2 and detour cost 66.6 ps) and +24.6 ps of hold at FF (the symbol
15 flop). The specification's table gives every endpoint at every corner.
The detailed router walked the whole die for the 37 nets, as in the trial of
release 1.2, and took 29 GB at eight threads.

Before the route, the connection list was checked on a copy of
``release-f`` whose router was stood in for: ``equiv`` passed in 88 s and
``rtl`` in 175 s against the patched copy. The same stand-in
(``tests/faults/metal_eco_router.tcl``) shows the stage's retry and its
final comparison act, in 16 to 20 s each on that copy:

=================  =======================================================================
Fault              Result
=================  =======================================================================
access_named       route attempt 1 stopped on _016545_, whose wires are taken up; attempt
                   2 passes, exit 0
access_unnamed     [ERROR FLW-0131] detailed route failed and named no net, exit 1
access_repeated    attempts 1 and 2 take up _016545_ and _016544_; [ERROR FLW-0130] on
                   the third, exit 1
cell_moved         [ERROR FLW-0133] the ECO changed cell u_registers.read_data\[6\]$_DFF_P_,
                   exit 1
=================  =======================================================================

The retry's second route was not run for real on a DRT-1231, which no ECO
route has met.

The new case on release 1.2
---------------------------

The patched bench of commit 156fb6e fails on release 1.2. With the head's
RTL under it (everything else patched), ``--only design,bench`` failed 12 of its 16
items in 53.5 s: the registers run on the history overrun lines and the ID,
core_reset, reg_reset and resets_together on the ID alone::

    STATUS after the seventeenth symbol of slot 1: read 0x002 gave 0x0000002a, expected 0x00000068 under mask 0x0000007c
    STATUS after a clear in the cycle of the start of symbol 48 of slot 1: gave 0x00000022, expected 0x00000060
    ID: read 0x000 gave 0x504e5401, expected 0x504e5402
    BENCH FAIL registers: 7 errors

On ``release-f``'s synthesized and final netlists, ``--only gatesim`` failed
16 of 24 items (11 minutes 53 seconds), registers from all four starts on
both netlists with the same lines. The planted fault ``release_1_2_rtl`` of
the ECO's configuration repeats the RTL case in every sign-off run. The
registers run takes 1.6 s on the RTL and about 155 s a start on a netlist.

Sign-off of both releases
-------------------------

``make THREADS=8 signoff ECO_SIGNOFF_FLAGS=--record`` (``signoff-i``) took
4,996 s in the clone of ``release-g`` at commit 584eb40. It built nothing of
the base, ran the base check, signed off release 1.2 with the block's
configuration and the own checks, then made the ECO's GDS, reports and views
(already built at 2c73570, so only the reports ran again) and signed off
release 1.3 with ``eco/ussela_pnt.toml`` and the own checks on the ECO's
database and views::

    SIGNOFF PASS ussela_pnt: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS ussela_pnt: 31 passed; not applicable: antenna, levels, record

The second run's frozen check passed 7 of 7 items (base layers, placement,
clock tree, pins, pin order, outline and ports against ``release-g``'s
database, 67 nets rerouted by its count), ``equiv`` and ``rtl`` passed
against the patched copy, gate simulation passed 24 of 24 with the new case,
and the planted faults passed 14 of 14, ``release_1_2_rtl``,
``base_cell_moved``, ``mask_base_layer`` and ``spare_unlisted_connection``
among them. It renewed ``runs/signoff.csv`` with release 1.3's figures.

The release run (``release-1.3``), ``signoff run eco/ussela_pnt.toml
--release --out build/signoff/release13 -j 8`` from a second clone at
commit c3945fd on the same build, took 3,049 s and read::

    SIGNOFF PASS ussela_pnt: 32 passed; not applicable: antenna, levels

with the record check comparing 18 figures against the renewed file.

The own checks on the ECO read:

- mask report: base layers, placed instances and cells unchanged; masks
  changed 11 (M1 to M6, V1 to V5), nets rerouted 70, 14 of them clock nets
  (the ``core_clk`` and ``reg_clk`` trunks among them);
- spare check: 1,261 spares in 97 clusters, 16 used as listed, 1,245 left,
  every region within 15.0 um, 4,074 spare pins with an access point;
- clock report: insertion 274.9 / 214.9 / 187.7 ps and skew 54.5 / 43.2 /
  41.6 ps at SS / TT / FF in both modes over 9,527 sinks (release 1.2: 0.1 ps
  less at FF);
  the SRAM clock gates' CLK pins at 82.4 / 74.9 / 74.4 ps of slew and the
  tree buffers' inputs at 80.9 / 73.1 / 72.5 ps;
- SRAM window: every SRAM inside its window, 15.5 to 33.8 ps ahead at SS;
  pair skew reported;
- SLVT 0.25% (171 of 67,991 cells), floorplan and scan targets pass;
- scan shift through the eight chains on the ECO's netlist, with the two
  used spare flops in them, passes;
- four-state reset simulation passes on the patched RTL and on the ECO's
  netlist;
- read-back passes, the views at most 0.4 ps better than the block.

Figures
-------

=========================================  ===========================  ===========================
Figure                                     release-f (1.2)              eco-13a (1.3)
=========================================  ===========================  ===========================
Setup, functional, SS / TT / FF            +34.6 / +185.7 / +260.7 ps   +35.9 / +186.9 / +260.8 ps
Hold, functional, SS / TT / FF             +18.1 / +12.0 / +8.7 ps      +18.4 / +12.3 / +8.8 ps
Hold, shift mode, SS / TT / FF             +9.7 / +12.0 / +8.7 ps       +10.1 / +12.3 / +8.8 ps
Accumulator loops, SS / TT / FF            +155.2 / +394.3 / +525.2 ps  the same
Insertion, SS / TT / FF (both modes)       274.9 / 214.9 / 187.6 ps     274.9 / 214.9 / 187.7 ps
Skew over every sink, SS / TT / FF         54.5 / 43.2 / 41.5 ps        54.5 / 43.2 / 41.6 ps
Clock-pin slew, registers, TT              42.5 ps                      42.5 ps
Power on the workload, SS                  23.2 mW                      23.2 mW
Static drop, worse rail                    1.14% (7.2 mV)               1.14% (7.2 mV)
Wire length                                521,140 um                   521,363 um
Timed endpoints                            43,034                       43,038
Mutants caught                             27 of 30, 20 of 20           28 of 30, 20 of 20
=========================================  ===========================  ===========================

Setup and hold did not fall below release 1.2's. The worst setup path still
runs from ``out_ready`` through the delay cell ``hold13065`` that release
1.2's global route stage put there, 1.3 ps better after the router's
rewrite of neighbouring wires. It stays an open item (README, Status).

What was not run
----------------

DRC ran on the sample of windows that sign-off draws (101 of 504). The
figures that rest on the SRAMs' typical-only Liberty are estimates. The
ECO's detailed router met no DRT-1231, so the stage's retry ran only under
the stand-in router. The base's rebuild was one build from an empty folder;
the sign-off and the release run then used that build from the same
checkout and a second clone, without building again.
