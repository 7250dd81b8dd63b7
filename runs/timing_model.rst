Timing models that bound the block's own timing
===============================================

Run ``tmodel-b`` wrote a late and an early Liberty view of ``ussela_pnt`` at
SS, TT and FF from the routed block of ``release-b`` (final database and
hand-off parasitics built at commit afd14f7). It used ``flow/views.tcl``,
``tests/integration`` and ``scripts/model_compare.tcl`` of the working tree
on top of commit 40e2fe1, whose flow setup and constraints are those of
afd14f7. Run ``tmodel-a`` measured the nominal views of the release in the
same way. Every session ran on 4 threads in a scratch folder that reads the
release build and writes its own views. Rewritten there, the nominal Liberty
views at all three corners and the TT and FF functional timing reports came
out byte for byte equal to those of ``release-b``.

How the models are compared
---------------------------

The block's own timing is the functional timing report that ``make
handoff`` writes per corner, with the routed netlist, the SPEF, 5% OCV, 10%
on the SRAMs and the port budgets of the specification. Its table of worst
slack per interface is the reference.

The models are timed in one carrier (``tests/integration/one_instance.v``)
by the read-back script, with the hand-off constraints of the same corner, a
``BUFx4_ASAP7_75t_L`` on every input and 5 fF on every output, as the block
has them. ``scripts/model_compare.tcl`` sets the two tables side by side and
fails where a model reads more than 1 ps better than the block, where a
report line does not parse or where a file is missing.

The pair of carriers in ``make readback`` is not used for the comparison.
Its two clock pins share one driver, which takes 38.4 ps at SS against
26.0 ps for one carrier, so the clock reaches each pin about 12 ps later than
in the block's own timing. The budgets of the hand-off constraints are fixed
times, so the pair reads that much better on input setup and output hold
whatever the model. The integration notes' 45 ps and 27 ps came from that
pair.

The nominal views
-----------------

Against the block in one carrier, the nominal views read better on every
interface, in setup and hold, at every corner (table below). At SS the tone
input reads 20.9 ps better in setup and 21.3 ps better in hold, and
``out_ready`` 29.1 ps better in setup. The resets read 222.6 ps
(``core_rst_n``) and 91.5 ps (``reg_rst_n``) better. There are four causes.

- ``write_timing_model`` sets the constraints' timing derates aside while it
  times the block, together with the port delays, port loads and source
  latencies (``MakeTimingModel::saveSdc`` in OpenSTA's
  ``search/MakeTimingModel.cc``). A model written with derates of 1.5 and
  0.5 equals one written without (run ``handoff-a``), so no derate reaches
  the arcs.
- A clock-to-output arc holds the output's latest arrival only, which the
  hold check then takes as well.
- The model is timed with an ideal edge at every pin. In the block the
  ``core_clk`` pin sees a 61 ps edge at SS, which slows the tree's first
  buffer.
- The resets are bounded by a maximum delay that ignores the clock latency.
  The model turns that path into a setup check against the clock pin, which
  counts the tree's latency as margin.

Late and early views
--------------------

The new ``derated`` view of ``flow/views.tcl`` writes
``ussela_pnt_late_<corner>.lib`` and ``ussela_pnt_early_<corner>.lib`` in
one session per corner. It reads the block as the nominal view does, then:

1. sets each input's late slew to the one that the functional timing
   report found at that pin (the report now writes them to
   ``reports/ussela_pnt_func_<corner>_slews.txt``), and leaves the early slew
   an ideal edge,
2. writes a delay file, scales every path and wire delay in it by 0.95 early
   and 1.05 late (0.90 and 1.10 on the SRAMs) and reads it back, so the
   derates sit in the delays where ``write_timing_model`` keeps them,
3. writes the late view from that timing, and the reset checks once more
   with ideal clocks,
4. reads the delay file again with every delay at its early value, and
   writes the early view's clock-to-output arcs from that,
