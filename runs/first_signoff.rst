Detailed route and the first whole sign-off
============================================

Run ``route-h`` took the RTL of commit 6901bac through every stage of the
flow of commit 45b73e2 on 8 threads, from synthesis to detailed routing.
On placement parasitics the tree gave 344.8 ps of insertion and 73.1 ps of
skew at SS, and global route had no overflow, with setup +4.8 ps at SS and
hold +14.7 ps at FF after repair. Detailed routing took 40 min 41 s and
ended with no router markers. Sign-off then ran whole on it (``signoff-a``),
a shift-mode ECO followed (``eco-i``), and sign-off ran whole again
(``signoff-b``).

.. image:: pictures/routed.png

Routed timing
-------------

The flow's own extracted timing of ``route-h``, functional mode with scan
enable free:

=========  ==========  ==========
Corner     Setup (ps)  Hold (ps)
=========  ==========  ==========
SS         +31.7       +17.1
FF         +276.7      +2.6
=========  ==========  ==========

The worst setup path at SS runs from ``out_ready`` through the egress's
enable logic into ``u_egress.out_tone0[22]``::

                      400.0  675.5 v input external delay
     1    5.9   22.9    9.4  684.9 v out_ready (in)
    26   19.5   97.4   68.0  864.7 v _095258_/Y (OR2x2_ASAP7_75t_L)
    15   11.4  157.3  106.7  971.4 ^ _103586_/Y (NAND2x1_ASAP7_75t_L)
    42   29.9   89.5   73.2 1044.7 ^ place7291/Y (BUFx5_ASAP7_75t_L)
                38.3    0.0 1132.1 v u_egress.out_tone0[22]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                              31.7   slack (MET)

Global route used 37.4% of M2, 37.3% of M3 and under 18% above, with no
overflow on any layer. The map shows the load spread over the west region and
the middle band with no hot spot.

.. image:: pictures/routed_congestion.png

The accumulator loops kept
96.7 ps at SS and 499.0 ps at FF. Setup gained 27 ps from global route
(+4.8 ps) to the extracted layout.

First whole sign-off
--------------------

``signoff-a`` (commit 38b70ac) failed on six checks. Its findings and what
was done about each:

=====================  =====================================================  =========================================
Check                  Finding                                                Cause and fix
=====================  =====================================================  =========================================
lvs, drc, routing      11 database shapes missing from the GDS, 29,578        The ECO stage extracted parasitics and
                       V1.M2.EN.2 markers, corner spacing on M2 and M3,       then wrote the database, and extraction
                       29,169 router violations                               drops the router's patches. Extraction
                                                                              now runs in a session of its own. The
                                                                              same block written without it passed
                                                                              lvs (run ``lvs_b``).
structure              ``csr_wdata[31]`` is never read                        No writable register has bit 31. Listed
                                                                              under [[allow]] with that reason.
slack                  Hold in shift mode at SS, TT and FF, worst -49.7 ps    The register port's flops take core_clk
                       at FF from ``csr_wdata[16]`` to                        through the clock mux about 120 ps after
                       ``u_bridge.request_wdata[16]``, 75 endpoints at FF     the mean arrival, which the port delays
                       (their D pins from the ports and from                  count from. The flow saw none of it,
                       ``u_registers.read_data``)                             because OpenSTA passes no clock edge
                                                                              through a clock gate whose test enable
                                                                              is held at 1, so its shift-mode reading
                                                                              left every gated register untimed. The
                                                                              ECO stage now times shift mode with scan
                                                                              enable free.
electrical             12 pins over the 320 ps slew limit at FF, all on       Repaired by the ECO stage.
                       one net of 43 loads driven by a BUFx10
=====================  =====================================================  =========================================

