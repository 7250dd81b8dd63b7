Placement after pipelining the estimation arithmetic
=====================================================

Run ``place-c`` took the RTL of commit c8d3b49 through synthesis, floorplan,
power grid, scan and placement with the flow of commit 81200ed, on 4 threads
in 10 min 23 s.

Cause and fix
-------------

In ``trial-b`` every failing endpoint lay in the tracker and deriver
arithmetic. The worst path, into ``u_deriver.product_unit.partial``, crossed
31 gate stages of one partial product with little wire delay. The serial
multiplier's partial products and the reciprocal's products each got a
register stage, and an operation register now stands between each sequencer
and its multiplier, with the sequencers adjusted so that the arithmetic stays
bit-exact. The rounding shifts were never on a failing path (+150 ps or
better). The bench passes on the new RTL with
``drain_cycles`` 6,701 (6,684 before), since the tracker and deriver take a
few cycles more per symbol.

Figures
-------

==========  ========  ========  ========  ===========  ==========
Run         Cells     WNS (ps)  TNS (ns)  Loops (ps)   Hold (ps)
==========  ========  ========  ========  ===========  ==========
trial-b     79,444    -194.8    -24.6     +156.8       +19.6
place-c     81,104    +73.8     0.0       +126.7       +19.2
==========  ========  ========  ========  ===========  ==========

The worst path now runs inside the tracker's reciprocal, from
``layer[1].u_tracker.divider.coarse_2[31]`` to ``divider.table_seed[7]``, with
+73.8 ps. The register port paths have about +276 ps. The accumulator loops
lost 30 ps against ``trial-b`` with the different placement, and keep
+126.7 ps on LVT. Utilization after placement is 57%.

.. image:: pictures/placed.png

Not run: the clock tree, routing and every check after placement.

Later runs on the same flow
---------------------------

Three more runs in the same way followed the remaining paths. A registered
seed in the reciprocal moved the table lookup out of the normalization stage,
an operation register in the deriver took its operand select off the
multiplier's path, and the serial multiplier now reduces each slice to
carry-save rows before its adder. ``place-f`` is the RTL of commit
6901bac, the latest. Runs ``place-e`` and ``place-f`` read the flow files of
the working tree, which already held uncommitted edits of the clock-tree stage
to the constraints and the library setup.

==========  ========  ========  ========  ===========  ==========
Run         Cells     WNS (ps)  TNS (ns)  Loops (ps)   Hold (ps)
==========  ========  ========  ========  ===========  ==========
place-d     80,617    +6.6      0.0
place-e     80,792    +94.9     0.0       +137.8       +19.4
place-f     80,146    +78.0     0.0       +141.1       +19.2
==========  ========  ========  ========  ===========  ==========

In ``place-f`` the tracker's worst path ends at the multiplier's third stage
with +78.0 ps, the deriver's has +109.0 ps and the reciprocal's +197.1 ps.
The same logic placed between +74 and +116 ps from run to run. The
synthesized cell count rose from 81,616 to 89,761, almost all in buffers
that placement removes again. The tracker takes 232 cycles per symbol and
the deriver 119 for both TRPs, inside the specification's budgets of 400 and
150, and ``drain_cycles`` is 6,709.
