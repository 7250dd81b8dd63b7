Ussela-PNT integration notes
============================

.. include:: signoff_figures.inc

.. include:: pins.inc
   :start-after: .. begin substitutions
   :end-before: .. end substitutions

Ussela-PNT removes phase noise from the two equalized layers that the MIMO
detector delivers, and it is delivered as one hard block, ``ussela_pnt``. The
modem carries two instances, one for each 200 MHz component carrier. Each
instance takes its tones from its own MIMO detector, which abuts the block's
west edge, and passes the corrected tones out of its east edge to the
consumer. These notes give what the chip needs to place, clock, power, route
around and test the block.

The figures that depend on a run are generated. The sign-off figures come
from run |fig-run| (commit |fig-commit|), and the pin tables from the
hand-off abstract of run |pins-run| (commit |pins-commit|). Both are renewed
from a later run by

::

   python3 scripts/signoff_report.py --run NAME --commit SHA
   python3 scripts/pin_table.py --run NAME --commit SHA

A figure that the run did not produce reads "not reported".

Outline
-------

The block is a rectangle of |fig-die-width| by |fig-die-height|
(|fig-die-area|, |fig-aspect|), portrait, with its origin at the lower left
corner. The abstract gives the same size, |pins-size|.

Both instances are placed in R0. A flip about the vertical axis would put the
tone input on the east side, away from the MIMO detector, and a flip about
the horizontal axis would move ``core_clk`` away from the south-west corner,
where the modem's clock spine ends.

Pins
----

Every pin is a 0.024 um wide shape at the die edge, on M4 on the west and east
edges and on M5 on the south and north edges.

=======  ==========================================  =========================
Edge     Interface                                   Pins
=======  ==========================================  =========================
West     Tone input (``in_*``)                       |pins-west|
East     Tone output (``out_*``)                     |pins-east|
South    Register port, ``core_clk``, ``reg_clk``     |pins-south|
         and both resets
North    Test port (``test_mode``, ``scan_*``)        |pins-north|
=======  ==========================================  =========================

The pin placer chose the order inside each edge's region, so it follows no bit
order. The MIMO detector must present its tone outputs at the heights of the
west table, pin for pin, and the consumer takes the tone output at the
heights of the east table. Positions are measured along the edge from the
south-west corner.

.. include:: pins.inc
   :start-after: .. begin west
   :end-before: .. end west

.. include:: pins.inc
   :start-after: .. begin east
   :end-before: .. end east

.. include:: pins.inc
   :start-after: .. begin south
   :end-before: .. end south

.. include:: pins.inc
   :start-after: .. begin north
   :end-before: .. end north

Every output leaves from a register, and every input except the clocks, the
resets and ``test_mode`` enters a register first. The port budgets that the
block was closed against are those of the specification.

==================  ====================  ==============================
Interface           Clock                 Budget outside the block
==================  ====================  ==============================
Tone input          ``core_clk``          450 ps input delay, and 450 ps
                                          output delay on ``in_ready``
Tone output         ``core_clk``          400 ps output delay, and 400 ps
                                          input delay on ``out_ready``
Register port       ``reg_clk``           2.0 ns each way
Test port           ``core_clk``          40% of the period each way
==================  ====================  ==============================

The budgets count from the mean clock arrival at the block's registers
(section Clocks), and they assume that each input is driven by a
``BUFx4_ASAP7_75t_L`` and that each output drives 5 fF. The hand-off
constraints state them against a register whose clock arrives at that mean.

Clocks
------

``core_clk`` runs at 1.0 GHz in the functional mode. Its pin sits on the
south edge at the south-west corner (|pins-core-clk|), where the modem's clock
spine ends. The block's own tree starts at the pin and reaches every
register and SRAM clock pin, so the chip's tree ends at the pin and sees it
as one sink.

The chip's tree must balance that sink against the registers of the MIMO
detector and the consumer with the block's own insertion added. The figure to
balance against is the mean arrival of the block's registers, because the
port budgets count from it. The table gives the tree of the functional mode
at each corner, measured by the project's clock report with no derates, and
the mean arrival that sign-off takes for the port budgets, with its derates.

