Mutant survivors (mutants-a to mutants-f)
=========================================

The last whole sign-off (``signoff-c``, commit 56af34e) read SIGNOFF OPEN on
the mutant bar alone. Of the 30 counted mutants of the ``all`` draw, 25 were
caught against 26 needed, and 19 of 20 of the ``control`` draw. The five
survivors were mutants 2, 3, 11, 16 and 26, and mutant 25 was set aside by the
command's own rule. For each survivor this record reads what the command
left, runs its mutant check once more with a larger ``patience``, looks for a
port-level case that it fails, and gives a stand-in proof for the clock gate
mutant.
The bar, the draw and the RTL are unchanged.

One survivor is now caught. The tone input may drop ``in_valid`` in any cycle
(interface specification, section Tone input), but every case had idle cycles
only before a symbol's first beat. The ``stalls`` case now also has gaps inside
its symbols, and mutant 26 fails it. With that case the mutant check passes at
26 of 30 (``mutants-e``).

========================  ===================  ===================
Draw                      signoff-c            mutants-e
========================  ===================  ===================
all, 85% needed           25 of 30 (83.3%)     26 of 30 (86.7%)
control, 70% needed       19 of 20 (95%)       19 of 20 (95%)
========================  ===================  ===================

The survivors
-------------

======  =========================================  ==============================================
Mutant  Change                                     Outcome
======  =========================================  ==============================================
2       Deriver, write target bit 0 stuck at 1 in  Stays a survivor. No port shows it.
        the side tap write, so a center tap write
        also writes a side tap
3       Equalizer, ``read_on`` inverted in the     Stays a survivor. No port shows it.
        read enable of buffer 2 of one layer
11      Deriver datapath clock gate, test pin      Stays a survivor. No port shows it, and the
        inverted, so the gate stays open in        stand-in proof did not decide (mutants-f).
        functional mode
16      Layer 0, buffer 1 chip enable stuck at 1   Stays a survivor. No port shows it.
26      Layer 1 correlator, ``term_valid`` stuck   Caught by ``test=stalls,seed=3`` (mutants-e)
        at 1 after reset
======  =========================================  ==============================================

What the command tried
~~~~~~~~~~~~~~~~~~~~~~

For every survivor the command ran an ABC sequential equivalence proof on its
cut-out model (``prlimit --cpu=20 ... dprove -r -m -j -F 2 -V 0 -A 8 -E
500``). The proof logs of ``signoff-c`` and of ``mutants-a`` (patience 24)
read:

======  ==================================================  ==================================================
Mutant  signoff-c                                           mutants-a
======  ==================================================  ==================================================
2       empty log, no verdict within the CPU limit          ``No output failed in 7 frames.``
                                                            ``Reached limit on the number of timeframes (8).``
3       ``No output failed in 7 frames.``                   the same
        ``Reached limit on the number of timeframes (8).``
11      ``The network has no latches. Running CEC.``        the same
        ``SATISFIABLE``
16      empty log, no verdict within the CPU limit          ``Output 0 of miter "proof_proof_miter" was
                                                            asserted in frame 0.``
                                                            ``Networks are not equivalent.``
26      ``No output failed in 7 frames.``                   the same
        ``Reached limit on the number of timeframes (8).``
======  ==================================================  ==================================================

So the proofs of 2, 3 and 26 were undecided at the frame limit of 8, and the
proofs of 11 and 16 ended at once with a difference, because the cut-out
model compares the pins of the clock gate and of the macro themselves. The
set-aside rule was applied to mutant 25 only, as the command's note says:
``all: set aside by rule, without proof, and redrawn: 25``. It was not
applicable to 2 and 26, which touch neither a RAM nor a test pin, and the
logs show no set-aside result for 3, 11 and 16.

``mutants-a`` ran the mutant check from a scratch copy of the sign-off
configuration that differs only in ``patience = 24``::

    signoff run <scratch>/ussela_pnt.toml --only mutants --out <scratch>/m24 -j 3

It took 355 s and gave the same verdict for every mutant, line for line, with
25 of 30 caught. The proof command lines were identical to those of
``signoff-c`` (the same CPU limit of 20 s and frame limit of 8), so the larger
patience changed nothing for these proofs.

Mutant 26, caught
~~~~~~~~~~~~~~~~~

