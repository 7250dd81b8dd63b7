Area by unit of release 1.0
===========================

Run ``hier-1.0`` synthesized the RTL of release 1.0 (commit 67cdb30, the RTL
of the freeze at 6901bac) once more with the hierarchy kept, to find which
units, and which parts of them, take the cells. Every setting is the flow's
own (``flow/config.mk``, and the list of unused cells that ``flow/flow.mk``
passes to ORFS) with two additions, ``SYNTH_HIERARCHICAL = 1`` and
``SYNTH_MINIMUM_KEEP_SIZE = 0``. With a keep size of zero every module that
holds any logic keeps its boundary, and the frontend gives each instance a
module of its own, so every instance of the RTL stays a module, down to the
prefix adders and the clock gates. ORFS ran ``do-yosys-canonicalize do-yosys``
with ``NUM_CORES=4`` in 125 s of wall time.

The tables below were printed by ``scripts/area_breakdown.py``. It reads the
hierarchical netlist and its stat report, the flat netlist, stat report and
routed DEF of the release build (run ``release-b``, commit afd14f7, the same
RTL) and the Liberty files that synthesis maps to. It holds each module's cell
types, count and area in the netlist to those in the stat report, and it stops
with an error on a missing file, an unparsed line or any disagreement. To
repeat the run, we put a configuration file in an empty folder with these
three lines, ``CHECKOUT`` being a checkout of the commit::

    include $(CHECKOUT)/flow/config.mk
    export SYNTH_HIERARCHICAL = 1
    export SYNTH_MINIMUM_KEEP_SIZE = 0

and run, from that folder (``SCRATCH`` below) and then from the checkout, with
the release build in ``build/``::

    make -j1 -C $FLOW_HOME DESIGN_CONFIG=$PWD/config_hier.mk WORK_HOME=$PWD/orfs NUM_CORES=4 \
        DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*" do-yosys-canonicalize do-yosys

    python3 scripts/area_breakdown.py \
        --netlist SCRATCH/orfs/results/asap7/ussela_pnt/base/1_2_yosys.v \
        --stat SCRATCH/orfs/reports/asap7/ussela_pnt/base/synth_stat.txt \
        --flat-stat build/flow/1_synth_stat.txt --flat-netlist build/flow/1_synth.v \
        --routed-def build/flow/6_final.def

The script takes about 15 s. Given a stat report with one line garbled or one
cell count changed, or a netlist cut short or with a foreign line, it stopped
with an error naming the file and line.

Units
-----

The plan column gives the estimates of the plan's unit table, with each
correlator's pilot generator (300) and the equalizer's one lane (10,000)
counted in. The flat columns come from the release netlist. There each flop is
charged to the unit in its name and every other cell to the unit whose
registers, clock gates and macros it alone feeds. 1,459 cells feed more than
one unit and 9,005 feed nothing (section Unloaded cells), so the flat unit
figures are lower bounds. 53 flops of the flat netlist carry names of the top
level.