======  =========================  ========================  =========================  ======================  ============================
Corner  Earliest sink              Register mean             Latest sink                Skew                    Mean arrival at sign-off
======  =========================  ========================  =========================  ======================  ============================
SS      |fig-earliest-func-ss|     |fig-mean-func-ss|        |fig-insertion-func-ss|    |fig-skew-func-ss|      |fig-arrival-core-clk-ss|
TT      |fig-earliest-func-tt|     |fig-mean-func-tt|        |fig-insertion-func-tt|    |fig-skew-func-tt|      |fig-arrival-core-clk-tt|
FF      |fig-earliest-func-ff|     |fig-mean-func-ff|        |fig-insertion-func-ff|    |fig-skew-func-ff|      |fig-arrival-core-clk-ff|
======  =========================  ========================  =========================  ======================  ============================

The specification limits the insertion to 350 ps and the skew to 80 ps. The
Liberty views also carry the tree's shortest and longest path from the pin,
so a chip-level timer that reads them needs no added latency for the block.

In shift mode ``core_clk`` runs at 100 MHz, and the register port's flops take
it through the clock mux, which the tree stage feeds from ahead of the tree's
root through delay buffers, so that they arrive with the rest. The tree then
measures |fig-insertion-shift-ss| of insertion and |fig-skew-shift-ss| of
skew at SS (|fig-insertion-shift-ff| and |fig-skew-shift-ff| at FF).

``reg_clk`` runs at 250 MHz, asynchronous to ``core_clk``, and clocks only the
register port's front end. Its pin lies on the south edge beside the register
port (|pins-reg-clk|). Its mean arrival at sign-off is
|fig-arrival-reg-clk-ss| at SS, |fig-arrival-reg-clk-tt| at TT and
|fig-arrival-reg-clk-ff| at FF. It needs no balancing against ``core_clk``,
because every path between the two clocks passes the register handshake and
two-flop synchronizers. In shift mode the clock mux puts the register port's
flops on ``core_clk``, and ``reg_clk`` clocks nothing.

Resets
------

Each clock domain has its own active-low reset pin, sampled by a two-flop
synchronizer, so both assertion and release act on the domain's clock. The
clock must therefore run while its reset is low. The specification gives the
minimum lengths and what each reset clears.

================  ===========================  ==================================================
Reset             Minimum length               What it does alone
================  ===========================  ==================================================
``core_rst_n``    64 ``core_clk`` cycles and   Clears everything in the core_clk domain: the
                  16 ``reg_clk`` cycles        pipelines, the buffers' busy flags, the tap queue,
                                               the trackers, the configuration, the status and
                                               the tap history's valid flags. ``in_ready`` and
                                               ``out_valid`` are low from the third edge of
                                               ``core_clk`` with the pin low, and ``in_ready``
                                               rises at the third edge after release. A register
                                               access that the core has not yet acknowledged
                                               waits and runs once after the reset, and
                                               ``core_reset`` in STATUS is set
``reg_rst_n``     8 ``reg_clk`` cycles         Resets the register port's front end.
                                               ``csr_ack`` is low from the third edge of
                                               ``reg_clk`` with the pin low. An access in flight
                                               may or may not take effect, and the host's
                                               register master must be reset with this pin
================  ===========================  ==================================================

The core reset's length lets an access that the core acknowledged just before
the reset finish at the port. The full behaviour is in the interface
specification, sections Tone input, Tone output and Around a reset. In test
mode the synchronizers pass the reset pins straight through, and both resets
must be asserted after ``test_mode`` falls, before functional use.

Power
-----

The block has one supply, VDD, at 0.63 V at the slow corner, and its ground,
VSS. Their pins are the top straps of the block's own mesh on M9, which run
nearly the full height of the block.

=====  ================
Rail   Pins
=====  ================
VDD    |pins-vdd|
VSS    |pins-vss|
=====  ================

The chip feeds each rail at the points below, which stand for the package
bumps. The VDD bumps sit at 25 um plus multiples of 50 um in x and y, and the
VSS bumps half a pitch further on, at multiples of 50 um. Each feed point lies
on the rail's M9 strap nearest its bump. The block's static drop was signed
off with ideal supplies at exactly these points, so the chip must connect
every one of them.

