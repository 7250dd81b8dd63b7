Ussela-PNT sign-off report
==========================

.. include:: signoff_figures.inc

Ussela-PNT is hardened as one flat ASAP7 block, ``ussela_pnt``, at 1.0 GHz
with six 256x256 symbol buffers and one 256x64 tap store. This report gives
the figures of one whole sign-off run of the routed block, run |fig-run| at
commit |fig-commit|, against the targets of the specification. The tables are
generated from that run's outputs, the sign-off command's report and the
flow's own reports, by the command below::

   python3 scripts/signoff_report.py --run NAME --commit SHA

which writes the tables and the figures that the integration notes use. The
run signed off release 1.3.2 with the block's configuration on build
``release-l``, whose stages up to placement were built from an empty folder
in run ``release-h`` and whose tree and routes are those of run
``release-k`` (README, Status). The reports of release 1.0 (run
``release-1.0`` on build ``release-b``), release 1.1 (run ``release-1.1d`` on
build ``release-d``), release 1.2 (run ``release-1.2`` on build
``release-f``), release 1.3 (run ``signoff-i`` on build ``eco-13a``) and
release 1.3.1 (run ``signoff-j`` on build ``release-h``) stand at commits
6208c03, 89a84ea, f9ba0e3, b0d45a2 and 7bd1d64. The command
fails on a line of a report that it cannot parse and on a report that lacks a
section. A figure that the run did not produce is written as "not reported",
and the command then lists it and exits with an error unless
``--allow-missing`` is given. Every table names the run and commit it came
from, and each one says which report it was read from.

Verdict
-------

The sign-off command judged the run as follows (the line is composed from the
status of every check in its report):

   |fig-verdict|

Only SIGNOFF PASS from a whole run signs the block off. SIGNOFF OPEN means
that every failing item stands in the pending list with its figure and
reason, and the block is then not signed off. The section Open items below
lists what failed in this run.

Accumulator loops
-----------------

Each correlator accumulator takes a new term every cycle and is one register
deep, so its 26-bit complex add, saturation and cluster-start load must close
as a one-cycle loop with no timing exception. The flow times the loop
registers (``cluster_sum_*`` of both correlators) on the final database with
extracted parasitics and reports the worst slack at each corner. The
specification allows SLVT on the loop where it is needed.

.. include:: signoff_figures.rst
   :start-after: .. begin accumulators
   :end-before: .. end accumulators

Clock tree
----------

The specification limits the insertion delay of ``core_clk`` from the corner
pin to 350 ps and its skew to 80 ps at every corner, counting every sink with
the SRAM clock pins. The project's clock report measures both in each mode on
the final database with the hand-off parasitics. The SRAM clocks are
scheduled ahead of the register mean on purpose, to give the read paths
time, and the table gives the spread of those offsets over the seven macros.

.. include:: signoff_figures.rst
   :start-after: .. begin clock_tree
   :end-before: .. end clock_tree

In shift mode the register port's flops take ``core_clk`` through the clock
mux, which adds the mux and the muxed subtree to their arrival. Their skew
against the rest of the tree is what the shift rows show. The functional rows
are the ones that the chip's clock tree has to balance (see the integration
notes, section Clocks).

Setup and hold
--------------

Sign-off times every mode at SS, TT and FF on its own extraction, with 5% OCV
on cells and nets, 30 ps of setup and 8 ps of hold uncertainty, and 10% on
the SRAM instances' delays and 10% more on their setup and hold checks,
because their Liberty is typical only. The tightest hold at an SRAM input is
+12.7 ps at FF, on the write data of ``u_layer1_buffer0``, by the project's
SRAM window script on the same database and constraints. Its window, from
each SRAM's read and input paths at SS and FF, runs from 20.5 to 177.9 ps
ahead of the register mean at SS, and every SRAM clock lies inside its own
range (15.7 to 36.2 ps ahead).

.. include:: signoff_figures.rst
   :start-after: .. begin slack
   :end-before: .. end slack

Shift mode runs at 100 MHz, so its setup slack is large. The worst path of
each check follows.

.. include:: signoff_figures.rst
   :start-after: .. begin worst_paths
   :end-before: .. end worst_paths

The flow's own reading of the final database is given beside sign-off's for
comparison. It uses the same constraints with scan enable free and its own
extraction, and its reference pin for the port delays lies a little earlier
than sign-off's, so its figures differ somewhat from sign-off's.

.. include:: signoff_figures.rst
   :start-after: .. begin flow_timing
   :end-before: .. end flow_timing

Port registers
--------------

The port budgets of the specification count from the mean clock arrival of
each clock, so a port register that is clocked far from that mean eats into
its neighbour's budget. Sign-off holds every register on a port path within
its limit of the mean at each corner.

.. include:: signoff_figures.rst
   :start-after: .. begin port_registers
   :end-before: .. end port_registers

In shift mode every port is on ``core_clk`` at 100 MHz, so the limit scales
with the longer period. The register port's flops then sit behind the clock
mux and are the latest of the port registers.

Clock slew
----------

The sign-off command's clocks check reads the slew at the clock pins of the
registers and the lockup latch (9,605 pins in each mode) at the typical
corner against the kit's 60 ps. It does not read the SRAM clock pins, the
clock gates, the clock mux or the tree buffers, and the constraints set no
clock-path slew limit of their own.