=========================  ======================  ======  =======  ======  ==========  ============  ========  ===========  ===========
Instance                   Module                  Plan    Cells    Flops   Area (um2)  Cells / plan  Unloaded  Cells, flat  Flops, flat
=========================  ======================  ======  =======  ======  ==========  ============  ========  ===========  ===========
``layer[0].u_tracker``     ``kalman_tracker``       4,500   19,428   2,238     2,431.8           4.3     1,328       15,547        2,172
``layer[1].u_tracker``     ``kalman_tracker``       4,500   19,344   2,238     2,439.1           4.3     1,328       15,511        2,144
``u_deriver``              ``tap_deriver``          3,000   16,345   1,521     2,112.8           5.4     1,095       12,253        1,464
``u_equalizer``            ``deconv_equalizer``    12,000   14,085   1,368     1,956.7           1.2         0       12,174        1,236
``layer[0].u_correlator``  ``cluster_correlator``   2,300   10,199   1,048     1,177.6           4.4     2,160        7,103        1,033
``layer[1].u_correlator``  ``cluster_correlator``   2,300   10,199   1,048     1,177.6           4.4     2,160        7,108        1,035
``u_registers``            ``csr_registers``        2,500    4,686     952       600.3           1.9         0        4,033          952
``u_ingress``              ``tone_ingress``           600    1,403     382       199.2           2.3         0        1,156          382
``u_egress``               ``tone_egress``            400    1,309     239       161.8           3.3         0        1,142          239
``u_tap_store``            ``tap_store``              600    1,108     239       830.1           1.8         0          837          239
``layer[0].u_writer``      ``symbol_writer``        1,300    1,001     315       149.2           0.8         0          682          312
``layer[1].u_writer``      ``symbol_writer``        1,300    1,001     315       149.2           0.8         0          683          313
``u_bridge``               ``csr_bridge``             300      210      81        31.8           0.7         0          129           80
``u_core_reset_sync``      ``reset_sync``                        5       2         0.8                       0            3            2
``u_register_reset_sync``  ``reset_sync``                        5       2         0.8                       0            3            2
``u_layer0_buffer0``       ``sram_256x256``                      3       0     2,752.3                       0           23            0
``u_layer0_buffer1``       ``sram_256x256``                      3       0     2,752.3                       0           23            0
``u_layer0_buffer2``       ``sram_256x256``                      3       0     2,752.3                       0           24            0
``u_layer1_buffer0``       ``sram_256x256``                      3       0     2,752.3                       0           23            0
``u_layer1_buffer1``       ``sram_256x256``                      3       0     2,752.3                       0           23            0
``u_layer1_buffer2``       ``sram_256x256``                      3       0     2,752.3                       0           24            0
``u_register_clock_mux``   ``clock_mux``                         2       0         0.2                       0            0            0
top level                  ``ussela_pnt``                      123       0        11.5                       0          793           53
shared between units                                                                                                  1,459            0
unloaded                                                                                                              9,005            0
Total                                              35,600  100,471  11,988    29,944.4           2.8     8,071       89,761       11,658
=========================  ======================  ======  =======  ======  ==========  ============  ========  ===========  ===========

The two trackers and the deriver hold 55,117 cells, 55% of the block, against
12,000 planned, and each correlator is 4.4 times its estimate. The equalizer,
the register file and the tap store lie within a factor of two of their
estimates, the ingress and the egress are 2.3 and 3.3 times their small
estimates, and the writers and the bridge lie below theirs. The
specification's section Lane count and size quotes about 11,000 cells a
tracker, 9,800 for the deriver and 5,700 a correlator from the first
synthesis, which counted unmapped cells of earlier RTL. In the flat release
netlist the trackers and the deriver still come to 3.5 and 4.1 times their
estimates.

Totals
------

========================  ================  ============  ==========  ====================
Synthesis                 Cells             Flops         Area (um2)  Standard cells (um2)
========================  ================  ============  ==========  ====================
hier-1.0, hierarchy kept           100,471        11,988    29,944.4              12,745.2
release-b, flat                     89,761        11,658    28,239.2              11,039.9
Difference                +10,710 (+11.9%)  +330 (+2.8%)    +1,705.3     +1,705.3 (+15.4%)
========================  ================  ============  ==========  ====================

================  ========  =========  ==========
Cell type         hier-1.0  release-b  Difference
================  ========  =========  ==========
``XNOR2``           12,541      6,734      +5,807
``MAJ``              6,187      3,240      +2,947
``INV``             10,311      8,107      +2,204
``AO22``             2,217        849      +1,368
``AOI21``            1,078      2,313      -1,235
``BUF``             14,557     13,411      +1,146
other cell types                           -1,527
================  ========  =========  ==========

Kept boundaries cost 10,710 cells (11.9%), 330 flops and 15.4% of the
standard-cell area against the flat synthesis of the same RTL. The difference
lies in XNOR2, MAJ and inverter cells, the cells that adders and carry-save
trees map to, so the hierarchy costs most where the arithmetic is split over
modules. The placed release block has 86,701 cells, after its floorplan stage
removed all 13,411 synthesis buffers and placement, the tree and repair added
their own. The hierarchical figures below therefore lean high, and the flat
unit figures above, which leave out shared and unloaded cells, lean low.