.. include:: pins.inc
   :start-after: .. begin feed_points
   :end-before: .. end feed_points

On the workload the block draws |fig-power| at SS, which is |fig-current| on
each rail at |fig-supply|. The block's grid was sized for 100 mW, or 160 mA a
rail (specification, section Power grid), and each instance draws its own
current.

The static drop inside the block, from the feed points to the cells, is
|fig-drop-vdd| on VDD and |fig-drop-vss| on VSS. The drop in the package and
the chip's grid up to the feed points adds to it, because the specification's
limit of 3% a rail covers the sum. The chip's share is therefore what remains
of 3% on the worse rail, |fig-drop-left|.

Routing over the block
----------------------

Signals inside the block are routed on M2 to M7, and M8 and M9 carry its
power mesh. The abstract obstructs |pins-obstructed| over the whole outline,
so no layer is free over the block and the chip routes around it. The chip's
power connects to the M9 straps at the feed points.

Scan
----

The block is fully scanned with eight chains, balanced to within one flop.
In shift mode ``test_mode`` and ``scan_en`` are both high and ``core_clk`` runs
at 100 MHz. ``scan_en`` is also the test enable of every clock gate, so the
gated registers shift too. ``scan_out`` is held low outside test mode.

=====  ===============  ================  =================
Chain  Input            Output            Flops
=====  ===============  ================  =================
0      ``scan_in[0]``   ``scan_out[0]``   |fig-chain-0|
1      ``scan_in[1]``   ``scan_out[1]``   |fig-chain-1|
2      ``scan_in[2]``   ``scan_out[2]``   |fig-chain-2|
3      ``scan_in[3]``   ``scan_out[3]``   |fig-chain-3|
4      ``scan_in[4]``   ``scan_out[4]``   |fig-chain-4|
5      ``scan_in[5]``   ``scan_out[5]``   |fig-chain-5|
6      ``scan_in[6]``   ``scan_out[6]``   |fig-chain-6|
7      ``scan_in[7]``   ``scan_out[7]``   |fig-chain-7|
=====  ===============  ================  =================

The floorplan and scan check traced the chains on the final database and
found |fig-scan-flops| scan flops on them.
The chains run through the inverted outputs of the SDFH flops, and a lockup
latch sits wherever a chain passes between the ``core_clk`` tree and the tree
behind the clock mux, so the pattern generator must take the chain order and
polarity from the hand-off netlist. In test mode the reset synchronizers pass the reset
pins straight through, so the tester controls both resets directly.

Spare cells
-----------

The block carries spare cells for fixes in the metal layers alone. They sit
in clusters of thirteen LVT cells: two INVx2, a BUFx2, NAND2x2, NOR2x2,
NAND3x2, NOR3x2, AO21x2, AO22x2, OA21x2 and XOR2x2, an SDFHx2 scan flop and
the TIELOx1 that holds every spare input low. Each cluster sits on a diamond
lattice of 13 um over the span of the flops in the west, the tap store's
corner and the middle band, so that every flop of these regions has a spare of
each kind within the reach of 15 um that the specification derives (section
Spare cells and ECOs). The channels between the macro columns hold no
cluster.

===========  ========  ======  =================  ====================
Region       Clusters  Spares  Flops (by origin)  Farthest flop from a
                                                  spare of any kind
===========  ========  ======  =================  ====================
West         53        689     5,850              13.5 um
Corner       8         104     635                13.0 um
Middle band  36        468     2,835              13.4 um
Channels     0         0       187                33.0 um
Total        97        1,261   9,507
===========  ========  ======  =================  ====================

The figures are those of the spare check on the final database of run
``release-l`` (in ``signoff-k``), whose spares are 1.9% of its 67,580 placed
cells. Flops in the channels are reported but not held to the reach. No
spare is used.

