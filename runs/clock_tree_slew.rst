Clock-tree slew bound in the tree stage
=======================================

Release 1.3.1's tree read far more slew than release 1.3's at some pins of
the clock trees. The tree stage picked each SRAM clock's tap, gate size and
delay buffers for the SRAM's arrival alone, and split heavy tree nets by the
count of their buffer loads alone, so nothing bounded the slew that a choice
gave. On ``release-h`` it sized the gate of ``u_layer1_buffer2`` down to an
ICGx2, and it left ``clknet_2_1_0_core_clk`` with nine pins over 52 by 43 um,
an SRAM gate and a dummy load among them. The sign-off command judges only
the register and lockup-latch clock pins, so nothing failed.

The runs:

- ``slew-a``: the tree stage alone on ``release-h``'s placed database, with
  a first form of the bound (uncommitted).
- ``release-i``: ``make -j4 THREADS=8 handoff`` in the clone of ``release-h``
  (the same path, so every stage up to placement was kept), from the tree
  stage. Its tree stage ran three times, each stopped: at 640682f (an
  ICGx5 over the bound on every candidate, so no larger gate was tried and
  ``u_layer0_buffer1`` was tapped 43 ps late), at 1207e8b (two SRAM gates on
  the first level of the free registers' tree, skew 77.7 ps on estimates),
  and at 4521096 (a rule by branching nets failed on the split root net, and
  four SRAM clocks came out 20 to 48 ps late; the message of 175a991 calls
  this one the second).
- ``release-j``: the same, at 175a991, stopped in global routing: a second
  slew split after the taps moved two tapped nets, and the second reading
  put ``u_layer0_buffer2`` 2.6 ps ahead of the register mean at SS.
- ``release-k``: the same, at efee8e9. Its tree stage, global route and
  detailed route ran through. Its ECO stage (two slew and six hold buffers
  on the extracted block) stopped twice in its detailed route with
  DRT-1231, at 0f1673a and at 9a59193, and its third route ended with 32
  markers (below).
- ``release-l``: the same, from the ECO stage on ``release-k``'s routed
  database (every earlier stage kept by content). A first start at 4e08ad7,
  with the ECO's route in sessions of its own, was stopped by hand in its
  first route session to take in the rule for slow leaves and far dummy
  loads (8ab0b04). The second start ran to the views: release 1.3.2.
- ``signoff-k`` and ``release-1.3.2``: ``make THREADS=8 signoff
  SIGNOFF_FLAGS=--record`` in the same clone at 03281a6, and the release run
  (below).

The check
---------

The project's clock report now fails where any pin of either tree reads
above 82.4 ps at SS, release 1.3's worst, in either mode. On ``release-h``'s
routed block with its SS parasitics it fails in both modes, with eight pins
over in each::

    FAIL  slew 159.6 ps above 82.4 ps at u_layer1_buffer2.u_clock_gate.u_cell/GCLK (SRAM clock gate GCLK)
    FAIL  slew 120.0 ps above 82.4 ps at u_layer1_buffer2.u_macro/clk (SRAM clk)
    FAIL  slew 104.7 ps above 82.4 ps at clkbuf_leaf_11_core_clk/A (buffer input)
    FAIL  slew 104.3 ps above 82.4 ps at clkbuf_leaf_36_core_clk/A (buffer input)
    FAIL  slew 103.0 ps above 82.4 ps at u_layer1_buffer0.u_clock_gate.u_cell/CLK (SRAM clock gate CLK)
    FAIL  slew 96.4 ps above 82.4 ps at clkbuf_leaf_10_core_clk/A (buffer input)
    FAIL  slew 85.8 ps above 82.4 ps at clkbuf_leaf_7_core_clk/A (buffer input)
    FAIL  slew 84.0 ps above 82.4 ps at clkbuf_leaf_9_core_clk/A (buffer input)

The tree stage
--------------

Three changes in the tree stage, each judged on placement estimates at SS:

- After the count-based split, every tree net with a pin above 70 ps is split
  in two by place, all its loads counted, until none is. On this placement
  that split ``clknet_2_1_0_core_clk`` (209.4 ps on estimates, with the SRAM
  gate that the tree builder had hung on it 100 um away), then
  ``clknet_1_0_0_core_clk`` (73.4 ps) and the root's net (84.1 ps).
- Each SRAM gate starts as an ICGx6p67DC and is never smaller than an ICGx5.
  An ICGx4 read 83 to 86 ps at GCLK in ``slew-a`` and an ICGx5 70 to 75 ps.
  Later clocks come from one or two delay buffers at the gate.
- A tap or step is kept only where every pin that it touches reads at most
  72 ps, and the candidates are the gate's leaf net, the net above it and
  the upper nets within 60 um, from the tree builder's second level down
  in either tree.

Placement estimates of the long upper wires read 4 to 27 ps above the
extracted figures of ``release-h`` (``wire8875/A`` 98.5 against 71.7 ps,
``clknet_1_0_0_core_clk`` 82.2 against 57.8 ps), and the SRAM gates' outputs
about 1 ps above, which sets the two bounds below 82.4 ps.

Through the flow, at SS in the functional mode (flow's own timing, setup at
SS and hold at FF in ps):

==============================  ================  ================
Stage                           ``release-h``     ``release-k``
==============================  ================  ================
Tree, repaired                  +37.9 / +6.9      +38.1 / +5.6
Global route, repaired          +10.9 / +14.8     +9.9 / +14.6
==============================  ================  ================

The tree of ``release-k`` after its stage, on placement estimates at SS
(functional mode):

=====================================  ===============  ===============
Kind                                   ``release-h``    ``release-k``
=====================================  ===============  ===============
Tree buffer input                      109.4            98.5
SRAM clock gate CLK                    107.5            71.2
SRAM clock gate GCLK                   161.2            71.2
SRAM clock pin                         121.1            53.8
Clock gate CLK                         65.9             65.9
Register CLK                           55.4             55.4
=====================================  ===============  ===============

(The tree buffer input of ``release-k`` is ``wire8875/A``, the end of the
wire from the ``core_clk`` pin, which read 71.7 ps extracted in
``release-h``.) Insertion was 308.2 ps and skew 72.3 ps at SS on estimates
(``release-h``: 326.7 and 68.5 ps), and the SRAM clocks 21.6 to 36.8 ps ahead
of the register mean.

The ECO stage
-------------

On the extracted block of ``release-k`` the ECO stage found 7.3 ps of hold
at FF, one slew violation and the scan inputs at 22.2 ps of hold against the
30 ps that it holds them to, and added two buffers and six hold buffers. Its
detailed route then stopped in the third pass with::

    [ERROR DRT-1231] Pin u_bridge.request_wdata\[16\]$_DFF_P_/SE does not have access point

a net that the ECO did not touch. Taking up the wires of the nets on every
cell beside a new one (ten nets) did not prevent it. The stage then took up
the wires of the named cell's five nets and routed again (9a59193). That
route started from the whole block (16,404 violations in its first pass),
ran to its 64th pass and ended with 32 markers, all metal spacing on M1 and
M2 between a supply rail and an upper tree net at a tree buffer's pin
(``clknet_0_core_clk``, ``clknet_1_0_0_core_clk_regs``, ``net8875``), where
the detailed route stage itself, with the same options, had left none. Why
the second route of one session ended otherwise was not found. So
``release-k``'s final database is not clean and was not signed off.

.. figure:: pictures/release_k.png
   :width: 60%

   Final database of ``release-k``, with the 32 markers of its ECO route

Its clock tree was timed all the same, with the clock report on the final
database and the hand-off SS parasitics, in both modes::

    buffer input            178     30.4     71.7  wire8875/A
    SRAM clock gate CLK       7     49.3     60.9  u_layer0_buffer1.u_clock_gate.u_cell/CLK
    SRAM clock gate GCLK      7     58.2     71.5  u_tap_store.u_memory.u_clock_gate.u_cell/GCLK
    SRAM clk                  7     44.9     54.3  u_tap_store.u_memory.u_macro/clk
    pass  slew at every pin within 82.4 ps

Every kind is given below, beside release 1.3.2's. Insertion is 267.1 ps
and skew 61.4 ps at SS (release 1.3.1: 285.0 and 66.5 ps), the SRAM clocks
lie 19.1 to 32.6 ps ahead of the register mean, and the register mean is
239.2 ps, 15.5 ps earlier than release 1.3.1's. The final report reads
+32.1 ps of setup at SS and +10.1 ps of hold at FF in the functional mode,
and +9.6 ps of hold at FF in shift mode.

The ECO route in sessions of its own
------------------------------------

The second route in the session that had failed began from a router state of
16,404 markers, so the stage now routes in sessions of its own (4e08ad7).
The ECO stage stops after its incremental global route and leaves its
database with the list of the nets that it changed. Each route session reads
that database; where the router stops with DRT-1231, the session lists the
named cell and exits, and the next session starts again from the ECO's
database with that cell's nets taken up as well, up to three sessions.

Slow leaves and far dummy loads
-------------------------------

``release-k`` read 60.5 ps at the clock gates of ``clknet_leaf_33_core_clk``
(sixteen ICGx4 and a dummy load on one BUFx16f, over 38 by 37 um, its driver's
output already at 47.3 ps) and 61.0 ps at the dummy load ``clkload0``, which
the tree stage's split had left 66 um from its driver on
``clknet_2_1_0_core_clk_split_1``. Release 1.2's routed tree, which release
1.3 kept, read at most 54.8 ps at clock gate inputs and 58.2 ps at dummy
loads at SS (``release-g2``, release 1.2 rebuilt to its route stage), so
these two kinds were slower than release 1.3's. From 8ab0b04 the ECO stage
gives a leaf net whose clock gate inputs read above 54.8 ps a copy of its
buffer, fed from the same net, for the half of its loads on the far side of
the buffer along the net's longer extent, and moves a dummy load above 58.2
ps next to its net's driver.

Run ``release-l``
-----------------

On ``release-k``'s extracted block the ECO stage (shift-mode session with
``scan_en`` free, both corners) read 7.3 ps of hold at FF, one slew
violation, the scan inputs at 22.2 ps of hold, 60.0 ps at a clock gate of
``clknet_leaf_33_core_clk`` and 61.0 ps at ``clkload0``. It added
``clock_leaf_copy_0``, which took 8 of the leaf net's 17 pins, moved
``clkload0`` next to its driver, added two buffers for the slew, and then
found 17 endpoints at -7.5 ps of hold, on the resizer's estimates for the
changed nets, which 18 hold buffers brought to +10.1 ps. That made 22 new or
moved cells and 79 nets to route, 37 of them on cells beside new ones.