Trackers
--------

Register groups are named after the flops' register names, with the I and Q
halves of one register counted together (``state_*``). A group's cells are its
flops and the cells that feed only that register. Cells that feed two or more
parts are counted once, as shared.

===================================================  ===============  =====  =======  ===============  =====  =======
Part                                                 Cells, layer[0]  Flops  Area     Cells, layer[1]  Flops  Area
===================================================  ===============  =====  =======  ===============  =====  =======
``divider`` (``reciprocal``)                                   5,034    601    671.8            5,047    601    673.5
``product_unit`` (``serial_multiplier``)                       4,463    315    593.8            4,436    315    592.0
``operation``                                                  2,354    138    254.1            2,336    138    255.0
logic shared between parts                                     1,069      0     74.1            1,076      0     72.0
``state_*``                                                      804    192    113.2              699    192    113.6
``shifter`` (``rounding_shifter``)                               795     41     81.8              795     41     81.8
``filtered_*``                                                   634    192     93.8              632    192     93.8
``noise``                                                        624    144     85.3              621    144     85.1
``difference_adder`` (``prefix_adder``)                          587      0     57.2              587      0     57.2
``store_data``                                                   511     64     64.4              540     64     67.3
``divisor_adder`` (``prefix_adder``)                             405      0     39.0              405      0     39.0
``variance``                                                     373     96     56.0              446     96     61.7
``gain``                                                         284     51     35.8              253     51     35.4
``smoother_gain``                                                275     51     35.0              237     51     33.8
``lag``                                                          247     76     36.9              246     76     36.8
``predicted``                                                    235     72     35.0              238     72     36.3
``taps_tag``                                                     112     36     17.6              115     36     17.8
``tag``                                                          111     36     17.0              111     36     17.0
``count_mantissa``                                               106     34     16.2              106     34     16.2
logic into ``product_unit`` (``serial_multiplier``)               61      0      2.7               71      0      3.1
``datapath_gate`` (``clock_gate``)                                 1      0      0.3                1      0      0.3
other parts under 60 cells                                       343     99     50.7              346     99     50.4
Total                                                         19,428  2,238  2,431.8           19,344  2,238  2,439.1
===================================================  ===============  =====  =======  ===============  =====  =======

Each tracker has its own reciprocal (5,034 cells) beside its multiplier (4,463
cells), and the multiplier waits while the reciprocal works, since the phases
that take reciprocals issue nothing else. The operation register holds 138
flops (multiply 1, left 38, right 25, value 18, addend 41, accumulate 1, last
pass 2, shift 6, destination 6), and the 2,216 cells that feed it alone are
the operand multiplexer, which picks these fields by phase, tap and part. Only
the observations zp and zm, whose multiplicand is the 38-bit lag, need more
than 26 bits, yet the operation register, the 38-bit difference adder (587
cells) and the multiplier's multiplicand register (39 flops) carry that width
for every operation. The stage copy of the noise settings (144 flops and 480
cells with its reset values) is the copy that the specification's section
Configuration and commit asks for. The symbol's tag is held twice in the
sequencer (``tag`` and the previous tag ``taps_tag``, 72 flops), besides 72
flops of destination tags in the reciprocal and 36 in the multiplier.

The state, filtered state and variance arrays hold four words of 24 bits where
the RTL declares three. Their write index has two bits, and Yosys then maps a
fourth word, as a small test module confirmed. Each tracker therefore has 120
flops (``state_i[3]``, ``state_q[3]``, ``filtered_i[3]``, ``filtered_q[3]``
and ``variance[3]``) that are never written or read in operation, and the
release netlist has the same 240 flops.

Deriver
-------

