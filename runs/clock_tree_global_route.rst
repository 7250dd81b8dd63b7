Clock tree and global route
===========================

Run ``route-g`` took a placement of the RTL as it stood in the working tree
at about 21:00, between commits c8d3b49 and 6901bac, through the clock tree
and global route stages of commit dc049bd, with the congestion map added to
the global route stage. Detailed routing was not started.

Clock tree
----------

The tree was built on M5 wire estimates with the SRAM clock pins taken off
the register tree while it was built. On placement parasitics the project's
clock report gave::

    core_clk at slow, parasitics from placement, 11388 sinks
    insertion delay 369.8 ps at u_equalizer.lanes[0].lane_unit.out_tone[7]$_DFF_P_/CLK
    skew 69.0 ps
    SRAM u_layer1_buffer0.u_macro/clk 307.1 ps, 40.4 ps ahead of the register mean
    FAIL  insertion delay 369.8 ps above 350.0 ps

At the fast corner the insertion was 236.6 ps and the skew 47.9 ps. The
insertion exceeds the cap by about 20 ps against the 300 ps of the plan's
stage-by-stage estimate. The latest sink is a lane output register in the
middle band, the sink farthest from the southwest pin, so the buffered feed
toward the sinks' centroid that the plan asks for is the next thing to add.
The SRAM clocks arrive 12 to 40 ps ahead of the register mean, inside the
plan's window.

Global route
------------

Global route finished with no overflow on any layer, 721,273 um of wire and
usage of 36.8% on M2, 36.3% on M3 and below 17% above. M7 is nearly unused
by signals. After repair on global-route parasitics:

=========  ==========  ==========
Corner     Setup (ps)  Hold (ps)
=========  ==========  ==========
SS         +17.9       +14.9
FF         +302.6      +5.2
=========  ==========  ==========

.. image:: pictures/global_route_congestion.png

Not run: detailed route, GDS, the hand-off views and sign-off.