The first route session read 364 markers after its first pass and 45 after
its second, and stopped in its third with DRT-1231 on the same pin as in
``release-k``::

    [ERROR DRT-1231] Pin u_bridge.request_wdata\[16\]$_DFF_P_/SE does not have access point

The second session took up that flop's five nets as well and ended with no
marker (392, 45 and 42 markers in its first three passes, 19 minutes). The
stage from the ECO to the views took 52 minutes at eight threads.

The final report of ``release-l`` reads, in ps:

==========  ===========  ===========  ===========
Mode        Setup SS     Hold FF      Accumulator loops at SS
==========  ===========  ===========  ===========
func        +30.6        +5.9         +121.7
shift       +4796.1      +5.9
==========  ===========  ===========  ===========

with 67,580 logic cells, 0.26% SLVT and 58.5% utilization. The worst hold
is the write data of ``u_layer0_buffer0`` (``wd_in[222]``), 12.8 ps on the
routed block before the ECO. There the hold buffer ``hold13938`` took the
scan connection off the net ``_005671_`` of the launching flop, which shortened
the net from 6.5 to 4.5 fF once routed and took 6.9 ps from the path; the
ECO's own repair had judged that net on the resizer's estimates at over 10 ps.

The clock report on the final database with the hand-off SS parasitics
passes in both modes, with these worst pins at SS (both modes read the
same):