5. gives both views the same setup and hold arcs, the reset checks of the
   ideal clocks, and the load part of each clock-to-output table scaled by
   1.05 late and 0.95 early.

The delay file leaves out the timing checks. Read back, the conditional
checks of the scan flops landed on other arcs and moved a SI hold by 1.5 ps,
so the checks keep the library's values, as the block's own timing does for
every cell but the SRAMs. No input reaches an SRAM and no SRAM reaches an
output, so the SRAM check derate touches no arc of the views. Every one of
the 582,218 delay arcs was annotated in both readings. The session prints

::

    late view: 2 reset checks with ideal clocks
    early view: 272 checks and clock tree paths of the late view
    load part derated in 226 late and 226 early tables

The slews and the load part were found by trials at SS in one carrier,
each against the block.

=================  ===================================================  ========================================
Trial              Views                                                Worst lead of the model over the block
=================  ===================================================  ========================================
``tmodel-p1``      Derates in the delays, ideal edges                   +7.7 ps, ``in_ready`` setup
``tmodel-p2``      Block's slews early and late                         +2.8 ps, tone output hold
``tmodel-p3``      Block's slews late, ideal edges early                +1.0 ps, register outputs setup
``tmodel-b``       As ``tmodel-p3``, load part of the outputs derated   +0.3 ps, register outputs setup
=================  ===================================================  ========================================

In ``tmodel-p1`` the ideal edge at ``core_clk`` sped up the tree's first
buffer, and the tone outputs arrived 7.5 ps early at SS. In ``tmodel-p2`` the
ramp given at the pin reached that buffer slower than the block's own driver
does (82 ps against 65 ps), and the early clock came 2.4 ps late at the tone
input registers. An ideal early edge is never later than a real one, so
``tmodel-p3`` took it. Most of the last 1 ps was the nominal delay that
``write_timing_model`` adds for the load beyond the pin's own.

A second session at SS on 2 threads (``tmodel-d``) wrote both views byte
for byte equal to those of ``tmodel-b``.

Models against the block
------------------------

Slack in ps of the block's own timing, and what the nominal views
(``tmodel-a``) and the late and early views (``tmodel-b``) read in one
carrier minus that slack. A positive figure is a model that reads better
than the block. ``scan_out`` has no arc in the functional mode in either.

======  ==================  ========  =========  =========  =======  =========  =========
Corner  Interface           Setup     Nominal    Derated    Hold     Nominal    Derated
======  ==================  ========  =========  =========  =======  =========  =========
SS      Tone input          225.1     +20.9      -5.6       86.6     +21.3      -5.4
SS      ``in_ready``        336.8     +7.0       -1.5       155.0    +9.8       -5.7
SS      Tone output         441.8     +6.9       -1.5       79.3     +9.2       -5.7
SS      ``out_ready``       53.5      +29.1      -5.5       117.0    +18.1      -8.0
SS      Register inputs     1780.8    +10.1      -3.1       56.8     +6.3       -6.2
SS      Register outputs    1840.2    +5.2       +0.3       88.3     +9.8       -3.4
SS      ``core_rst_n``      843.8     +222.6     -3.7       none     none       none
SS      ``reg_rst_n``       3858.0    +91.5      -2.2       none     none       none
SS      ``scan_in``         266.9     +25.0      -9.6       52.3     +17.0      -7.7
TT      Tone input          318.9     +17.4      -2.3       52.3     +14.0      -4.4
TT      ``in_ready``        393.0     +3.0       -1.5       105.9    +9.6       -2.4
TT      Tone output         481.3     +2.9       -1.6       52.9     +8.9       -2.4
TT      ``out_ready``       194.1     +23.9      -2.1       76.6     +12.4      -5.6
TT      Register inputs     1839.6    +7.1       -1.7       34.8     +7.0       -2.6
TT      Register outputs    1881.3    +3.2       +0.3       59.8     +6.7       -1.9
TT      ``core_rst_n``      891.4     +180.7     -1.7       none     none       none
TT      ``reg_rst_n``       3902.4    +68.7      -6.6       none     none       none
TT      ``scan_in``         350.9     +19.3      -6.0       40.9     +11.6      -5.9
FF      Tone input          368.9     +14.9      -0.9       29.0     +10.9      -3.4
FF      ``in_ready``        425.0     +1.4       -1.3       77.4     +8.8       -1.1
FF      Tone output         503.7     +1.2       -1.4       36.7     +8.3       -1.1
FF      ``out_ready``       268.9     +20.4      -0.9       51.0     +10.1      -4.0
FF      Register inputs     1870.4    +5.5       -1.4       22.3     +4.3       -1.7
FF      Register outputs    1904.8    +1.9       +0.4       43.1     +4.7       -1.6
FF      ``core_rst_n``      919.5     +159.6     -4.1       none     none       none
FF      ``reg_rst_n``       3928.2    +56.5      -1.2       none     none       none
FF      ``scan_in``         397.1     +15.8      -2.6       31.2     +9.6       -4.4
======  ==================  ========  =========  =========  =======  =========  =========

