Scan-input hold on estimated and extracted wires
================================================

The read-back of the release 1.1 candidate (run ``release-c``, record Release
1.1) failed at FF: in the pair of abutted instances the scan inputs read
-1.1 ps of hold, because the block kept only 10.3 ps there and the pair's
shared clock buffer takes about 7 ps. A larger hold margin for the scan
inputs in the global route stage (trial ``route-1.1c``) left the routed
block at 10.2 ps. This record finds why and gives the fix.

Where the 25 ps went (run ``hold-a``)
-------------------------------------

Two OpenROAD sessions timed the scan inputs' hold at FF on the databases of
``release-c``: one as the global route stage does (slow and fast corners,
the flow's functional constraints with scan enable free, wires estimated
from the global route), on ``6_global_route.odb``; one as the final report
does (fast corner alone, scan enable low, the routed block's extracted
SPEF), on ``6_final.odb``. Both take the port delays from the same mean
clock arrival. The worst path of each chain's scan input, in ps:

=====================================================  =========  =========
First flop of the chain                                Estimated  Extracted
=====================================================  =========  =========
``u_ingress.skid_oldest[1]``                           +46.9      +10.3
``layer[0].u_writer.g_slot[3].slot_tone[2]``           +32.1      +12.1
``layer[0].u_correlator.totals[189]``                  +33.7      +16.3
``layer[1].u_tracker.gain_exponent[1][2]``             +57.2      +26.3
``u_engine.divider.product_unit.multiplicand_1[13]``   +73.9      +33.9
``u_equalizer.lanes[0].lane_unit.out_tone[19]``        +94.3      +35.5
``layer[1].u_writer.g_slot[5].slot_tone[25]``          +40.9      +37.0
``layer[1].u_writer.g_slot[1].slot_tone[10]``          +48.9      +41.7
=====================================================  =========  =========

On the worst chain, ``scan_in[3]``, the path is the same three cells in both
sessions, and the difference lies in the wires. The estimate gives the last
buffer (``place8772``) 24.3 fF of load against 12.2 fF extracted, so the
data edge at the flop's scan input has a slew of 110 ps against 55 ps and
arrives 60 ps after the port against 48 ps. The slower edge also lowers the
library's hold time from 4.7 to 1.2 ps. The clock arrives later too on the
estimate (the reference register 181.4 against 147.6 ps, the first flop
203.5 against 176.7 ps), which the port delay follows, so the clock does not
explain the gap. Register-to-register hold paths are short and lose about
6 ps from the estimate to extraction (15.0 ps after the global route
stage's repair, 9.4 ps extracted), while the scan inputs enter at the pins
on the north edge and cross up to half the die to their first flop.

This also explains ``route-1.1c``: with the scan inputs' minimum delay
lowered by 20 ps, the global route stage's hold repair found 203 endpoints
below its 15 ps margin instead of 201, so only two scan inputs fell below
35 ps on the estimates, and ``scan_in[3]``, at +46.9 ps estimated, got no
delay at all. Its routed path had the same three cells as in ``release-c``.

The port delay is not the cause either: the hand-off constraints resolve
the scan inputs' minimum delay at FF to 147.6 ps, the early arrival of the
reference register that the flow's constraints name, so both give the same
number.

Fix
---

The hold of the scan inputs is now judged on the routed block. The ECO
stage, which reads the routed database with its extracted SPEF at the slow
and fast corners, measures the scan inputs' hold in shift mode (where the
same paths have the same reference register within 1.2 ps), and repairs
every scan input below 30 ps: for its hold repair alone, the scan inputs'
minimum delay is lowered by 20 ps under the stage's 10 ps margin. The
30 ps leave room for a chip clock that reaches ``core_clk`` up to 20 ps
later than the budgets assume, on top of the views' own pessimism. The
same repair brings every other endpoint below 10 ps up to the stage's
margin, as before; the stage used to repair only when hold was negative,
and now also when a scan input is below 30 ps.

Trial ``eco-1.1d``
------------------

The changed ECO stage ran on the routed database of ``release-c`` (a copy of
its build folder), followed by the later stages, the views and the
read-back, at eight threads.

::

    scan input hold WNS 8.5 ps, held to 30.0 ps
    [INFO RSZ-0046] Found 6 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -11.500 | -26.593 | u_ingress.skid_oldest[1]$_DFF_P_/SI
    final |       0 |       6 |            0 |    +0.0% |  10.132 |   0.000 | u_equalizer.entry_taps[201]$_DFFE_PP_/SI
    ECO cells: 6
    ECO nets: 12
    router markers 0

On ``scan_in[3]`` the repair put one ``HB4xp67_ASAP7_75t_L`` at the port
(34.8 ps at FF). Figures against ``release-c``:

===========================================  ================  ================
Figure                                       release-c         eco-1.1d
===========================================  ================  ================
Scan input hold at FF, block                 +10.3 ps          +34.3 ps
Hold, functional, SS / TT / FF               +24.3 / +16.8 /   +24.5 / +16.8 /
                                             +9.4 ps           +9.8 ps
Hold, shift mode, FF                         +9.4 ps           +9.8 ps
Setup, functional, SS                        +52.8 ps          +52.9 ps
Logic cells                                  66,404            66,410
Read-back pair, ``scan_in`` hold at FF       -1.1 ps (fails)   +22.9 ps
Read-back pair, worst hold at FF             -1.1 ps           +11.3 ps
Model against block, worst at FF             +0.3 ps           +0.4 ps
===========================================  ================  ================

The hold figures are the flow's final reports, which agreed with sign-off's
within 0.1 ps on ``release-c``. The read-back passed at SS, TT and FF with
both the nominal and the derated views. The trial did not run sign-off; the
release build ``release-d`` rebuilds every stage with the change from an
empty folder and signs it off (record Release 1.1).
