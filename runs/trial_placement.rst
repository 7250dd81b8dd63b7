Trial placement, lane count and first timing
============================================

Run ``trial-b`` took the RTL of commit 0a10fdb (L = 1) through synthesis,
floorplan, power grid, scan stitching and placement with ``make flow_ci`` on
8 threads, in 8 min 37 s. Run ``trial-a`` had gone the same way an hour
earlier, on RTL from before the tracker and deriver were made serial.

Cell count and L
----------------

The synthesis of ``trial-b`` gave 81,616 cells, of which 10,805 are flops
(``1_synth_stat.txt``), and 27,348 um2 including the macros. The first
whole-top synthesis at L = 2, run by hand in Yosys on the RTL as it stood at
17:27, gave 66,651 generic cells, with the equalizer at 21,363. The lane
alone is about 10,000 cells, as the plan expected. Every other unit came out
above its estimate: each tracker at about 11,000 against 4,500, the deriver
at about 9,800 against 3,000 and each correlator at about 5,700 against
2,000. Both lane counts therefore lie above the planned 49,000 placed cells,
and L = 1 lies nearer, so the block is built with L = 1. The drain then takes
3,176 cycles, and the workload's ``drain_cycles`` is 6,684 (the burst-end
symbol, drained after the one before it), inside the 8,920-cycle period.

Floorplan
---------

With 54% starting utilization the flow made a core of 208.4 x 238.7 um
(1.145:1), 49,738 um2, larger than the plan's 198 x 227 um because the cell
area is larger. The macros went where the plan puts them, the layer 0 row in
MX flush with the north edge and the layer 1 row and the tap store in R0 flush
with the south edge. Placement reached 57% utilization. Density averages 45%
in the west region and 43% in the middle band, with a peak of 60%, and the
placer's routability estimate ended at 0.93 weighted congestion against its
1.01 target.

.. image:: pictures/trial_placed.png

Timing
------

At the slow corner with ideal clocks, 5% OCV, 10% on the SRAMs and 30 ps of
uncertainty, ``trial-b`` misses setup by 194.8 ps, with a TNS of -24.6 ns over
about 280 endpoints. Every failing endpoint lies in the tracker and deriver
arithmetic. The worst is ``u_deriver.product_unit.partial``, whose path
crosses 31 gate stages of a partial product with little wire delay, so the
cause is logic depth and the fix belongs in the RTL (more pipelining of the
serial multiplier and the reciprocal). Hold at SS is +19.6 ps.

The accumulator loops close on LVT with +156.8 ps, the worst from
``layer[1].u_correlator.cluster_sum_am_i[0]`` to ``[1]``::

    layer[1].u_correlator.cluster_sum_am_i[0]$_DFF_P_/QN (SDFHx1)   109.7
    _087554_/Y (OR2x2_ASAP7_75t_L)                                   588.5
    _087556_/Y (AND2x2_ASAP7_75t_L)                                  685.3
    layer[1].u_correlator.cluster_sum_am_i[1]$_DFF_P_/D              790.1

==============  ==========  ===========  ==========  ============  ==========
Run             Cells       WNS (ps)     TNS (ns)    Loops (ps)    Hold (ps)
==============  ==========  ===========  ==========  ============  ==========
``trial-a``     88,057      -205.3       -173.4      +174.8
``trial-b``     81,616      -194.8       -24.6       +156.8        +19.6
==============  ==========  ===========  ==========  ============  ==========

Scan and checks
---------------

The scan script swapped every flop to SDFH and stitched eight chains of 1,350
or 1,351 flops, with 82 flops on the clock-mux tree and one lockup latch.
``signoff run --early`` on the placed database passed lock, placement, sdc,
constrained and exceptions (SIGNOFF PARTIAL, 1 min 24 s), and the project's
floorplan and scan check passed. The SLVT share is 0%.

Not run: clock tree, routing, IR drop and hold repair in shift mode.
