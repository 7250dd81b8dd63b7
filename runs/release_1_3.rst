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
15 flop). Section Connections and timing gives every endpoint at every
corner.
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

Connections and timing
----------------------

The connection list used 16 spares of four west clusters. The terms and the
clusters that hold them are

================  ==============  ===========  ================================================
Term              Cluster         Cells        Connections
================  ==============  ===========  ================================================
Symbol 15         west 13         NOR3, INV,   NOR3 of the inverted tag symbol bits 27 to 29
                                  NOR2, SDFH   (POSITION 16 to 18), inverted, NOR2 with bit 30
                                               inverted, into the flop's D
Host clear        west 13         NAND2, INV   The STATUS write strobe and write data bit 6
Event             west 10         INV, NOR3    ``stream_first`` inverted, the slot start
                                               strobe, the symbol 15 flop's QN
Sticky bit        west 17         NOR2, OA21,  Hold term from the flop's QN and the clear,
                                  SDFH         OR with the event, AND with the inverted core
                                               reset, into D
STATUS bit 6      west 17, 12     NOR3, XOR2   Address 0x002 decode (inverted), history_read
                                               and the flop's QN into the NOR3. The XOR2 is cut
                                               into read data bit 6 ahead of its register, since
                                               every other source of that bit is 0 while STATUS
                                               is selected
ID bits 1:0       west 12         INV, AO21,   Address 0x000 decode (inverted): its inverse and
                                  OA21         the inverse of history_read set bit 1 through the
                                               AO21, and the OA21 clears bit 0
================  ==============  ===========  ================================================

Each used spare, with the nearest pin of the farthest existing net that it
joins (Manhattan distance between cell centres on the final database of
release 1.2), is

==========================  =========  ===============================================  ========
Spare                       Cell       Joins                                            Distance
==========================  =========  ===============================================  ========
``spare_west_13_nor3_0``    NOR3x2     Tag symbol bits 27 to 29                         7.8 um
``spare_west_13_inv_0``     INVx2      The NOR3 (within the cluster)                    0.7 um
``spare_west_13_nor2_0``    NOR2x2     Tag symbol bit 30                                2.2 um
``spare_west_13_flop_0``    SDFHx2     The NOR2 (within the cluster)                    0.4 um
``spare_west_13_nand2_0``   NAND2x2    STATUS write strobe, write data bit 6            13.2 um
``spare_west_13_inv_1``     INVx2      The NAND2 (within the cluster)                   0.6 um
``spare_west_10_inv_0``     INVx2      Slot start strobe                                13.1 um
``spare_west_10_nor3_0``    NOR3x2     Start strobe, the symbol 15 flop in west 13      27.6 um
``spare_west_17_nor2_0``    NOR2x2     Its flop, the clear from west 13                 16.3 um
``spare_west_17_oa21_0``    OA21x2     Inverted core reset, the event from west 10      41.2 um
``spare_west_17_flop_0``    SDFHx2     The OA21 (within the cluster)                    1.5 um
``spare_west_17_nor3_0``    NOR3x2     Address 0x002 decode, ``history_read``           18.7 um
``spare_west_12_xor2_0``    XOR2x2     Read data bit 6, the NOR3 in west 17             15.5 um
``spare_west_12_inv_0``     INVx2      Address 0x000 decode                             1.6 um
``spare_west_12_ao21_0``    AO21x2     Read data bit 1, inverted ``history_read``       8.7 um
``spare_west_12_oa21_0``    OA21x2     Read data bit 0, ``history_read``                8.9 um
==========================  =========  ===============================================  ========

The fix takes 16 cells of four clusters, all in the west region: six of
west 13, two of west 10 and four each of west 17 and west 12. The flop of
west 13 holds ``symbol_fifteen`` and that of west 17 holds the bit itself,
so its QN is the bit's inverse. Both flops keep their clock, scan enable and
place in their chains, and their QN nets gain the new loads beside the next
flop's scan input. The read data registers load only through the read clock
gate, whose enable is the read strobe and which stays closed in reset, so a
term added ahead of them acts only in the cycle of a load. The address
decodes that the list taps cover all twelve address bits. The connection list
names the nets of release 1.2's final netlist that it taps.
It cuts three nets, read data bits 0, 1 and 6 ahead of their registers, and
taps seventeen: the inverted tag symbol bits (``net8523``, ``_005713_``,
``_005714_``, ``_000675_``), the inverted start and slot start strobes
(``_000667_``, ``_000669_``), the STATUS write strobe (``_057852_``), write
data bit 6 (``net6305``), the inverted core reset (``net7819``), the
inverted decodes of addresses 0x002 and 0x000 (``_025449_``, ``_024801_``),
``history_read`` and its inverse (``_024811_``, ``net8466``, ``net8520``),
and the three read data nets (``_016546_``, ``_016529_``, ``_016518_``).
The farthest tap lies 18.7 um from its spare (the 0x002 decode), the others
within 13.2 um, and the longest new net, the event, runs 41 um from west 10
to west 17. The reach of 15 um places the spares and does not bound a fix,
whose paths are judged by their slack. The ECO's timing report gives the
setup and hold through every rewired pin and through the driver of every
tapped net in both modes at SS, TT and FF, before and after the change. On
the ECO's database (run ``eco-13a``, functional mode, 5% OCV) the five
endpoints of the change read:

==============================  ==========================  ==========================
Endpoint                        Setup at SS / TT / FF (ps)  Hold at SS / TT / FF (ps)
==============================  ==========================  ==========================
Symbol 15 flop, D               696.2 / 782.9 / 828.5       79.5 / 45.7 / 24.6
Sticky bit flop, D              357.4 / 548.5 / 646.7       95.7 / 64.9 / 40.5
Read data bit 6, D              255.7 / 484.1 / 605.0       88.2 / 59.9 / 45.8
Read data bit 1, D              268.2 / 470.9 / 581.7       81.7 / 53.2 / 36.9
Read data bit 0, D              292.7 / 495.0 / 606.6       76.8 / 49.6 / 34.3
==============================  ==========================  ==========================

Release 1.2 read 322.3, 309.0 and 337.0 ps of setup at SS on read data bits
6, 1 and 0, so the XOR2 and its detour cost bit 6 66.6 ps. Through the driver
of each tapped net, which covers its old loads and its new branch, the
report reads (functional mode, release 1.2 in parentheses at SS):

===========================  ================================  ==========================
Tapped net                   Setup at SS / TT / FF (ps)        Hold at SS / TT / FF (ps)
===========================  ================================  ==========================
``net8523``                  561.7 (572.7) / 679.0 / 741.5     118.4 / 76.5 / 51.2
``_005713_``                 594.4 (618.1) / 704.5 / 762.7     59.9 / 40.6 / 27.3
``_005714_``                 584.0 (611.6) / 698.3 / 759.5     60.1 / 42.2 / 29.3
``_000675_``                 634.4 (653.5) / 731.5 / 783.3     79.5 / 45.7 / 24.6
``_000667_``                 737.8 (770.0) / 803.4 / 836.2     89.8 / 58.7 / 40.1
``_000669_``                 521.2 (538.0) / 648.6 / 717.0     55.9 / 38.5 / 26.3
``_057852_``                 422.0 (510.9) / 588.2 / 680.6     268.2 / 191.4 / 146.7
``net6305``                  615.4 (642.3) / 736.5 / 799.4     untimed
``net7819``                  317.2 (317.5) / 499.5 / 592.7     390.4 / 275.3 / 208.2
``_025449_``                 388.1 (414.6) / 566.1 / 666.9     untimed
``_024801_``                 395.2 (436.4) / 579.8 / 683.6     untimed
``_024811_``                 323.6 (330.2) / 485.3 / 572.0     85.4 / 57.0 / 43.1
``net8466``                  551.5 (561.2) / 673.8 / 736.0     152.3 / 101.3 / 73.5
``net8520``                  517.8 (518.2) / 644.8 / 711.4     82.2 / 54.4 / 41.3
``_016546_``                 255.7 (322.3) / 484.1 / 605.0     123.8 / 82.7 / 59.2
``_016529_``                 268.2 (309.0) / 470.9 / 581.7     81.7 / 53.2 / 36.9
``_016518_``                 292.7 (337.0) / 495.0 / 606.6     76.8 / 49.6 / 34.3
===========================  ================================  ==========================

Hold is untimed where the net starts at a register of the register port's
front end, whose paths into the core are bounded by maximum delays. The worst path
through any tapped net's driver outside the change is the core reset's, at
+317.2 ps (unchanged), and the block's worst setup path (+35.9 ps at SS) and
hold path (+8.8 ps at FF) lie elsewhere. The two spare flops' QN nets keep
19.8 and 22.9 ps of hold at FF into their chain successors. In shift mode the
read data registers are not clocked and the new flops' paths keep more than
5 ns of setup and the same hold as above.

Masks and spares left
---------------------

Release 1.3 changes the masks of M1 to M6 and V1 to V5 and no other layer.
The project's mask report compared its GDS and DEF with release 1.2's (run
``signoff-i``): every base layer, every placed cell and every cell's content
are unchanged, and the wires of 70 nets changed. Of these, 37 are the nets
that the stage took up, 14 are clock nets whose wires the router rewrote
beside them (the ``core_clk`` and ``reg_clk`` trunks among them), and 19 are
other neighbours.

=====  ===========  ========  =====================================
Layer  Shapes       Shapes    Area added / removed (um2)
       added        removed
=====  ===========  ========  =====================================
M1     151          139       0.060 / 0.055
V1     151          139       0.049 / 0.045
M2     1,233        1,066     3.137 / 2.868
V2     581          479       0.188 / 0.155
M3     1,328        1,028     6.721 / 6.088
V3     218          128       0.094 / 0.055
M4     449          246       4.590 / 2.142
V4     56           16        0.032 / 0.009
M5     89           28        3.712 / 1.573
V5     2            1         0.002 / 0.001
M6     4            2         0.154 / 0.047
=====  ===========  ========  =====================================

The fix used 16 of the 1,261 spares, all in the west. The spares left for
later fixes, from the spare check of the same run, are

===========  ======  ======  ======  ======  ======  ======  ======
Region       Spares  INV     NAND2   NOR2    NOR3    AO21    OA21
                     left    left    left    left    left    left
===========  ======  ======  ======  ======  ======  ======  ======
West         673     102     52      51      50      52      51
Corner       104     16      8       8       8       8       8
Middle band  468     72      36      36      36      36      36
Total        1,245   190     96      95      94      96      95
===========  ======  ======  ======  ======  ======  ======  ======

with 95 spare flops and 97 or 96 of every other kind. Clusters west 10, 12,
13 and 17 near the register file have lost the kinds that release 1.3
used, so a later fix there takes those kinds from a neighbouring cluster.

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