In the mutated netlist ``term_valid`` of the layer 1 correlator is high in
every cycle after reset. A cycle without a beat in the middle of a cluster
then closes the cluster early and adds its partial sum into the symbol total,
and the rest of the cluster is added again at its real end. The totals, the
taps and every equalized tone of layer 1 change. A beat gap inside a cluster
is all it takes, and no case had one.

The generator now places a gap of 1 to 3 idle cycles before about one beat
in 16 inside each symbol of ``stalls``, from a random generator of its own
(seed 31), so the tones and the expected output are unchanged. That gives 410
gaps and 830 idle cycles in the case's four symbols. Only
``tests/cases/stalls/input.hex`` and the case table changed when the cases
were written again, and the model tests pass (11 of 11, including
``cases_up_to_date``).

On the command's mutant bench, rebuilt from the mutated netlist of
``signoff-c`` with the changed case (``mutants-b``), mutant 26 fails
``test=stalls,seed=3`` and ``test=core_reset,seed=5``, which also runs the
case, with 6,336 mismatched output beats each. The unmutated design passes
both runs. ``mutants-e`` then ran the check as a landing runs it::

    signoff run signoff/ussela_pnt.toml --only mutants --out <scratch>/mf -j 2

::

    26,all,caught,"test=stalls,seed=3","rtl/cluster_correlator.sv:413: the value after 'if (reset) begin' stuck at 1, ..."
    all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
    control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The check itself reads FAIL in ``mutants-e``, only because the pending row
``ussela_pnt:mutants:all`` has nothing left to cover
(``nothing fails under the pending row ussela_pnt:mutants:all: remove the
row``).

The bench check with the changed case (``mutants-d``) passes::

    signoff run signoff/ussela_pnt.toml --only bench --out <scratch>/bench -j 3
    PASS  bench        16 of 16 items passed, 60 s

The twelve runs take 4.13 s of simulation together (``rtl_simulation_s``),
against the 40 s budget. ``drain_cycles`` stays at 6,709 and
``ingress_stall_cycles`` at 0. No run was added to ``design.json``, which
already holds the twelve runs that the command allows.

Mutants 2, 3, 11 and 16, not caught
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of these changes only work that no port can see:

- Mutant 2 writes a side tap register whenever the deriver writes a center
  tap. The side tap phase rewrites all eight side taps afterwards, and the
  queue entry is offered only when that phase has ended, so the equalizer
  never takes the wrong value.
- Mutant 3 moves the read of buffer 2 of one layer one cycle early, to the
  cycle in which the word's address is already known, and reads the idle
  buffer in between drains. The buffer's clock gate is closed in the cycles
  without a chip enable, so the read data hold until the lane takes them.
- Mutant 16 keeps the chip enable of layer 0's buffer 1 high. It reads at the
  equalizer's read address in every cycle without a write, and the address in
  the cycle before every capture is the one that the design reads anyway.
- Mutant 11 keeps the deriver's datapath clock running while the deriver is
  idle. The operation, result and tap registers have their own enables, and
  the multiplier and reciprocal pipelines are empty by then, so the extra
  edges change only pipeline registers that are loaded again before use.

Port-level cases were tried on them anyway. All twelve runs pass on each
of the four mutants with the changed case (``mutants-b``). A scratch copy of
the testbench then printed every output port (the tone output, ``in_ready``,
``scan_out``, ``csr_ack`` and ``csr_rdata``) whenever one changed, and the
traces were compared with and without each mutant (``mutants-c``) over:

- the twelve runs of ``design.json``,
- ``test=resets_together`` with seeds 1 to 6, random traffic with gaps,
  malformed beats, output stalls and both resets at random times,
- ``test=stalls`` with seeds 1, 2, 4 and 5,
- a sweep of 280 core resets, one every 5 cycles from 0 to 1,395 cycles after
  the first beat of the third symbol of ``no_noise``, so across the tracker,
  the tap deriver and the start of the drain, each followed by a clean
  ``no_noise`` run.

Every trace of mutants 2, 3, 11 and 16 is identical to the unmutated one.
The same comparison separates mutant 26 in every run that carries gaps,
including all six random traffic seeds, whose outputs the testbench does not
check, and separates deriver mutant 105 in the reset sweep. The edges that
the cases already cover were included: slots of one symbol (``short_slots``
inside ``registers``), cluster counts of zero and of 128 (``zero_clusters``,
``saturation``) and a reset just before the first cluster start (the first
offsets of the sweep). A change of mode was not tried. The RTL has no scan
chains, and the specification defines no function in test mode that a
testbench could check.