=====================================  ===========  ===========  ===========  ===========  ===========
Kind, at SS (ps)                       1.3          release-g2   1.3.1        release-k    1.3.2
=====================================  ===========  ===========  ===========  ===========  ===========
Clock mux input                                     29.4         29.2         29.4         29.5
Clock mux output                                    38.6         38.5         38.3         38.2
Tree buffer input                      80.9         82.8         104.7        71.7         71.1
Tree buffer output                                  57.3         47.2         47.3         44.3
Inverter (dummy load) input                         58.2         47.9         61.0         53.3
Clock gate CLK                                      54.8         61.1         60.5         52.1
Clock gate GCLK                                     59.6         57.7         57.1         57.0
SRAM clock gate CLK                    82.4         82.4         103.0        60.9         60.7
SRAM clock gate GCLK                   at most 80   72.0         159.6        71.5         71.1
Lockup latch CLK                                    34.0         18.7         18.6         18.6
Register CLK                           60.6         79.4         58.6         57.8         57.9
SRAM clock pin                         at most 80   54.6         120.0        54.3         54.0
=====================================  ===========  ===========  ===========  ===========  ===========

The column 1.3 gives the figures that release 1.3's records hold; the
column ``release-g2`` is release 1.2 rebuilt up to its route stage, before
the ECO stage that took its worst register (a spare flop at 79.4 ps) off an
upper net. Release 1.3.2's worst tree pin is 71.1 ps, at ``wire8875/A`` and
at the GCLK of ``u_layer0_buffer0``'s gate. Insertion is 267.4 ps and skew
61.9 ps at SS, the register mean is 238.6 ps, and the SRAM clocks lie 18.1 to
32.1 ps ahead of it. Every kind reads at most release 1.3's recorded
figure or, where release 1.3 recorded none, ``release-g2``'s, except the
clock mux input: 29.5 ps against 29.4 ps. Release 1.3's own database was not
rebuilt to read that pin (a rebuild of release 1.2's ECO stage beside this
work was ended by the kernel for want of memory).

