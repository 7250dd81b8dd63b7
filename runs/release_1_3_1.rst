Release 1.3.1: the SRAMs' hold derate on new base layers
========================================================

The common constraints gave the SRAM macros 10% on their delays each way and
meant to give their setup and hold checks 10% more, but they set only
``set_timing_derate -late 1.10 -cell_check``. OpenSTA applies a late check
derate to setup checks alone and takes a hold check's derate from
``-early``, which stayed at 1.0, so every hold check at an SRAM input was
timed with the typical Liberty's 50 ps and no margin. Commit e22a084 adds
``set_timing_derate -early 1.10 -cell_check`` beside it. Both modes source
the common file, the hand-off constraints are written from it, and the SRAM
window script reads the slacks that it gives, so no other file carried the
assumption.

The runs:

- ``release-g2``: release 1.2 rebuilt in a fresh clone at b0d45a2 (the last
  commit that builds releases 1.2 and 1.3) with ``make -j4 THREADS=8
  handoff``, stopped after the ECO stage had started, so only its routed
  database ``6_route.odb`` was kept.
- ``derate-a`` and ``derate-b``: that routed database timed by the flow's
  final report in both modes at SS, TT and FF, and the SRAM window script,
  with the constraints of b0d45a2 (``derate-a``) and of 982a3e1
  (``derate-b``). Nothing else differs between the two.
- ``release-h``: ``make -j4 THREADS=8 handoff`` in a fresh clone with an
  empty ``build/``, at 982a3e1, with release 1.3's function folded into the
  sources (commit 3bdf029) and the floorplan's die and core fixed to release
  1.2's (982a3e1).