Stand-in proof for mutant 11 (mutants-f)
----------------------------------------

``make mutant_proof`` runs ``tests/mutants/prove_mutant.py``. It writes a copy
of the tap deriver with the mutant into ``build/mutants/``, builds a miter of
the deriver against that copy with ``scan_enable`` held at 0, as the sign-off
configuration holds ``scan_en``, and compares every output of the unit in
every step. The ICG cell is the project's own model from its Liberty state
table, so SBY runs with ``multiclock on``. Both copies start from zeros, as
in the command's own proof, and the engine is ``abc pdr``. The target passes
only when every proof gives its expected verdict:

==========================================  =================  ==============================================
Mutant                                      Expected           mutants-f
==========================================  =================  ==============================================
``datapath_gate_test_pin`` (mutant 11)      pass (equivalent)  undecided, SBY ``TIMEOUT`` after 1,800 s
``config_taken_any_start`` (control,        fail               fail, ``Output 1 ... was asserted in frame 1``
``config_taken`` without its slot-first                        after 8 s
condition)
==========================================  =================  ==============================================

The proof of mutant 11 ran PDR in passes up to frame 79, each pass ending
with every output timed out and retried::

    engine_0: Timing out on output 1 in frame 78 (retrying in next anytime pass).
    engine_0: All outputs solved or timed out in frame 79.
    engine_0: Starting new anytime pass, reusing clauses.

``make mutant_proof`` therefore fails today, as an undecided proof must.

Two other forms were tried in scratch and are not in the repository. In the
first, each flip-flop behind the gate was moved to the root clock and given
the gate's enable, which is what a flip-flop behind this latch-based gate
does, so one step is one cycle. PDR reached frame 100 and was stopped at
1,800 s, and ABC's ``scorr`` merged only 35 of its 3,006 flip-flops between
the copies, because the pipeline registers of the two copies differ while
the deriver is idle. The second form added about 120 assertions to that
miter for k-induction (the gold copy's operations in flight equal its
``in_flight`` count, an idle deriver has empty pipelines, the registers with
enables agree in both copies, and each pipeline stage agrees where its valid
flag is set). The first attempt failed in its induction step on a missing invariant of the
reciprocal's multiplier, which was added, and the induction step of the next attempt with
Yices did not return within 1,800 s. Mutant 11 therefore stays a survivor,
with the analysis and the trace comparison above.

Not done
--------

- The stand-in proof of mutant 11 is undecided, and the invariant form was
  left unfinished. ``make mutant_proof`` is not part of ``make signoff`` or
  of the landing test.
- The set-aside analysis of the command could not be seen directly. Its
  result was read from the proof logs and the notes of the report.
- The trace comparisons are simulations, not proofs, and cover only the
  stimuli listed.
- No case changes ``test_mode`` or ``scan_en`` during traffic.

Release 1.1
-----------

The shared arithmetic engine changed the RTL, so the command drew its mutants
again. In run ``rtl-1.1b`` (commit 40e2fe1, the RTL of release 1.1) the
bench caught 26 of 30 and 20 of 20 in control logic. The four survivors are
these, with the cause as we read it from the RTL and the cases (no trace was
compared for them).

=======  ===============================================  =====================================================
Mutant   Change                                           Why the bench misses it
=======  ===============================================  =====================================================
0        ``limit[0]`` of a correlator's cluster adder     The cluster level never saturates with legal lengths
         stuck at 1                                       (specification, section Accumulation)
3        ``read_on`` inverted in a buffer's read enable   The enable only wakes an idle buffer, whose read data
                                                          no output uses
22       The rounding shifter's range check stuck at 1    No bench case drives a product beyond 38 bits. The
                                                          engine unit test has such vectors, and a copy of the
                                                          engine without the check failed it, but that test is
                                                          not one of the bench's runs
27       Bit 3 of the engine's result stuck at 0 into     The smoothing gain's low bits move a smoothed tap by
         the smoothing gain                               less than the rounding of the 12-bit and 8-bit taps
                                                          in the bench's cases
