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
multiplier's partial products, the reciprocal's products and the rounding
shifts each got a register stage, with the sequencers adjusted so that the
arithmetic stays bit-exact. The bench passes on the new RTL with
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
