Spare cells on release 1.1's netlist (spare-a to spare-d)
=========================================================

Release 1.2 adds spare cells, placed by the scan stage once its global
placement has given every flop a location (specification, section Spare cells
and ECOs). Before the release build, four trials ran the new scan stage on
the floorplan and power grid of release 1.1's build ``release-d``, whose
netlist release 1.2 keeps. Each started from a copy of ``release-d``'s
``3_grid.odb`` in a folder of its own.

First clusters and the reach (spare-a)
--------------------------------------

The first version took 1% of release 1.1's placed cells, 35 clusters of 19
cells (x1 gates, two SDFHx1, a TIELO and a TIEHI), and spread them over each
region's whole rectangle in proportion to its flops. It placed cleanly
(665 spares, chains of 1,197 and 1,196 flops; this version was not
committed), and ``signoff run --only structure,equiv`` on its placed database
passed with no entry for the spares::

    PASS  structure    7 of 7 items passed, 22 s
    PASS  equiv        6 of 6 items passed, 36 s

The picture of the placement showed clusters in empty rows at the top of the
west, where global placement puts no logic. The wire model of the
specification (run ``wire-12a``, section Cluster pitch) then showed that the
30 um between a flop and its nearest cluster cost 42 to 65 ps at SS, against
a budget of half the +52.9 ps margin. The reach, not the count, had to set
the pitch. The clusters became thirteen x2 gates, a flop and a tie cell on a
diamond lattice over the span of each region's flops.

Kept flops and hold repair (spare-b)
------------------------------------

The lattice of radius 15 um gave 75 clusters (commit eba6683). The spare flops were made
dont_touch after the tree, and the clock tree stage stopped in hold repair::

    [INFO RSZ-0046] Found 3066 endpoints with hold violations.
    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'layer\[0\].u_correlator.totals\[195\]$_DFF_P_/QN'.

The flop whose scan output failed is followed in its chain by a spare flop,
and the resizer takes no load pin of a dont_touch instance, so it found no
load to buffer. The spare flops are left free since: the flow's list of
unused cells holds every scan flop, so no repair resizes one, and their fixed
placement keeps them where they are. A check of the scan stage's database
also showed band clusters 18 to 22 um from their grid points, because the
rows at the band's edges exist only in the channels, and the packing took the
nearest row segment at the grid point's height.

Flops that move after the scan stage (spare-c)
----------------------------------------------

With free flops, rows that reach across the grid point and a lattice radius
of 14 um (not committed), 79 clusters (1,027 spares) went through the tree
and global route. Release 1.1's figures are those of ``place-1.1b``, of
``release-d``'s tree stage and of ``route-1.1b``.

==========================  ==================  =================
Stage                       spare-c             Release 1.1
==========================  ==================  =================
Placement, setup WNS SS     +125.4 ps           +100.8 ps
Tree, after repair          +70.9 ps SS,        +57.7 ps SS,
                            +8.1 ps hold FF     +8.2 ps hold FF
Global route                +18.5 ps SS,        +19.0 ps SS,
                            +15.0 ps hold FF,   +15.0 ps hold FF,
                            overflow 0          overflow 0
==========================  ==================  =================

The distances at placement were not met, though. 244 flops of the three
regions lay more than 16 um from a spare of some kind, up to 25.5 um in the
west. The scan stage had placed at a density of 0.62 and the placement stage
places at 0.55 with routability, so the flops spread further there: the north
part of the west held flops up to 175.5 um high at the scan stage and up to
191.3 um at placement.

The fresh review of the specification (design review record, Q1 to Q8) then
found that 16 um costs up to 28.2 ps on the worse output edge, over half the
margin, and that an SDFHx1 flop alone spends the budget one way.

Final design (spare-d)
----------------------

The reach is 15 um and the lattice radius 13 um, the spare flop is an SDFHx2,
the scan stage places with the placement stage's density and routability,
and a cluster takes the rows nearest its grid point by the distance from the
point to each row segment. A first pass with rows that had to reach across
the grid point left 12 flops beside the tap store's halo 15.6 to 17.4 um
from a spare, since that cluster had gone to rows above the tap store; the
nearest rows by distance cured it. The final pass (commit 58793d7):

===========  ========  =====  ============  ==============================
Region       Clusters  Flops  Span (um)     Worst flop to spare, placement
===========  ========  =====  ============  ==============================
West         53        5,757  45.9 x 83.4,  14.1 um
                              65.2 x 106.4
Corner       8         635    27.0 x 41.9   13.0 um
Middle band  36        2,796  134.7 x 61.6  13.5 um
Channels     0         317                  31.9 um (reported only)
===========  ========  =====  ============  ==============================

It placed 1,261 spares (193.8 um2) in 97 clusters, with chains of 1,201 and
1,200 flops, 68,217 placed cells and +94.5 ps of setup at SS on placement
estimates. The distances were read by a short OpenROAD script of the trial,
the same measure as the spare check's (Manhattan, between cell centres).

Not run on the trials: detailed routing, extraction and sign-off timing, and
the spare check, which was written in parallel and first ran on the release
build.