=======  ===============================================  =====================================================

Mutant 11 of release 1.0 is not a survivor of the new draw. ``make
mutant_proof`` was kept and now also connects the deriver's engine ports in
its miter, which leaves them as free inputs. With the gate's test pin
inverted it found a difference at once, because a free input can grant the
engine and return a result while the deriver is idle, which the engine
never does. The proof therefore fails, as listed, and would need the
engine's protocol as assumptions to say anything about the block.

Release 1.2 (mutants-12a to mutants-12b)
----------------------------------------

The draw and the RTL are those of release 1.1, so the survivors of its last
whole sign-off (``signoff-f``) stood: mutants 0, 3, 22 and 27, with 26 of 30
caught. One of them is now caught by the bench, two are shown unreachable,
and one is caught by a monitor of our own that the command does not count.

===========================  ======================  ======================
Figure                       signoff-f (1.1)         mutants-12b
===========================  ======================  ======================
all, 85% needed              26 of 30 (86.7%)        27 of 30 (90.0%)
control, 70% needed          20 of 20                20 of 20
survivors                    0, 3, 22, 27            0, 3, 22
lines covered                99.862%                 99.862%
branches covered             99.196%                 99.196%
drain_cycles                 6,971                   6,971
ingress_stall_cycles         0                       0
bench_cycles (workload)      145,929                 145,929
band_edge run, cycles        18,196                  53,941
===========================  ======================  ======================

======  ===========================================  =================================================
Mutant  Change                                       Outcome
======  ===========================================  =================================================
0       ``limit[0]`` of layer 1's cluster adder      Unreachable: no cluster adder can saturate, proved
        ``am_q`` stuck at 1                          on the unit (``cluster-12a``)
3       ``read_on`` inverted in the read enable of   Stays a survivor of the command. The buffer
        layer 1's buffer 2                           monitor fails on it in 7 of 12 runs (``buffers-12b``)
22      The rounding shifter's range check stuck     Unreachable: no operation of the trackers or the
        at 1                                         deriver leaves the 38-bit range (bounds below)
27      Bit 3 of the engine's result stuck at 0      Caught by ``test=band_edge`` (``mutants-12a``)
        into TRP 0's smoothing gain of tap p
======  ===========================================  =================================================

Mutant 27, caught
~~~~~~~~~~~~~~~~~

The mutated write is the one of ``smoother_gain[1]``, the smoothing gain of
TRP 0's ICI tap p, not of every tap. Clearing bit 3 moves the smoothed tap by
``8 (xn - x) / 2^16``, which the side tap turns into about ``(xn - x) / (16
x0)`` of its rounding step at a center tap of 1.0. In the cases of release 1.1
the filtered side tap moves by a small part of ``x0`` between symbols, and the
reference model with bit 3 cleared gives the same output in all ten of them.

``band_edge`` now has a second slot of ten symbols in which TRP 0's channel
has an ICI tap from the lower neighbour at 1.5 times its center tap, flipping
its sign every symbol. The slot sets that tap's process and observation noise
to 512 and 1,024, which brings its smoothing gain from 48,858 to 32,766 with
bit 3 set in eight of the ten symbols. It also sets layer 0's amplitude to
2,048 and spaces the symbols 2,300 cycles apart, so that a buffer is always
free and the case still checks that ``in_ready`` stays high. The tones of the
first slot are unchanged. In the reference model the output beats of two
symbols change when the gain loses bit 3 (3,166 beats), and the new model test
``smoothing_gain_bits`` holds the case to that. It fails on release 1.1's
case. The release 1.1 mutant bench of ``signoff-f``, run on the new case,
fails ``test=band_edge`` with mutant 27 (3,166 mismatched beats) and passes
without it. ``mutants-12a`` then counts 27 of 30, mutant 27 caught by
``test=band_edge``. The run takes 53,941 cycles, against 18,196, and the
twelve runs 4.28 s of simulation together (``bench-12b``, against 3.94 s in
``signoff-f``).

Mutant 0, unreachable
~~~~~~~~~~~~~~~~~~~~~

A cluster sum loads its first term and adds at most seven more, since the
length is clamped to 2 to 8 and the counter of remaining tones is three bits
wide. Each term is a sum or difference of a tone's 16-bit parts, at most
2^16 in magnitude, so a cluster sum stays within 2^19 and its adder never
overflows. Only an overflow reaches ``limit``.