========================================  ======  =====  ==========
Part                                      Cells   Flops  Area (um2)
========================================  ======  =====  ==========
``product_unit`` (``serial_multiplier``)   5,706    286       789.6
``divider`` (``reciprocal``)               4,883    536       646.0
``operation``                              1,915     97       208.6
``ratio``                                    841    256       133.7
``shifter`` (``rounding_shifter``)           790     36        82.1
``difference_adder`` (``prefix_adder``)      493      0        49.1
logic shared between parts                   421      0        31.0
``gain``                                     261     64        37.5
``side``                                     233     64        34.2
``center``                                   187     48        26.5
``amplitude``                                135     32        16.8
``queue_tag``                                114     36        17.2
``inverse_mantissa``                         106     34        16.2
``datapath_gate`` (``clock_gate``)             1      0         0.3
other parts under 60 cells                   259     32        24.1
Total                                     16,345  1,521     2,112.8
========================================  ======  =====  ==========

The deriver's multiplier (32 by 24 bits in 16-bit slices) is the largest of
the block, and its pass tree alone takes 2,966 cells. Its reciprocal differs
from the trackers' only in a 1-bit tag. The operand multiplexer takes 1,818
cells besides the 97 flops of the operation register. The ratios (8 x 32 bits)
hold the 32-bit products w' of the specification until they are scaled to 18
bits in place, and ``amplitude`` (32 flops) is the deriver's stage copy of the
configuration.

Correlators
-----------

================================  ===============  =====  =======  ===============  =====  =======
Part                              Cells, layer[0]  Flops  Area     Cells, layer[1]  Flops  Area
================================  ===============  =====  =======  ===============  =====  =======
12 ``saturating_adder``                     5,256      0    533.8            5,256      0    533.8
3 ``pilot_product``                           864      0     88.5              864      0     88.5
logic shared between parts                    647      0     38.0              647      0     38.0
``totals``                                    557    199     88.3              557    199     88.3
``cluster_sum_*``                             450    156     71.5              450    156     71.5
``symbol_total_*``                            343    156     61.4              343    156     61.4
``symbol_lag_*``                              256     22     30.1              256     22     30.1
``u_pilot`` (``pilot_sequence``)              205     31     26.4              205     31     26.4
logic into port ``totals``                    202      0      8.9              202      0      8.9
``term_*``                                    190    108     38.5              190    108     38.5
``config_*``                                  152     89     32.5              152     89     32.5
``next_start_before``                         115     12     15.4              115     12     15.4
``placed_difference``                         104     17     14.9              104     17     14.9
``next_start``                                102     12     13.8              102     12     13.8
``placed_sum``                                 81     17     13.1               81     17     13.1
``totals_tag``                                 68     36     13.3               68     36     13.3
``tone_value``                                 64     32     10.7               64     32     10.7
12 ``clock_gate``                              12      0      3.1               12      0      3.1
other parts under 60 cells                    531    161     75.4              531    161     75.4
Total                                      10,199  1,048  1,177.6           10,199  1,048  1,177.6
================================  ===============  =====  =======  ===============  =====  =======

Half of each correlator is its twelve 26-bit saturating adders (5,256 cells),
six in the one-cycle cluster loops and six that add a finished cluster into
the symbol totals. Each is a 375-cell prefix adder and 63 cells of saturation,
and 180 of the 375 cells feed nothing (section Unloaded cells). The three
pilot products take 864 cells. The totals register (199 flops) holds a
finished symbol for the tracker while the symbol totals (156 flops) start the
next one, as the specification requires. The stage copy of the layer settings
(``config_*``) has 89 flops, 24 of them holding the first start and the
spacing less one, and ``next_start_before`` (12 flops, 115 cells) runs one
tone ahead of ``next_start``. With these copies tone k shows whether tone k +
1 starts a cluster, so a cluster's last tone is known as it passes.

Reciprocals and multipliers
---------------------------