Every other check passed: lock, size, design, bench, coverage, gatesim,
equiv, rtl, crossings, placement, macros, grid, corners, parasitics, clocks,
sdc, constrained, exceptions, power and ir. Mutants stayed open at 25 of 30.
Its figures, all from ``signoff-a``: setup slack +28.0 ps at SS, hold
+7.6 ps at FF in the functional mode, clock latency 257 ps at SS, power
23.4 mW on the workload, static drop 1.33% (8.4 mV), 86,545 placed cells,
utilization 58.4%.

ECO
---

``eco-i`` read the routed database with its extracted parasitics and the
shift-mode constraints, with scan enable free::

    routed, shift mode slow: setup WNS 4813.8 ps TNS 0.0 ps, hold WNS -49.3 ps TNS -2013.9 ps
    routed, shift mode fast: setup WNS 4870.6 ps TNS 0.0 ps, hold WNS -58.4 ps TNS -2590.9 ps
    [INFO RSZ-0046] Found 105 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 194 hold buffers.
    ECO cells: 195
    ECO nets: 390

The flow's reference pin for the port delays lies 13 ps earlier than
sign-off's, so it repairs a few more endpoints than sign-off failed.

After the ECO the flow's extracted timing read:

=============  ==========  ==========
Mode, corner   Setup (ps)  Hold (ps)
=============  ==========  ==========
func, SS       +30.9       +26.2
func, FF       +276.0      +10.0
shift, SS      +4814.0     +16.7
shift, FF      +4870.7     +10.0
=============  ==========  ==========

The ECO's detailed route took three iterations (188, 30 and 0 violations)
and ended with no router markers.

Second whole sign-off
---------------------

``signoff-b`` ran every group on the layout of ``eco-i``, in both modes at
SS, TT and FF::

    SIGNOFF OPEN ussela_pnt (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ===============  ===============
Figure                      ``signoff-a``    ``signoff-b``
==========================  ===============  ===============
Setup slack, func SS        +28.0 ps         +27.1 ps
Hold slack, func FF         +7.6 ps          +10.0 ps
Hold slack, shift FF        -49.7 ps         +10.0 ps
Hold slack, shift SS        -36.5 ps         +26.2 ps
DRC violations              31,626           0
Router violations           29,169           0
Power on the workload       23.4 mW          23.4 mW
Static drop, worst rail     1.33%            1.33% (8.4 mV)
Placed cells                86,545           86,740
Utilization                 58.4%            58.4%
==========================  ===============  ===============

The only open item is the mutant bar (25 of 30 caught), which stands in the
pending list. DRC ran the deck on 110 of the die's 550 windows, as sign-off
does by default, and the markers of the 16 rules that stock blocks also
break were not judged.

Own checks
----------

On the same layout and its hand-off views, first by hand and then by
``make signoff`` as a whole (``signoff-c``, commit 56af34e), which rebuilt
nothing, read SIGNOFF OPEN with 28 checks passed (the figures matched
``runs/signoff.csv``) and then ran the scripts below with the same results.
The target ends with an error, as it must while the shift-mode skew misses:

- Clock report: functional mode 309.9 ps of insertion and 77.5 ps of skew at
  SS, 222.8 ps and 73.8 ps at FF, with the SRAM clocks 9.7 to 33.1 ps ahead of
  the register mean at SS and the tap store's 13.3 ps behind it. Shift mode
  338.9 ps and 106.5 ps at SS, 235.7 ps and 86.7 ps at FF, over the skew limit,
  because the register port's flops take ``core_clk`` through the clock mux.
  Listed in the pending file.
- SLVT share 0.18% (157 of 86,740 cells, all clock tree buffers).
- Floorplan and scan targets: every check passes, and no signal wire lies
  above M7.
- Scan shift through the eight chains of the hand-off netlist, then a return
  to functional mode: passes (139 s).
- Four-state simulation: no control output unknown from the third edge of
  each reset.

Not checked
-----------

The SRAMs have typical-only Liberty, so paths through them are estimates.
The shift-mode hold repair of the tree stage missed the gated registers for
the same reason as the flow's reading above, which is why the ECO was needed.
That stage still holds scan enable at 1, and changing it reruns the flow from
the tree.