``make cluster_limit_proof`` runs ``tests/mutants/prove_cluster_limit.py``.
It writes a copy of ``rtl/cluster_correlator.sv`` with the term and cluster
registers brought out to ports, and ``tests/mutants/cluster_limit_check.v``
drives every input freely after a reset in the first cycle, with
``scan_en`` low. It counts the terms held by each cluster sum and asserts,
for all six sums, that a term is within 2^16, that a sum of n terms is within
n 2^16, that no sum takes a ninth term, and that the adder does not overflow
when the sum takes a term. The clock gates are the project's cell model, so
SBY runs with ``multiclock on``, on ``abc pdr`` with ``aigsmt z3``. A copy
with the clamp removed and the counter widened to four bits, so that a
cluster can hold 15 tones, must fail.

=======================  ========  ================================================
Proof (``cluster-12a``)  Expected  Result
=======================  ========  ================================================
unit                     pass      PASS after 470 s
unclamped copy           fail      FAIL after 18 s, a ninth term in step 29
=======================  ========  ================================================

The proof covers one correlator, whose two instances differ only in the
layer that they take, so it covers the mutant's instance.

Mutant 22, unreachable
~~~~~~~~~~~~~~~~~~~~~~

The range check matters only when a shifted product needs more than 38 bits.
The table bounds each operation of the trackers and the deriver, with the
reciprocal's mantissa at most 65,536 and ``2^e <= d < 2^(e+1)``.

=================  =======================================================  =========
Operation          Bound                                                    Magnitude
=================  =======================================================  =========
CPE observation    ``|A0| y / 2^(9+e) <= 2^25 2^16 / 2^9``                  < 2^32
ICI observation    ``(2^33 + 2 2^23 1,792) 2^16 / 2^17``                    < 2^34.2
Prediction         ``P + Q``                                                < 2^25
Kalman gain        ``Pp y(d) / 2^e <= d y(d) / 2^e`` with ``d = Pp + R``    < 2^17
Smoothing gain     ``P y(Pp) / 2^e`` with ``P <= Pp``                       < 2^17
Update, smoothing  ``(|z - x| 2^16 + |x| 2^16) / 2^16``                     < 2^24.6
Variance update    ``Pp (2^16 - K) / 2^16``                                 < 2^24
Deriver products   ``2 2^46 / 2^16``                                        < 2^31
Amplitude scale    ``A y / 2^8``                                            < 2^24
Side ratio         ``|w| y / 2^e`` with ``|w| <= 2^15.5 (m + 1/2)^0.5``     < 2^32
Center tap         ``g |x0| / 2^(e+6)`` with ``|x0| <= 2^8 (m + 1/2)^0.5``  < 2^26.5
Side taps          ``2 2^17 2^11 / 2^17``                                   < 2^12
=================  =======================================================  =========

The largest is below 2^35, so the check never fires from the block's ports and
no case can show the mutant. As a cross-check, a scratch monitor bound into
the engine over the twelve bench runs (``range-12a``, not kept) found no
shifted product out of range, and at most 29 bits in a saturating format (the
saturation case) and 33 bits in the raw format of the lag sums. It guards the
engine alone, whose unit test (``make engine_unit``) catches a copy without
it. That test drives the engine's ports directly, so it cannot join the bench
as an ``[[extra_bench]]``, which must be a bench of ``ussela_pnt``.

Mutant 3, caught by an own monitor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant enables buffer 2 of layer 1 in the cycles without a read while it
is the drain buffer, and not in the cycles with one, so the buffer is read
while idle, and in its drains one cycle earlier than the design reads it. The data reach the
lanes unchanged, and no port shows a difference. The bench may not look
inside ``dut``, and the command's set-aside rule did not decide this mutant,
so it stays a survivor of the mutant check.

``make buffer_monitor`` runs every bench run with
``tests/buffers/buffer_monitor.sv`` bound into ``ussela_pnt``. It counts the
reads and writes of every buffer and the output beats and symbols, and
``tests/buffers/run_buffer_monitor.sh`` holds them to the access counts of the
specification. In a run without a core reset and with ``out_ready`` high, each
layer's reads must equal its output beats and its writes the words of its
symbols. With output stalls the reads may exceed the beats by the cycles of
``out_ready`` low. In every run at most one buffer of a layer may be read in a
cycle, and runs with a core reset are held to that rule alone.