The comparison of the late and early views ends in

::

    SS: model minus block from -9.6 to +0.3 ps
    TT: model minus block from -6.6 to +0.3 ps
    FF: model minus block from -4.4 to +0.4 ps
    PASS

so no interface reads more than 0.4 ps better than the block, within the
tolerance of 1 ps. The views cost up to 9.6 ps of margin (``scan_in`` setup
at SS), mostly from the ideal early edges. The 0.3 to 0.4 ps left on the
register outputs was not traced further.

In the pair of ``make readback`` the late and early views read up to 9.3 ps
better than the block on ``out_ready`` setup and 9.2 ps on tone output hold
at SS (7.7 and 7.5 ps at TT, 6.3 and 6.0 ps at FF), from the shared clock
driver alone. With every slack positive, the pair's read-back passes.

Checks seen to fail
-------------------

Run ``tmodel-c`` gave the comparison and the new view bad inputs. Each ended
with exit status 1.

=========================================  ==============================================================
Bad input                                  Printed
=========================================  ==============================================================
The nominal views                          ``SS tone input setup: the model reads 20.9 ps better than the
                                           block``, and 47 more
SS views, tone input setup arcs 10 ps low  ``SS tone input setup: the model reads 4.4 ps better than the
                                           block``
FF read-back of the views missing          ``missing .../readback_derated_single_FF.txt``
TT report line with a word added           ``unparsed line in .../ussela_pnt_func_TT.rpt: out_ready
                                           194.1 76.6 ps``
SS slews without ``in_valid`` (the view)   ``[ERROR FLW-0102] ... has no slew for in_valid``
=========================================  ==============================================================

Wall times
----------

On 4 threads, the ``derated`` view took 92 to 106 s a corner, against 43 to
47 s for the nominal view and 43 to 51 s for the functional timing report.
Each read-back took about 1 s and the comparison less than 1 s.

What remains
------------

- The views bound the block for the conditions of its own sign-off, a
  ``BUFx4_ASAP7_75t_L`` and 5 fF at every pin. Their checks are scalars, so
  a chip that drives a pin with a slower edge than the late slew of the
  slews file (61 ps on ``core_clk`` and about 25 ps on the data pins at SS)
  gets a late view that is optimistic by the extra delay of the first stage
  inside.
- The reset checks hold no tree latency. A chip that times the resets as
  synchronous inputs reads them about 210 ps worse than it could at SS.
- Read back from a delay file at nominal values, the register clock mux
  (an AO22 with conditional arcs) gave the early ``reg_clk`` path 1.1 ps
  more than the direct timing, so the register inputs' setup arcs read
  1.1 ps better than they should. The comparison covers those arcs, and the
  register inputs still read 3.1 ps worse than the block at SS.
- The views model the functional mode only, and the shift mode was not
  compared.
- No ``make handoff`` or ``make signoff`` ran with the new views, so
  sign-off's check of the committed views against the built ones has not
  seen them.
