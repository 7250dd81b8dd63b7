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
