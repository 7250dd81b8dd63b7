Hand-off views at three corners and their read-back
===================================================

Run ``handoff-a`` wrote the hand-off views of the routed block of ``eco-i``
(the final database of commit 07bc535) at the slow, typical and fast
corners, with the flow scripts of the working tree on top of that commit, on
2 threads. The same run took the final reports and the clock report at every
corner and read the views back into a top with two instances. Nothing of the
database was rebuilt: every session read the one final database.

Views
-----

Each view and each corner is written in a session of its own. The typical
corner reads the TT Liberty of the same cell files as SS and FF, and the
SRAMs keep their typical view at every corner. The kit has one extraction
rule set, so the three SPEF files hold the same parasitics.

=============================  ===========  ==========================================
View                           Bytes        Contents
=============================  ===========  ==========================================
``ussela_pnt.gds``             154,424,144  Layout, copied from the final GDS
``ussela_pnt.lef``             42,842       Abstract, 263 pins, 213.038 x 243.826 um
``ussela_pnt.v``               11,939,973   Netlist without taps and fill
``ussela_pnt_SS.spef``         149,171,648  Extracted parasitics
``ussela_pnt_TT.spef``         149,171,648  Extracted parasitics
``ussela_pnt_FF.spef``         149,171,648  Extracted parasitics
``ussela_pnt_SS.lib``          206,571      Timing model, functional mode
``ussela_pnt_TT.lib``          206,274      Timing model, functional mode
``ussela_pnt_FF.lib``          206,038      Timing model, functional mode
``ussela_pnt_func_SS.sdc``     87,697       Functional constraints, delays at SS
``ussela_pnt_func_TT.sdc``     87,619       Functional constraints, delays at TT
``ussela_pnt_func_FF.sdc``     87,611       Functional constraints, delays at FF
``ussela_pnt_shift_SS.sdc``    87,091       Shift constraints, delays at SS
``ussela_pnt_shift_TT.sdc``    87,100       Shift constraints, delays at TT
``ussela_pnt_shift_FF.sdc``    87,093       Shift constraints, delays at FF
``reports/ussela_pnt_*.rpt``   18,742 to    Summary, port slack by interface and the
                               40,469       worst setup and hold paths, per mode and
                                            corner
=============================  ===========  ==========================================

The LEF and the Liberty views begin with a comment that names the make
target, the script and the database, so that the copies in ``handoff/``
equal the built files byte for byte. Sign-off's ``rebuilt`` check, run on
scratch copies made by ``make handoff_commit``, passed 4 of 4 items. Apart
from that header, the LEF and the SS and FF Liberty equal the views that the
previous ``make handoff`` wrote from the same database.

The constraints of the sign-off count the port delays from the clock arrival
at one register, which needs the sign-off install. The hand-off SDC now
resolves them at each corner, with the late arrival added to the ``-max``
input delays and the early arrival to the ``-min`` ones, and taken from the
output delays, as OpenSTA reads a reference pin. The arrival depends on the
corner, so each mode has one SDC a corner. The files hold no ``source`` line
and no reference pin. Read with the netlist and SPEF in a plain ``sta``
session, ``ussela_pnt_func_SS.sdc`` gave +27.13 ps of setup and +26.25 ps of
hold, and at SS and FF it gave the same port slack, to 0.1 ps, as the
sign-off constraints on every interface.

The Liberty views are written without any driving cell. A model written with
late and early cell derates of 1.5 and 0.5 came out equal to one without
derates, so ``write_timing_model`` leaves the on-chip variation out and the
arcs are nominal. The Liberty header says so.

Typical corner
--------------

Clock figures from the project's clock report, with the hand-off parasitics
and no derates, and timing from the final report, one corner a session:

====================================  ===========  ===========  ===========
Figure                                SS           TT           FF
====================================  ===========  ===========  ===========
Insertion delay, functional (ps)      309.9        251.7        222.8
Skew, functional (ps)                 77.5         73.9         73.8
Register mean, functional (ps)        265.7        210.2        182.0
SRAM clocks ahead of the mean (ps)    9.7 to 33.1  9.1 to 32.3  9.6 to 33.0
Tap store clock late (ps)             13.3         13.1         12.6
Insertion delay, shift (ps)           338.9        270.7        235.7
Skew, shift (ps)                      106.5        92.8         86.7
Setup WNS, functional (ps)            +27.1        +182.9       +267.4
Hold WNS, functional (ps)             +26.2        +17.5        +10.0
Accumulator loops, functional (ps)    +96.7        +361.8       +498.9
Setup WNS, shift (ps)                 +4814.0      +4849.1      +4870.7
Hold WNS, shift (ps)                  +16.2        +17.5        +10.0
Accumulator loops, shift (ps)         +9096.7      +9361.8      +9498.9
====================================  ===========  ===========  ===========

The SS and FF figures match those of ``eco-i`` and ``signoff-b``, apart
from the shift-mode hold at SS (+16.2 ps against +16.7 ps in the flow's
report of ``eco-i``), which moved with the reference register. The final
report now reads the constraints after the extracted parasitics, as sign-off
does, so its port budgets take the same reference register, and its setup
slack at SS moved from +30.9 to +27.1 ps, the sign-off figure. The shift-mode
skew is over 80 ps at TT as well, for the cause that the pending list gives
for SS and FF. The accumulator loops in shift mode are timed at the 10 ns
shift clock, with scan enable free.

Read-back
---------

The read-back links a top of two instances, one for each component carrier,
abutted east to west, with the clocks, resets and test pins shared and every
other port brought out per carrier. It reads the LEF with the kit's
technology and cell LEFs and, one corner a session, the Liberty and the
functional SDC of that corner. The block's constraints are applied to each
carrier's ports, with the SRAM derates left out, since the SRAMs lie inside
the model. Each corner read, linked and checked clean. The LEF and Liberty
name the same 263 pins, every signal pin lies on the block's edge, and all
514 top ports have a budget. ``check_setup`` lists only the 16 ``scan_out``
ports, which have no arc in the functional model because the block holds
them low outside test mode.

Worst slack at the top against the block's own, in ps, for one carrier (the
two read alike):

==================  ===============  ===============  ===============  ===============
Interface           Setup SS top     Setup SS block   Hold FF top      Hold FF block
==================  ===============  ===============  ===============  ===============
Tone input          +251.1           +214.7           +23.3            +21.8
``in_ready``        +336.7           +346.9           +87.0            +70.8
Tone output         +426.5           +436.8           +47.8            +31.4
``out_ready``       +72.5            +27.1            +52.8            +50.8
Register inputs     +1577.1          +1551.8          +106.1           +99.5
Register outputs    +1839.0          +1836.5          +49.4            +43.1
``scan_in``         +210.0           +165.6           +26.3            +26.4
==================  ===============  ===============  ===============  ===============

At the top the setup and hold arcs of the inputs read up to 45 ps of setup
better than the block does, because the model holds no on-chip variation,
and the output arcs read up to 27 ps of hold better at SS (16 ps at FF),
because the model gives one delay for each output arc, which the hold check
takes too. The model therefore serves floorplanning and budgets at the top,
while timing across the boundary needs the netlist and SPEF, flat. Hold at
TT read +27.6 ps at the top against +17.5 ps in the block.

The read-back was seen to fail on three bad inputs: a Liberty cut in the
middle (STA-0164, syntax error), a LEF whose macro had another name
(ORD-2013, the instances do not link), and an SDC without the budgets of
``out_ready`` (two ports without a budget). Each run ended with exit status 1.

Not read back: the GDS, the netlist, the SPEF and the shift-mode SDC. The
Liberty models the functional mode only, so the shift mode was not timed at
the top. No check of sign-off ran in this run.