.. figure:: pictures/release_1_3_2.png
   :width: 60%

   Final database of ``release-l``, release 1.3.2

Sign-off
--------

``signoff-k``: ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` in the
clone at 03281a6, with the hand-off views of ``release-l`` committed, read
SIGNOFF PASS ussela_pnt: 30 passed; not applicable: frozen, antenna, levels,
record (35 minutes), with every own script passing: the clock report in
both modes at SS, TT and FF, the SRAM window, the pair skew, SLVT share,
floorplan and scan targets, the spare check, scan shift, the four-state
reset simulation on the RTL and the netlist, and the read-back. Sign-off
read +30.6 ps of setup at SS and its worst hold at FF: +2.8 ps in shift mode
from ``core_rst_n`` into ``u_core_reset_sync.first_stage``, whose port
delays its constraints count from the clock pin of
``layer[1].u_writer.input_tone[4]`` (17 ps ahead of the register mean at
FF), and +5.9 ps in the functional mode at ``wd_in[222]`` of
``u_layer0_buffer0``. A flow session at FF alone read the first path at
+16.8 ps, counting the port from another register. Its mutant check caught
28 of 30 (survivors 3 and 22, with 14 and 26 set aside by its rule).

``release-1.3.2``: ``signoff run signoff/ussela_pnt.toml --release`` at
e05b45c, where the record of ``signoff-k`` is committed, read SIGNOFF PASS
ussela_pnt: 31 passed; not applicable: frozen, antenna, levels (39
minutes).

Rebuild from an empty folder
----------------------------

``rebuild-a``: a fresh clone at e05b45c with an empty build folder, ``make
-j4 THREADS=8 handoff`` (2 hours 24 minutes to the views, with the release
run, the CI run and other jobs beside it). Its synthesized netlist differs
from ``release-h``'s in the source paths of its attributes alone, and its
floorplan, placement, tree, global route, detailed route, ECO, final
database and DEF are byte for byte those of ``release-l``, as are the hand-off
LEF, netlist and SS Liberty; the GDS and the SPEF differ in their dates. Its
ECO route stopped in its first session with DRT-1231 on the same flop and
ended clean in its second, as in ``release-l``. ``signoff-l``: ``make
THREADS=8 signoff`` in that clone read SIGNOFF PASS ussela_pnt: 31 passed;
not applicable: frozen, antenna, levels (the record compared with
``signoff-k``'s and passed), with every own script passing (37 minutes).

What was not run
----------------

- The tree stage with the bound on any other placement.
- Release 1.3's own database, to read its clock mux input.
- A second round of the ECO stage on its own extracted result.
