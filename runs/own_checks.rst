Own sign-off checks against planted faults
==========================================

After the sign-off command, ``make signoff`` runs five scripts of the
project: the core_clk insertion and skew report, the SLVT share, the
floorplan and scan check, the scan shift simulation of the hand-off netlist
and the four-state reset simulation. Each of them must be seen to fail on a
bad input of the kind it guards, or a pass from it means nothing. One fault of
each kind was planted, and three in the floorplan check, on the build of run
``eco-i``.

The faults are written as small generators under ``tests/faults``, each
beginning with the words "deliberate test bug". Seven of them stand in the
sign-off configuration's fault list, so the faults check plants them on every
whole run (``faults-a``). A fault in that list is planted in a copy of the
project and its build, so the list damages only the databases that are cheap
to copy, the placed block (46 MB) and the clock tree database (48 MB). The
same damage was applied once by hand to copies of the routed database of
``eco-i`` (284 MB), which is what ``make signoff`` reads (``faults-b``).

Faults of every whole run
-------------------------

``faults-a`` ran ``signoff run --only faults -j 2`` with the fault list added
to the configuration. The faults check first runs each command on a clean
copy, where every one passed (SLVT 0.00%, every floorplan and
scan check passing, insertion 246.5 ps and skew 67.8 ps at FF, eight chains
shifting, four-state PASS).

======================  ====================  =============================================  ==============================
Fault                   Script                Bad input                                      Printed on failure
======================  ====================  =============================================  ==============================
egress_markers_unreset  four-state            patch: the egress output index and markers     ``out_index xxxxxxxxxxx``
                                              lose their reset
slvt_over_limit         SLVT share            24,058 LVT cells of the placed block swapped   ``SLVT share 30.00% is above
                                              to their SLVT twins, 30.00%                    28%``
macro_moved             floorplan and scan    ``u_layer1_buffer1`` 2 um west                 ``FAIL  channel of 10.00 um
                                                                                             before u_layer1_buffer1...``
clock_pin_moved         floorplan and scan    ``core_clk`` pin 40 um east of the corner      ``FAIL  core clock and reset
                                                                                             at the southwest corner``
chain_unbalanced        floorplan and scan    one flop moved from chain 2 into chain 0       ``FAIL  chains balanced within
                                                                                             one flop``
late_clock_pin          clock report          six HB4xp67 buffers in front of the clock      ``core_clk misses 2 limits``
                                              pin of ``u_egress.out_valid``, fast corner,
                                              placement parasitics
chains_crossed          scan shift            the middle flop of chain 3 takes its scan      ``chain 3 does not shift``
                                              input from chain 5, in the hand-off netlist
======================  ====================  =============================================  ==============================

All seven were caught::

    PASS  faults       7 of 7 items passed, 267 s

The lines that each planted copy printed:

.. code-block:: text

    FAIL at 11.0 ns: in_ready 0 out_valid 0 out_sym_first x out_slot_first x out_burst_end x out_index xxxxxxxxxxx scan_out 00000000
    FAIL 315 samples or checks failed
    FAIL four_state: see build/four_state/four_state_ussela_pnt_elaborated.log

    SLVT 30.00% (24058 of 80191 cells) in build/flow/placed.odb
    Error: slvt_share.tcl, 28 SLVT share 30.00% is above 28%

    FAIL  channel of 10.00 um before u_layer1_buffer1.u_macro
    FAIL  channel of 14.00 um before u_layer1_buffer2.u_macro
    FAIL  no cell inside a macro halo of 2 um (661 found)

    FAIL  core clock and reset at the southwest corner on the south edge between 0.0 and 5.0 um core_clk

    FAIL  chains balanced within one flop (1459 1458 1456 1457 1457 1457 1457 1457)

    insertion delay 400.4 ps at u_egress.out_valid$_SDFFE_PP0P_/CLK
    skew 221.7 ps
    FAIL  insertion delay 400.4 ps above 350.0 ps
    FAIL  skew 221.7 ps above 80.0 ps

    FAIL chain 3 does not shift 1457 clocks inverted from scan_in[3] to scan_out[3]
      scan_out[3] repeats scan_in[5] after 1457 clocks, inverted
    FAIL scan_shift: see build/scan/scan_shift_ussela_pnt.log

The check took 267 s of wall time on two threads, with 1.5 GB at most. A
repeat with the generators as committed (``faults-c``) caught the same seven
in 252 s. The
scan shift simulation takes most of it, because Verilator builds the
hand-off netlist twice, for the clean and the planted copy (about 115 s
each). Every whole run of ``make signoff`` repeats this time.

The clock fault times the clock tree database at FF, where the clean tree
has 12 ps of skew margin on placement parasitics (73.1 ps at SS, 6.9 ps of
margin). A rebuilt tree whose skew on placement parasitics passes 80 ps at
FF fails the clean copy, and then the faults check fails without any fault.

Faults on the routed database
-----------------------------

``faults-b`` applied the same generators, through ``FAULT_ODB``, to three
scratch copies of ``build/flow/6_final.odb`` of ``eco-i`` and ran each
script as ``make signoff`` runs it. The floorplan copy took all three
floorplan faults at once, and the clock report read the SS parasitics of the
hand-off views. OpenSTA warned that the SPEF no longer matched the register's
clock pin, which the fault had put on a new net, so the inserted buffers were
timed without wire.

==================  ===================================================  ============================================
Script              Command                                              Printed on failure
==================  ===================================================  ============================================
clock report        ``CLOCK_ODB=clock.odb CLOCK_CORNER=slow``            ``FAIL  insertion delay 600.3 ps above
                    ``CLOCK_MODE=func``                                  350.0 ps``, ``FAIL  skew 367.9 ps above
                    ``CLOCK_SPEF=build/handoff/ussela_pnt_SS.spef``      80.0 ps``
                    ``openroad ... scripts/clock_report.tcl``
SLVT share          ``SLVT_ODB=slvt.odb openroad ...``                   ``SLVT 30.00% (26022 of 86740 cells)``,
                    ``scripts/slvt_share.tcl``                           ``SLVT share 30.00% is above 28%``
floorplan and scan  ``CHECK_ODB=floorplan.odb openroad ...``             five FAIL lines, as in ``faults-a``, with
                    ``scripts/check_floorplan.tcl``                      5,353 cells in the moved macro's halo, then
                                                                         ``5 floorplan or scan checks failed``
==================  ===================================================  ============================================

Each exited with status 1, after 45 s, 6 s and 34 s. These runs are recorded
here once and are not part of a whole run. The scan shift and four-state
faults of ``faults-a`` already use the inputs that ``make signoff`` gives
those scripts.

What was not done
-----------------

The clock report was not planted in shift mode or at the typical corner. In
shift mode it already fails on the real layout (106.5 ps of skew at SS,
listed as pending). The four-state fault covers the output markers, not
``in_ready`` or ``csr_ack``, and the scan shift fault covers crossed chains,
not a chain order whose lengths disagree with the netlist. No fault plants a
missing input or tool, for which every script has its own stop. The clean
four-state run reports its 32 output beats with unknown tones, which the
simulation does not check, since it holds only control outputs to known
values.