===================================================  =========================  =====  =====  =========================  =====  =====  ================  =====  =====
Part                                                 Cells, layer[0].u_tracker  Flops  Area   Cells, layer[1].u_tracker  Flops  Area   Cells, u_deriver  Flops  Area
===================================================  =========================  =====  =====  =========================  =====  =====  ================  =====  =====
``product_unit`` (``serial_multiplier``)                                 2,695    139  361.6                      2,695    139  361.6             2,695    139  361.6
``estimate_adder`` (``prefix_adder``)                                      317      0   31.8                        317      0   31.8               317      0   31.8
``refine_adder`` (``prefix_adder``)                                        264      0   26.7                        264      0   26.7               264      0   26.7
``seed``                                                                   229    135   43.5                        229    135   43.5               229    135   43.5
``(unnamed)``                                                              224     15   26.0                        234     15   27.8               212     15   24.3
``estimate_tree`` (``carry_save_tree``)                                    176      0   24.2                        176      0   24.2               176      0   24.2
logic shared between parts                                                 162      0   13.8                        156      0   13.0               161      0   12.4
``tag``                                                                    138     72   23.9                        138     72   23.9                23     12    4.0
``fraction_3``                                                             131     23   16.8                        131     23   16.9               137     23   17.3
logic into ``product_unit`` (``serial_multiplier``)                        117      0   11.1                        117      0   11.1               117      0   11.0
``coarse_2``                                                               116     31   17.2                        125     31   17.8               102     31   15.6
``exponent_stage``                                                          95     50   16.5                         95     50   16.5                95     50   16.5
``refine_tree`` (``carry_save_tree``)                                       90      0   11.2                         90      0   11.2                90      0   11.2
other parts under 60 cells                                                 280    136   47.7                        280    136   47.7               265    131   45.8
Total                                                                    5,034    601  671.8                      5,047    601  673.5             4,883    536  646.0
===================================================  =========================  =====  =====  =========================  =====  =====  ================  =====  =====