=============================================  ==============  ===============================
Run                                            Result          Runs that fail
=============================================  ==============  ===============================
``buffers-12a``, the design                    12 of 12 pass   none, 8 runs compared exactly
``buffers-12b``, ``read_on_inverted.patch``    5 of 12 pass    early_late, reg_reset,
                                                               saturation (9,263 reads for
                                                               4,752 beats), zero_clusters,
                                                               band_edge, malformed, no_noise
=============================================  ==============  ===============================

The workload never uses buffer 2, since the ingress takes the lowest free
buffer and two are enough at its symbol rate.

``make mutant_proof``, retired
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Its mutant (11 of the release 1.0 draw) is not drawn since release 1.1, and
since the deriver shares the engine its miter left the engine's ports free and
failed at once. To decide anything it would need the engine's whole protocol
as assumptions (grants, one result per issue to the owner, latencies), and
its deriver-only form had already run PDR to the 1,800 s limit undecided.
No survivor of the present draw lies in the deriver, so the target, its
script and its miter were removed. The cluster proof above took its place
among the mutant proofs.

Runs
~~~~

===============  =================================================  =====  =========================
Run              Command                                            Wall   Outcome
===============  =================================================  =====  =========================
``bench-12a``    ``signoff run ... --only lock,design,bench -j 4``  40 s   PASS, 16 of 16 items
``mutants-12a``  ``signoff run ... --only coverage,mutants -j 4``   216 s  PASS, 27 of 30, 20 of 20
``bench-12b``    as ``bench-12a``, final model and cases            40 s   PASS, 16 of 16 items
``mutants-12b``  as ``mutants-12a``, final model and cases          208 s  PASS, 27 of 30, 20 of 20
``buffers-12a``  ``tests/buffers/run_buffer_monitor.sh``            111 s  12 of 12 pass
``buffers-12b``  the same with ``read_on_inverted.patch``           119 s  7 of 12 fail, as planted
``cluster-12a``  ``tests/mutants/prove_cluster_limit.py``           8 min  both verdicts as expected
``range-12a``    scratch range monitor in the engine                2 min  no product out of range
===============  =================================================  =====  =========================

Every run used the working tree of commit eba6683 with the changes of this
section, and every ``signoff run`` used ``signoff/ussela_pnt.toml`` with its
own ``--out`` folder.

The model tests pass (12 of 12), the engine unit test passes 1,840 of 1,840
vectors, and the engine monitor passes all twelve runs, ``band_edge`` with 13
passes of each client and a longest queue latency of 751 cycles.

Not done
~~~~~~~~

- The mutant check still counts mutants 0, 3 and 22 as survivors. Mutants 0
  and 22 are unreachable, and mutant 3 is caught only by the buffer monitor,
  which is not part of the command.
- The bounds of mutant 22 are derived by hand from the model's formulas and
  the RTL's operations. No formal proof over the block was run.
- The new ``band_edge`` was run on the release 1.1 netlists' gate-level
  benches of ``signoff-f`` with one random start each (BENCH PASS, 33 s on
  the final netlist), not by the gate-level check of the command.

Release 1.3.1
-------------

With release 1.3's function folded into the head, the command draws its
mutants from the new RTL. The landing test at commit a5aaae2 (``signoff run
... --only lock,design,bench,coverage,mutants -j 4``) caught 26 of 30 (86.7%,
85% needed) and 20 of 20 control mutants, with mutant 26 set aside by the
command's rule. The survivors are mutants 0 and 22, which no input can
reach (see above), mutant 3, which the buffer monitor catches, and mutant 14,
the read enable of layer 0's buffer 1 stuck at 1 in that buffer's chip
enable. Mutant 14 enables an idle buffer, so its reads are never captured and
no port shows it. The buffer monitor catches it as it catches mutant 3:
``tests/buffers/run_buffer_monitor.sh build/buffer_monitor_stuck
tests/buffers/enable_stuck.patch`` failed all 12 runs (418 s), each reporting
more reads than output beats, for example ``layer 0: 20896 reads for 4752
output beats`` in ``no_noise``.