Every spare is named ``spare_<region>_<NN>_<kind>_<k>`` and is fixed. The
combinational spares and the tie cells are dont_touch, their outputs are open
and their tie nets are ``spare_<region>_<NN>_tie``. The spare flops are
ungated sinks of the ``core_clk`` tree and sit in the scan chains like every
other flop, so the chain lengths above count them. The project's spare check confirms on every build that no spare was moved,
resized or connected to anything but its ties, clock, scan enable and chain,
and that every spare pin has an access point for the router.

Metal-only ECOs
---------------

A late fix that the spares can carry is made in the metal and via layers
alone, on a copy of the signed-off build. The signed-off build and its
scripts stay as they are, so that make still rebuilds the released database.
The fix is first made in the RTL and the testbench, and then written as a
connection list with one change a line, applied in order:

=====================================  ===========================================
Line                                   Change
=====================================  ===========================================
``net NET``                            A new net
``connect INSTANCE/PIN NET``           The pin leaves its net and joins ``NET``
``disconnect INSTANCE/PIN``            The output pin is left open
=====================================  ===========================================

Only spare cells and tie cells may be rewired. A pin of any other cell may
only be an input that moves onto a net created by the same list, which is how
a spare takes over loads. The stage refuses the whole list when a line breaks
this, when an input would be left open, or when a touched net would end with
no driver or with two. It adds, moves and resizes no cell.

For example, a spare buffer is put ahead of two loads of net ``n1`` by

::

   net eco_buffer
   connect spare_west_00_buf_0/A n1
   connect spare_west_00_buf_0/Y eco_buffer
   connect load_a/A eco_buffer
   connect load_b/B eco_buffer

Release 1.3 was such a fix on release 1.2. It rewired 16 spares of four west
clusters and changed the masks of M1 to M6 and V1 to V5 alone (run record
Release 1.3). Releases 1.3.1 and 1.3.2 carry release 1.3's function in
their RTL and are new layouts, so every mask differs from release 1.3's, and
all 1,261 spares are free again. The stage's scripts and release 1.3's connection list stay
in the tree for rebuilding release 1.3, but the head's make does not run
them (section Rebuilding the releases).

Rebuilding the releases
~~~~~~~~~~~~~~~~~~~~~~~

The head builds release 1.3.2: ``make -j4 THREADS=8 handoff`` builds its
database and views, and ``make THREADS=8 signoff`` signs it off with every
own check beside it (runs ``release-l`` and ``signoff-k``). That build
reused the stages of runs ``release-h`` and ``release-k`` whose inputs were
unchanged; the same commands in a fresh checkout with an empty ``build/`` at
commit e05b45c (run ``rebuild-a``) gave a byte-equal final database, DEF,
LEF, netlist and Liberty.
Release 1.3.1 is built the same way at commit 7bd1d64 (runs ``release-h``
and ``signoff-j``). The synthesis stamp holds the thread count
and the checkout's absolute path, so a build repeats exactly only at eight
threads, and a build made in one checkout synthesizes again when used from
another. Releases 1.2 and 1.3 are built together at commit b0d45a2 by the
same two commands, where make rebuilds release 1.2, holds its DEF to the
signed-off one, applies release 1.3's connection list to a copy and signs
off both. The views of each release stand in ``handoff/`` at its own commit.

Timing model
------------

The hand-off views are the GDS, the abstract LEF, the netlist, the Liberty
models and the SPEF of each corner, and the constraints of both modes. Run
|pins-run| wrote the Liberty views |pins-liberty|, the parasitics
|pins-spef| and the constraints |pins-sdc|.

Each corner has a late and an early Liberty view for timing the chip, and a
nominal one for floorplanning and budgets. All three model the functional
mode, with ``test_mode`` and ``scan_en`` low. Shift mode is timed from the
netlist, the SPEF and the shift constraints.

============================  =====================  ======================================
View                          Read with              Arcs
============================  =====================  ======================================
``ussela_pnt_late_SS.lib``    ``read_liberty -max``  Late, with the block's derates
``ussela_pnt_early_SS.lib``   ``read_liberty -min``  Early, with the block's derates
``ussela_pnt_SS.lib``         ``read_liberty``       Nominal, one delay per output arc
============================  =====================  ======================================