The three reciprocals take 14,964 cells and 1,738 flops, and each has its own
17 by 13 multiplier (2,695 cells) for its three products. In the netlist the
seed table stands in front of a register of its own. The 15 flops without a
register name are fed from ``coarse_2`` through 209 cells that feed nothing
else, and they drive ``seed``, so the table is looked up in the normalization
stage and each reciprocal holds these 15 flops beside the registers of its
RTL. The values that wait for later stages travel in pipelines up to 13 stages
deep: the seed (135 flops, plus 94 inverters on the flops' inverted outputs),
the destination tag (72 flops in a tracker, 12 in the deriver), the exponent
(50) and the valid bits (13). In a tracker's reciprocal these are 270 flops,
beside 149 flops of stage registers in the normalization and the estimate
(``divisor_1`` to ``estimate_9``).

======================================================  =========================  =====  =====  ================  =====  =====
Part                                                    Cells, layer[0].u_tracker  Flops  Area   Cells, u_deriver  Flops  Area
======================================================  =========================  =====  =====  ================  =====  =====
``pass_tree`` (``carry_save_tree``)                                         1,738      0  272.8             2,966      0  468.2
``accumulation_adder`` (``prefix_adder``)                                     587      0   55.6               667      0   65.3
``product``                                                                   451     56   55.4               309     56   42.2
logic into ``pass_tree`` (``carry_save_tree``)                                308      0   26.5               450      0   40.2
``accumulation_tree`` (``carry_save_tree``)                                   264      0   36.4               336      0   46.4
``addend_1``                                                                  205     41   28.5                 3      1    0.5
``multiplicand_1``                                                            194     39   27.1               194     33   25.3
logic shared between parts                                                    172      0   10.6               150      0   10.1
logic into ``accumulation_tree`` (``carry_save_tree``)                        125      0    8.0               159      0   10.2
``retired.low``                                                                84     26   12.9                52     16    8.3
``accumulation_rows``                                                          66     66   19.2                84     84   24.5
``retired.accumulator``                                                        63     20    9.5                82     26   12.4
``multiplier_1``                                                               56     18    9.1                76     24   13.1
other parts under 60 cells                                                    150     49   22.1               178     46   22.9
Total                                                                       4,463    315  593.8             5,706    286  789.6
======================================================  =========================  =====  =====  ================  =====  =====

In the multipliers the pass tree, which reduces one slice times the whole
multiplier to carry-save rows, takes 1,738 cells in a tracker and 2,966 in the
deriver. The register between the second and third stages (``partial`` in the
RTL, named ``accumulation_rows`` in the netlist) holds 66 and 84 flops. The
tracker's multiplier also shifts the 41-bit addend down with each pass
(``addend_1``, 41 flops and 205 cells).

Unloaded cells
--------------

==============================================================  ================  =====  =======  ========  ==========
Instances                                                       Module            Count  Cells    Unloaded  Area (um2)
==============================================================  ================  =====  =======  ========  ==========
``layer[*].u_correlator.u_cluster_*.u_adder``                   ``prefix_adder``     12    4,500     2,160       167.6
``layer[*].u_correlator.u_total_*.u_adder``                     ``prefix_adder``     12    4,500     2,160       167.6
``layer[*].u_tracker.difference_adder``                         ``prefix_adder``      2    1,174       652        50.8
``layer[*].u_tracker.product_unit.accumulation_adder``          ``prefix_adder``      2    1,174       608        47.8
``layer[*].u_tracker.divider.product_unit.accumulation_adder``  ``prefix_adder``      2      986       450        35.7
``layer[*].u_tracker.divisor_adder``                            ``prefix_adder``      2      810       362        28.0
``u_deriver.product_unit.accumulation_adder``                   ``prefix_adder``      1      667       353        27.6
``layer[*].u_tracker.divider.estimate_adder``                   ``prefix_adder``      2      634       324        25.4
``layer[*].u_tracker.divider.refine_adder``                     ``prefix_adder``      2      528       260        20.1
``u_deriver.difference_adder``                                  ``prefix_adder``      1      493       225        17.9
``u_deriver.divider.product_unit.accumulation_adder``           ``prefix_adder``      1      493       225        17.9
``u_deriver.divider.estimate_adder``                            ``prefix_adder``      1      317       162        12.7
``u_deriver.divider.refine_adder``                              ``prefix_adder``      1      264       130        10.1
Total                                                                                    100,471     8,071       629.2
==============================================================  ================  =====  =======  ========  ==========

A cell is unloaded when nothing that it drives reaches a register, a macro, a
port or another module. Every one of them lies in a prefix adder. The adder
keeps its generate and propagate nets so that synthesis cannot fold the tree
into a ripple chain. The nets are kept, but many of the kept prefix nodes, and
the buffers between kept nets, drive nothing, because other cells form the
sums. In this run 8,071 of the 16,540 cells of the 41 prefix adders are
unloaded. The flat release netlist has 9,005 unloaded cells, 5,928 of them
buffers, which the floorplan stage removes with the other synthesis buffers.
The other 3,077 cells (262.2 um2 at their synthesized sizes) are all still in
the routed release block, 3.5% of its 86,701 cells.

What could be recovered
-----------------------

Most of what is spare lies in the estimation arithmetic. The trackers and the
deriver each work once per symbol, for 232 and 119 cycles (record Placement
after pipelining the estimation arithmetic), yet the block holds three
reciprocals (14,964 cells), five multipliers (22,690 cells, three of them
inside the reciprocals), three rounding shifters (2,380 cells) and three
operand multiplexers (6,232 cells and 373 flops). A tracker's main multiplier
idles while its reciprocal works, and the reciprocal's own multiplier idles
the rest of the time. One engine used in turn, with one reciprocal, one
multiplier and one shifter for both trackers and the deriver, would keep one
of each, wide enough for the tracker's 38-bit multiplicand and 41-bit addend
and for the deriver's 24-bit multiplier. Run in turn, the two trackers and the
deriver would take about 2 x 232 + 119 = 583 cycles a symbol, inside the 1,000
cycles that the specification allows from a symbol's last tone to its taps.
Without a change of architecture, the 3,077 unloaded cells of the routed block
and the 240 flops of the trackers' fourth array words serve no function and
can go. The first need the kept prefix nets dropped where the accumulator
loops do not need them, and the second need the arrays written at constant
indices, which gave three words in the small test module. The stage copies of
the configuration (``noise``, ``amplitude``, ``config_*``) are required by the
specification and are not spare.

Not checked
-----------

No other design was synthesized, so the figures above count what release 1.0
holds, not the size of a changed design. Whether the accumulator loops still
close without the kept prefix nets was not checked. The flat unit figures
charge cells by their fan-out and are lower bounds. Timing was not looked at
in this run.

Release 1.1
-----------

Run ``hier-1.1`` repeated the hierarchical synthesis on the RTL of commit
4ea4a0b, in which both trackers and the deriver share one arithmetic engine,
the trackers write their three-entry arrays entry by entry and the prefix
adders tie low the nodes that the sum never reads. The settings and the
script were the same, with the flat columns taken from the netlist of the
placed trial ``place-1.1b`` (the same RTL). Wall time was 98 s.

=========================  ======================  ======  ======  =====  ==========  ============  ========  ===========  ===========
Instance                   Module                  Plan    Cells   Flops  Area (um2)  Cells / plan  Unloaded  Cells, flat  Flops, flat
=========================  ======================  ======  ======  =====  ==========  ============  ========  ===========  ===========
``u_engine``               ``arithmetic_engine``           14,199  1,202     1,824.6                   1,437       15,014        1,168
``u_equalizer``            ``deconv_equalizer``    12,000  14,083  1,368     1,956.7           1.2         0       12,168        1,236
``layer[0].u_correlator``  ``cluster_correlator``   2,300  10,187  1,048     1,183.4           4.4     2,244        7,127        1,033
``layer[1].u_correlator``  ``cluster_correlator``   2,300  10,187  1,048     1,183.4           4.4     2,244        7,099        1,035
``layer[0].u_tracker``     ``kalman_tracker``       4,500   6,825  1,015       824.5           1.5         0        4,510          990
``layer[1].u_tracker``     ``kalman_tracker``       4,500   6,819  1,015       821.9           1.5         0        4,495          962
``u_registers``            ``csr_registers``        2,500   4,686    952       600.3           1.9         0        4,050          952
``u_deriver``              ``tap_deriver``          3,000   3,894    558       457.2           1.3         0        1,808          537
``u_ingress``              ``tone_ingress``           600   1,393    382       200.3           2.3         0        1,169          382
``u_egress``               ``tone_egress``            400   1,309    239       161.8           3.3         0        1,140          239
``u_tap_store``            ``tap_store``              600   1,108    239       830.1           1.8         0          842          239
``layer[0].u_writer``      ``symbol_writer``        1,300   1,001    315       149.2           0.8         0          680          312
``layer[1].u_writer``      ``symbol_writer``        1,300   1,001    315       149.2           0.8         0          682          313
``u_bridge``               ``csr_bridge``             300     210     81        31.8           0.7         0          129           80
``u_core_reset_sync``      ``reset_sync``                       5      2         0.8                       0            3            2
``u_register_reset_sync``  ``reset_sync``                       5      2         0.8                       0            3            2
``u_layer0_buffer0``       ``sram_256x256``                     3      0     2,752.3                       0           23            0
``u_layer0_buffer1``       ``sram_256x256``                     3      0     2,752.3                       0           23            0
``u_layer0_buffer2``       ``sram_256x256``                     3      0     2,752.3                       0           23            0
``u_layer1_buffer0``       ``sram_256x256``                     3      0     2,752.3                       0           23            0
``u_layer1_buffer1``       ``sram_256x256``                     3      0     2,752.3                       0           23            0
``u_layer1_buffer2``       ``sram_256x256``                     3      0     2,752.3                       0           23            0
``u_register_clock_mux``   ``clock_mux``                        2      0         0.2                       0            0            0
top level                  ``ussela_pnt``                     123      0        11.5                       0          363           23
shared between units                                                                                                2,241            0
unloaded                                                                                                            6,572            0
Total                                              35,600  77,055  9,781    26,901.5           2.2     5,925       70,233        9,505
=========================  ======================  ======  ======  =====  ==========  ============  ========  ===========  ===========

The engine with both trackers and the deriver now holds 31,737 cells in the
hierarchical count, against 55,117 in release 1.0, and 25,827 in the flat
netlist, against 43,311. The other units are unchanged. The unloaded cells of
the flat netlist (6,572, of which 4,800 are synthesis buffers) are removed at
the floorplan, the buffers by the buffer removal and the remaining 1,772 kept
prefix nodes by the floorplan stage's own pass, so the placed trial holds
66,948 cells against 86,701 in release 1.0.

``layer[0].u_tracker``, ``u_deriver`` (``kalman_tracker``)

====================================  =========================  =====  =====  ================  =====  =====
Part                                  Cells, layer[0].u_tracker  Flops  Area   Cells, u_deriver  Flops  Area
====================================  =========================  =====  =====  ================  =====  =====
logic into port ``engine_operation``                      1,812      0  174.8             1,717      0  160.1
``state_*``                                                 643    144   93.2                 0      0    0.0
``noise``                                                   622    144   85.1                 0      0    0.0
logic shared between parts                                  575      0   37.5               194      0   14.0
``store_data``                                              535     64   66.5                 0      0    0.0
``filtered_*``                                              469    144   70.0                 0      0    0.0
``variance``                                                400     72   51.3                 0      0    0.0
``smoother_gain``                                           279     51   34.6                 0      0    0.0
``gain``                                                    255     51   33.7               209     64   31.2
``lag``                                                     246     76   36.9                 0      0    0.0
``predicted``                                               235     72   35.0                 0      0    0.0
``taps_tag``                                                114     36   17.8                 0      0    0.0
``tag``                                                     111     36   17.0                 0      0    0.0
``count_mantissa``                                          106     34   16.7                 0      0    0.0
``datapath_gate`` (``clock_gate``)                            1      0    0.3                 1      0    0.3
logic into port ``queue_taps``                                0      0    0.0                72      0    3.1
``queue_tag``                                                 0      0    0.0               114     36   17.2
``side``                                                      0      0    0.0               215     64   32.2
``amplitude``                                                 0      0    0.0               135     32   18.7
``center``                                                    0      0    0.0               159     48   23.9
``ratio``                                                     0      0    0.0               831    256  124.3
``reciprocal_mantissa``                                       0      0    0.0               106     34   16.2
other parts under 60 cells                                  422     91   54.2               141     24   16.2
Total                                                     6,825  1,015  824.5             3,894    558  457.2
====================================  =========================  =====  =====  ================  =====  =====

``u_engine`` (``arithmetic_engine``)

========================================  ======  =====  ==========
Part                                      Cells   Flops  Area (um2)
========================================  ======  =====  ==========
``product_unit`` (``serial_multiplier``)   5,849    351       794.0
``divider`` (``reciprocal``)               4,997    601       664.0
``shifter`` (``rounding_shifter``)           795     41        81.8
``operation``                                692    149       102.4
``difference_adder`` (``prefix_adder``)      653      0        63.6
``divisor_adder`` (``prefix_adder``)         494      0        47.5
``result``                                   421     38        50.8
logic shared between parts                   164      0         7.9
``datapath_gate`` (``clock_gate``)             1      0         0.3
other parts under 60 cells                   133     22        12.4
Total                                     14,199  1,202     1,824.6
========================================  ======  =====  ==========

The engine's multiplier takes 24-bit multipliers, for the deriver's
products, where the trackers' own took 18 bits, and its operation register
carries the widest operand of each field. Its reciprocal is unchanged, with
the 601 flops of its pipeline. What remains beyond the plan's estimates is
mostly in the correlators (4.4 times), whose twelve saturating adders and
one-register accumulators the requirements fix, and in the engine, which the
plan did not foresee as a unit.