.. include:: signoff_figures.rst
   :start-after: .. begin clock_slew
   :end-before: .. end clock_slew

The project's clock report reads every pin of both trees by kind, in both
modes at SS, TT and FF, and fails where a pin reads above 82.4 ps at SS,
release 1.3's worst (specification, section Clock-pin slew beyond the
registers). In this run it passes in both modes:

.. include:: signoff_figures.rst
   :start-after: .. begin clock_tree_slew
   :end-before: .. end clock_tree_slew

On release 1.3.1's routed block (run ``signoff-j``) the same report fails
in both modes with eight pins over, the worst 159.6 ps at the output of
``u_layer1_buffer2``'s SRAM clock gate.

Power and workload
------------------

Power is computed on the final netlist with the activity of the bench's
workload run, which feeds one full slot and two symbols of the next at the
full ingress rate. The same run gives the two throughput figures of the
specification.

.. include:: signoff_figures.rst
   :start-after: .. begin power
   :end-before: .. end power

The SRAM macros take the largest part of the total, and that part rests on
their Liberty and on the power that the specification adds for each macro,
so the total is an estimate. The grid was sized for 100 mW.

Static drop
-----------

The static drop is computed at the workload's power at the slow corner, with
ideal supplies at the feed points that stand for the package bumps. The
specification allows 3% of the supply on each rail.

.. include:: signoff_figures.rst
   :start-after: .. begin drop
   :end-before: .. end drop

The chip's own drop up to the feed points comes on top of these figures (see
the integration notes, section Power).

DRC, routing and LVS
--------------------

The router's checker runs afresh on the final database, and a trace of every
wire finds opens and shorts. The DRC deck runs on the streamed GDS, and LVS
traces the GDS's metal and vias to the cells' pins.

.. include:: signoff_figures.rst
   :start-after: .. begin drc_lvs
   :end-before: .. end drc_lvs

The deck runs on a sample of the die's windows, drawn by sign-off, and not on
the whole die. The markers of the rules that stock ASAP7 blocks also break
are counted but not judged, as sign-off does for ASAP7.

Threshold flavours
------------------

SLVT is limited to 28% of the cells for the handset's leakage budget. The
flow keeps SLVT out of repair, and the clock tree's buffers are the only
SLVT cells.

.. include:: signoff_figures.rst
   :start-after: .. begin slvt
   :end-before: .. end slvt

Outline and utilization
-----------------------

The outline is fixed by 54% starting utilization of the frozen netlist, and
the specification limits its aspect ratio to 1.15:1. The project's floorplan
and scan check holds the final database to the floorplan of the
specification (macro places and orientations, channels, pin sides, routing
layers) and traces the scan chains.

.. include:: signoff_figures.rst
   :start-after: .. begin outline
   :end-before: .. end outline

Open items
----------

The table lists every item that failed in the run, in the sign-off report or
in the project's clock reports, and whether the pending list holds a row for
it. A pending row whose item passed is listed too, because it must then be
removed.

.. include:: signoff_figures.rst
   :start-after: .. begin open_items
   :end-before: .. end open_items

The project's own read-back of the hand-off views is not a check of the
command, so it is not in the table. On the views of ``release-l`` it passed
at SS, TT and FF: the late and early Liberty views read no interface more
than 0.4 ps better than the block in one instance.

The project's spare check is not a check of the command either. On the
final database it found the 1,261 spares of the scan stage in 97 clusters,
none used, each unmoved, unresized, fixed and on its ties, clock, scan
enable and chain. Every flop of the three regions lies within the reach of
15 um of a spare of each kind. It read an access point for the router at
each of 4,074 spare pins.

===========  ========  ======  ============  ===========================
Region       Clusters  Spares  Flops         Farthest flop from a spare
                               (by origin)   of any kind (um)
===========  ========  ======  ============  ===========================
West         53        689     5,850         13.5
Corner       8         104     635           13.0
Middle band  36        468     2,835         13.4
Channels     0         0       187           33.0, not held to the reach
===========  ========  ======  ============  ===========================

The project's clock report holds every pin of both trees to 82.4 ps at SS
(section Clock slew); in this run every pin reads at most 71.1 ps.

The pending list gives each open item's figure and reason:

.. include:: signoff_figures.rst
   :start-after: .. begin pending
   :end-before: .. end pending

Known limits
------------

- The SRAM macros have typical Liberty only. Every path through them, the
  read buses into the lane and the write data from the writers, is timed with
  that view, 10% on the macros' delays and 10% more on their checks, so those
  slacks are estimates. Their power is
  also an estimate.
- DRC runs on |fig-drc-windows| of the die's windows, not on the whole die.
  The SRAMs are black boxes in DRC and LVS, taken as their LEF pins.
- The kit has no LVS deck, so LVS finds opens, shorts and missing labels by
  tracing metal and extracts no device.
- Clock pin slew is judged at the typical corner only.
- Power leaves glitches out, because the activity comes from a simulation
  without cell delays.
- The scan shift simulation and the four-state reset simulation, which the
  sign-off target also runs, print their results to the console only, so
  this report does not carry them. Their results stand in the run's record.

Figures not reported
--------------------

.. include:: signoff_figures.rst
   :start-after: .. begin not_reported
   :end-before: .. end not_reported