TT and FF have the same three views. The late and early views carry the
block's own on-chip variation, 5% on cells and wires and 10% on the SRAMs,
so the chip derates neither (for example with ``set_timing_derate -early 1.0
-late 1.0 -cell_delay`` on the block's instances). Their arcs include the
tree's latency from the clock pins, and they were written without the input
driver, which the chip's own timing supplies. Late paths take the edge that
a ``BUFx4_ASAP7_75t_L`` with 5 fF gives each input pin (61 ps at
``core_clk`` and about 25 ps at the data pins at SS), and early paths an
ideal edge. A pin that the chip drives with a slower edge needs the extra
delay of the block's first stage as margin. The checks of the reset pins
leave out the tree's latency, because the block bounds the resets by a
maximum delay that ignores the clock latency.

Timed in one instance with the block's own budgets, the late and early views
must read no interface more than 1 ps better than the block's own timing at
any corner, and the read-back of every release holds them to that. On the
build of release 1.0 (run ``tmodel-b``) they read at most 0.4 ps better, so
the chip adds no margin for them. The nominal view carries no derate,
because OpenSTA's ``write_timing_model`` sets the derates aside, and gives
each output its latest arrival only. It reads better than the block on every
interface, and a chip that times the block on it adds these margins (run
``tmodel-a``, on the build of release 1.0).

======  =======  =======  ==============  =============
Corner  Setup    Hold     ``core_rst_n``  ``reg_rst_n``
======  =======  =======  ==============  =============
SS      29.1 ps  21.3 ps  222.6 ps        91.5 ps
TT      23.9 ps  14.0 ps  180.7 ps        68.7 ps
FF      20.4 ps  10.9 ps  159.6 ps        56.5 ps
======  =======  =======  ==============  =============

The hand-off constraints give the port budgets as fixed times, for a clock
that reaches the pin as in the block's own timing. Where the chip's clock
reaches the pin later, the budgets move with it. Two instances whose clock
pins share one ``BUFx4_ASAP7_75t_L`` read about 12 ps better on input setup
and output hold at SS for that reason alone, and worse by as much on input
hold and output setup. With the late and early views at FF, such a pair
keeps 11.3 ps of hold at the tone inputs and 22.9 ps at the scan inputs
(run ``release-d``). The block holds its scan inputs to at least 30 ps of
hold at every corner (34.3 ps at FF in ``release-d``), so that they are not
the first inputs to fail when the chip's clock comes late.

The SRAM macros have typical Liberty only. Every path through them is timed
at every corner with that view, 10% on the macros' delays each way and 10%
more on their setup and hold checks, so the model's arcs that touch them are
estimates.

Register map
------------

The register port and its registers are given in the interface
specification, sections Register handshake, Registers, Tap history and
Concurrent requests. The host must reset its register master with
``reg_rst_n`` (section Resets above). Release 1.3 changed two registers,
which releases 1.3.1 and 1.3.2 keep.

==========  =======  ==============================  ==============================
Register    Address  Releases 1.0 to 1.2             Releases 1.3 to 1.3.2
==========  =======  ==============================  ==============================
ID          0x000    0x504E5401                      0x504E5402, bits 7:0 are the
                                                     revision
STATUS      0x002    Bit 6 reads 0                   Bit 6 ``history_overrun``,
                                                     sticky, write 1 to clear
==========  =======  ==============================  ==============================

Software reads the revision in ID bits 7:0 before it uses STATUS bit 6.
``history_overrun`` is set by the seventeenth symbol of a slot (a symbol that
starts without ``in_slot_first`` while POSITION holds symbol 15), whose tap
history overwrites that of the slot's first symbol. Every later metal-only
release that software can see raises the revision.

Known limits
------------

The verdict of run |fig-run| is

   |fig-verdict|

and only SIGNOFF PASS signs the block off. What is open stands in the
sign-off report, section Open items. Besides that:

- Figures that rest on the SRAMs' typical-only Liberty are estimates, among
  them the slack of the read and write paths and the SRAMs' share of the power
  and drop.
- DRC ran on |fig-drc-windows| of the die's windows, and the SRAMs are black
  boxes in DRC and LVS.
- The static drop was computed with ideal supplies at the feed points.