- ``signoff-j``: ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` in the same
  clone at 89b8aa9, whose only changes since 982a3e1 are documents, a test
  patch and the committed views.
- ``release-1.3.1``: ``signoff run signoff/ussela_pnt.toml --release`` on the
  same build.

The released layout with the derate
-----------------------------------

The derate adds 5.0 ps to every hold requirement at an SRAM input (10% of
the macros' 50 ps) and changes nothing else. Input hold at FF, the tightest
margin of every macro, on ``release-g2``:

==============================  ==================  ==================
SRAM                            ``derate-a`` (ps)   ``derate-b`` (ps)
==============================  ==================  ==================
``u_layer0_buffer0``            30.1                25.1
``u_layer0_buffer1``            21.1                16.1
``u_layer0_buffer2``            18.7                13.7
``u_layer1_buffer0``            9.0                 4.0
``u_layer1_buffer1``            24.7                19.7
``u_layer1_buffer2``            17.6                12.6
``u_tap_store``                 10.0                5.0
==============================  ==================  ==================

No check failed. The block's worst hold at FF fell from +7.2 to +4.0 ps in
both modes, and the two worst hold paths became the write data of
``u_layer1_buffer0`` (from ``layer[1].u_writer.g_slot[4].slot_tone[10]``) and
of the tap store. Every SRAM input kept positive hold at SS, TT and FF, setup
did not move, and the SRAM window script passed. Its window's late edge moved from
15.7 to 20.4 ps ahead of the register mean at SS, which left
``u_layer1_buffer0`` (15.5 ps ahead) and the tap store (19.7 ps) outside the
common window and inside their own ranges, which is all that the script
judges. So the fault could not be shown failing a check on the released
layout. What it showed is margin that the flow's hold repair never saw: the
flow repairs hold to 10 to 15 ps, and the derated checks left 4.0 ps at
``u_layer1_buffer0`` and 5.0 ps at the tap store.

Release 1.3's own database (``eco-13a``, the connection list on release
1.2) and the ECO stage of release 1.2 were not rebuilt in this session, so
these figures are those of release 1.2's routed database ahead of its ECO
stage. Release 1.3's connection list touches no net that ends at an SRAM
input, but its router also rewired 19 neighbouring nets that were not
compared with the SRAM inputs.

The fix
-------

The constraints feed every stage of the flow, so a build with the derate is
a new layout, on which release 1.3's connection list, written against
release 1.2's net names, no longer applies. Release 1.3's patch was therefore
applied to the head's sources (commit 3bdf029), and the head builds release
1.3's function in one layout again. The folded netlist synthesizes a little
smaller (7,678.8 against 7,715 um2 of cells at the floorplan), which moved the
die to 203.710 x 233.136 um and every east and north pin with it in a first
floorplan. The floorplan stage now takes release 1.2's die and core as
given (982a3e1): the rebuilt floorplan's die, core, rows and all 261 pin
shapes equal those of ``release-g2``, and the hand-off LEF of ``release-h``
equals release 1.2's and release 1.3's but for its header.

``release-h`` was started at e22a084, stopped in its tree stage when the
floorplan changed, and continued from the floorplan at 982a3e1, so every
stage from the floorplan on ran with that commit's inputs (the synthesis
inputs did not change between the two). Its detailed route was held for 41
minutes while ``release-g2`` routed, since both would have needed about 28
GB.

Through the flow, at SS in the functional mode (flow's own timing):

==============================  ================  ================
Stage                           ``release-g2``    ``release-h``
==============================  ================  ================
Global route, repaired          +24.3 / +15.0     +10.9 / +14.8
Detailed route (``derate-a``)   +33.7 / +7.2
Final                                             +38.4 / +10.0
==============================  ================  ================

(setup at SS / hold at FF, in ps, each with its own constraints.)

On the final database of ``release-h``, with the derate, input hold at FF is
at least 12.7 ps at every SRAM, and the SRAM window is 20.5 to 177.9 ps ahead of the register mean at SS:

==============================  ===========  ================  ===========  ================
SRAM                            SS offset    Input hold at SS  FF offset    Input hold at FF
==============================  ===========  ================  ===========  ================
``u_layer0_buffer0``            29.1         85.5              17.4         14.9
``u_layer0_buffer1``            29.4         85.2              20.5         15.9
``u_layer0_buffer2``            34.7         88.9              25.5         21.9
``u_layer1_buffer0``            15.7         84.2              3.5          12.7
``u_layer1_buffer1``            36.2         109.1             27.6         26.4
``u_layer1_buffer2``            28.5         72.0              32.1         21.3
``u_tap_store``                 34.3         73.2              22.8         14.5
==============================  ===========  ================  ===========  ================

(In ps, with the offsets ahead of the register mean.)

Sign-off
--------

``signoff-j`` ran 47 minutes and read::

    SIGNOFF PASS ussela_pnt: 29 passed; not applicable: lock, frozen, antenna, levels, record

The lock was not compared there, because the clone stood where the lock is
not found, and the record was written, not compared. Every own check of
``make signoff`` passed on the same database and views: insertion and skew
(285.0 / 227.9 / 199.4 ps and 66.5 / 59.7 / 61.3 ps at SS / TT / FF, both
modes), the SRAM window, the pair skew, SLVT 0.25%, the floorplan and scan
check, the spare check (1,261 spares, none used, every region within 15 um),
the scan shift through all eight chains, the four-state simulation on the
RTL and on the netlist, and the read-back (views at most 0.4 ps better than
the block). The worst slacks, from the command's report:

==========  ====================  ====================
Corner      func setup / hold     shift setup / hold
==========  ====================  ====================
SS          +38.4 / +28.2         +4,814.2 / +10.1
TT          +183.3 / +17.4        +4,846.2 / +12.6
FF          +259.5 / +10.0        +4,862.0 / +10.0
==========  ====================  ====================

(In ps.) Power on the workload is 23.1 mW, the static drop 1.31% on VDD and
1.57% on VSS, and DRC, LVS and routing are clean. The worst setup path
still starts at ``out_ready``, whose port net carries a hold cell from the
global route stage (``hold11370``, HB4xp67, 84.2 ps at SS), as in releases
1.2 and 1.3.

The release run ``release-1.3.1``, ``signoff run signoff/ussela_pnt.toml
--release`` at commit 7bd1d64 on the same build, read::

    SIGNOFF PASS ussela_pnt: 31 passed; not applicable: frozen, antenna, levels

in 45 minutes, with the lock compared and the record of ``signoff-j``
met in all 18 of its figures.

Clock-tree slew
---------------

The tree stage of ``release-h`` picked other taps and gate sizes for the
SRAM clocks than that of release 1.2, and the project's clock report reads
higher slew at some pins than release 1.3 did, at SS in both modes:

=====================================  ===========  ===========  =========================================
Kind                                   1.3 (ps)     1.3.1 (ps)   Worst pin in 1.3.1
=====================================  ===========  ===========  =========================================
SRAM clock gate GCLK                   at most 80   159.6        ``u_layer1_buffer2.u_clock_gate.u_cell``
SRAM clock pin                         at most 80   120.0        ``u_layer1_buffer2.u_macro``
Tree buffer input                      80.9         104.7        ``clkbuf_leaf_11_core_clk``
SRAM clock gate CLK                    82.4         103.0        ``u_layer1_buffer0.u_clock_gate.u_cell``
Register CLK                           60.6         58.6         ``u_engine.divider.exponent_stage[6][3]``
=====================================  ===========  ===========  =========================================

The gate of ``u_layer1_buffer2`` is an ICGx2, which the tree stage chose as
its slower step to bring that SRAM's clock to 30 ps ahead of the mean, and
it drives the macro's clock pin from 5 um away. ``clknet_2_1_0_core_clk``
runs to ten pins, among them the gate of ``u_layer1_buffer0`` and
``clkbuf_leaf_11_core_clk``. No limit applies to these pins in this release
(specification, section Clock-pin slew beyond the registers), and release
1.4 is planned to bound them. They are listed as open.

What was not run
----------------

- Release 1.3's database was not rebuilt, and the derate was timed on
  release 1.2's routed database ahead of its ECO stage (above).
- The ECO scripts of release 1.3 did not run. They stay in the tree and run
  at b0d45a2.
- No second build of release 1.3.1 from an empty folder was made. The
  sign-off run and the release run used ``release-h``.
