Ussela-PNT design review record
===============================

The plan was reviewed against the requirements before any design work. Each
finding below gives the failing case,
its severity, the fix that the specification took and the test or run that
covers it. A second reading of the plan raised four more cases (S1 to S4),
which are handled the same way. Bench runs are named by their ``+test``
argument. A run named here that does not pass yet is listed in the project's
pending file with its figure.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The side correlations hold the CPE tap times the pilots' lag product.
       With one two-tone cluster and no phase noise the side taps pinned at
       their limit and EVM fell to -9 dB.
     - High
     - The correlator sums the pilot lag product C and the counts N0 and N1,
       and the tracker subtracts z0 C before the filter (specification,
       sections Accumulation and Observations).
     - Model tests ``no_noise_side_taps`` and ``ici_beats_cpe_only``, bench
       run ``no_noise``
   * - R2
     - Reading a word once per eight tones delays tone 7 by about 14 cycles.
     - High
     - The word holding tone k+1 is read in every drain cycle and captured in
       the next.
     - RTL assertion on the read-to-port latency, active in every bench run
       with ``out_ready`` high
   * - R3
     - The workload could not measure its figures at the ports and never
       drained its last symbol.
     - Medium
     - Both figures are measured at the ports. The workload runs one slot and
       two symbols, the last a burst end.
     - Bench run ``workload``
   * - R4
     - With aligned symbols the third buffer is never used.
     - Medium
     - Even symbols at the start and odd symbols at the end of their period.
     - Bench run ``early_late``
   * - R5
     - A third lane drains no faster.
     - Medium
     - L is 1 or 2, chosen at the first synthesis.
     - ``drain_cycles`` of the workload and the cell count in the run record
       that chose L
   * - R6
     - A cluster ending on tone 1,583 enters the total a cycle after the last
       tone.
     - Low
     - Totals are captured after the last beat has left the correlator
       pipeline, and the tracker starts from that event.
     - Bench run ``band_edge``

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R7
     - A core reset after the core acknowledged let ``csr_ack`` rise with
       cleared data and ran the access twice.
     - High
     - The reg_clk front end owns the handshake. The core's read data
       register is not reset, and the core reset's minimum length lets an
       acknowledged access finish (interface specification, section Around a
       reset).
     - Bench run ``core_reset``
   * - R8
     - A register reset alone could lose or double an access.
     - High
     - ``reg_rst_n`` also resets the host's register master, and the front end
       takes no request until the core's acknowledge has fallen.
     - Bench run ``reg_reset``
   * - R9
     - One tap set cannot serve a burst end or a long stall.
     - High
     - A two-entry tap queue tagged with the buffer. The deriver waits while it
       is full.
     - Bench runs ``workload`` (burst end) and ``stalls`` (7,000-cycle stall)
   * - R10
     - A slot could start in the middle of a configuration update.
     - Medium
     - Staging and active banks, a commit register, status of pending and
       settled, and per-stage copies.
     - Bench run ``registers``
   * - R11
     - Tap history reads could tear or mix slots.
     - High
     - Half bit per symbol, explicit half in the address, 64-bit holding
       register, valid flags and slot counts in flip-flops.
     - Bench run ``registers``
   * - R12
     - Malformed input had no outcome.
     - Medium
     - ``in_index`` is the only position source, and the interface
       specification gives one outcome per malformed case.
     - Bench run ``malformed``
   * - R13
     - A read in flight at a stall returns unknown data.
     - Medium
     - The read-to-port pipeline holds as a whole and the read is issued again.
     - Bench run ``stalls``
   * - R14
     - Lane valid flags behind a closed clock gate survived a core reset.
     - Medium
     - Reset forces every clock gate open, and ``in_ready`` rises after every
       reset stage has released.
     - Bench run ``core_reset`` (reset in mid drain, then a clean case)
   * - R15
     - Reciprocals of zero.
     - Medium
     - The reciprocal of zero is that of one, absent observations have zero
       gain, and the noise registers reset to non-zero values.
     - Bench run ``zero_clusters``, model test ``reciprocal``
   * - R16
     - Saturation was unreachable with 16 clusters.
     - Medium
     - Up to 128 clusters from first start, spacing and count.
     - Bench run ``saturation``
   * - R17
     - Leaving scan shift could leave a runt clock and a toggling
       ``scan_out``.
     - Medium
     - Both resets are asserted after ``test_mode`` falls, and ``scan_out`` is
       held low outside test mode.
     - The project's scan shift simulation through every chain, followed by a
       functional symbol

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - The clock insertion cap of 350 ps had no derivation.
     - High
     - A buffered feed toward the sinks' centroid, the tree below it on
       upper-metal estimates, leaf-level gates, planned at 320 ps.
     - The project's insertion and skew script at each corner and mode on
       the routed tree (run ``release-b``: 279.3 ps and 60.7 ps at SS,
       222.6 ps and 50.6 ps at TT, 194.5 ps and 45.8 ps at FF, in both
       modes). The first routed block (``eco-i``) missed the skew limit in
       shift mode (106.5 ps at SS), which the tree stage's tap tuning mended
   * - R19
     - An early SRAM clock against the skew limit.
     - High
     - Skew counts SRAM clock pins, the offset is 20 to 40 ps at the slow
       corner, and the north row is mirrored.
     - The insertion and skew script, and sign-off hold at the fast corner
       (run ``release-b``: SRAM clocks 18.3 to 37.6 ps ahead at SS, one of
       seven 1.7 ps short of the window; skew 60.7 ps with them; hold
       +10.0 ps at FF). The window was later derived from the SRAMs' own
       paths (specification, section Clock tree), and the SRAM window script
       checks each routed block against it (run ``release-d``: 20.3 to
       34.7 ps ahead at SS, every SRAM inside its range)
   * - R20
     - Region sizes did not follow the cell distribution.
     - High
     - A portrait outline of about 198 by 227 um and a narrower west region.
     - The first placement's density map in its run record
   * - R21
     - Macro power and the corner of the drop analysis.
     - Medium
     - The slow corner and 3% in the limits, gated SRAM clocks, and a grid
       derived in the specification.
     - Sign-off power and drop checks
   * - R22
     - The accumulator adder mapped to a ripple chain.
     - Medium
     - A hand-written parallel-prefix adder, SLVT allowed on the loop.
     - The loop's worst slack, reported at every stage and at sign-off
   * - R23
     - The lane was larger than planned and a one-stage multiply missed
       timing.
     - Medium
     - Pipelined multipliers, L chosen from the real count.
     - The first synthesis's count and the lanes' placed timing
   * - R24
     - Scan shift across the clock mux.
     - Medium
     - A lockup latch where a chain crosses between the trees, and hold repair
       in shift mode.
     - Sign-off hold in ``shift`` at every corner, and the scan shift
       simulation on the routed netlist. The first whole sign-off
       (``signoff-a``) found hold misses at the register port's flops in
       shift mode, which the flow had not timed. The ECO stage repaired them
       (``eco-i``) and ``signoff-b`` reads them met
   * - R25
     - The SLVT limit was only reported.
     - Low
     - The flow keeps SLVT out of repair except on named paths and fails a
       stage above 28%.
     - The SLVT share script after every sizing stage

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Stages that load their copy late could take a mixture of a committed
       set and one that the host is already writing.
     - High
     - Stages load from an active bank, not from the staging registers. A
       load into the active bank waits until the last stage has taken the
       previous one (``settled``), counting the slot starts that the deriver
       has not reached yet.
     - Bench run ``registers``, with every staging register written across a
       slot start without a commit, and case ``short_slots``, in which sets
       committed in slots of one and of two symbols wait through the next
       slot start, which is not settled
   * - S2
     - A core reset just after the core acknowledged a read could pass cleared
       read data to the host with a valid ``csr_ack``.
     - High
     - The core's read data register has no reset, an access that the core
       acknowledged completes, and the core reset's minimum length outlasts
       the front end's request.
     - Bench run ``core_reset``
   * - S3
     - Tap history from before a core reset could pass as current.
     - High
     - A written mask for each half and TRP, cleared by reset and when a new
       slot takes the half, readable in HISTORY_MASK.
     - Bench runs ``registers`` (halves not valid after a core reset),
       ``workload`` (mask polling) and ``core_reset`` (a slot of four symbols,
       a core reset, then a burst end at symbol 2 of a slot that reuses the
       same half and slot count)
   * - S4
     - Smoothing across a slot boundary had two conflicting noise settings.
     - Medium
     - The prediction into a symbol uses that symbol's slot settings, and the
       one predicted variance serves both the update and the smoothing.
     - Case ``registers`` changes the process noise at the boundary

Shared arithmetic engine
------------------------

Release 1.1 shares one multiplier, reciprocal and rounding shifter among both
trackers and the tap deriver. The changed specification was reviewed the
same way, against the requirements alone, with concrete cases worked through
it. The review ran a burst end, one-symbol slots, a core reset and a commit
during a pass, both TRPs at saturation, the drain at the longest schedule and
the order of the three clients. Four findings came out of it. The cases that
held are the burst end at the planned rate (second set queued about 760
cycles after the last tone), settled timing (about 11,000 cycles, 2,200 at a
burst end), one- and two-symbol slots, a commit or a core reset during a
pass, and the widths of every operand on the engine.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The interface promised the last beat of symbol n within 3,800 cycles
       of the last input beat of symbol n+1 at L = 1, but the engine's
       schedule gives about 3,801, and the timing budget's drain row
       disagreed with the lane section.
     - Medium
     - The interface bounds became 2,300 and 3,900 cycles (4,100 and 7,100
       at a burst end), for symbols that end at least 250 cycles apart, and
       the specification gives the pass lengths and the queue times.
     - Bench figure ``drain_cycles`` on ``workload`` (6,971 cycles in run
       ``rtl-1.1a``) and the engine monitor's queue latency on every bench
       run (run ``engmon-final``: 614 cycles for a smoothed set, 751 for a
       burst end's filtered set)
   * - E2
     - With the trackers ahead of the deriver in priority, a tracker that
       took the next symbol's totals while its own tap set waited could
       overtake the deriver, either locking up the engine or queuing the
       earlier taps about 1,100 cycles after the later symbol's last tone.
     - High
     - A tracker takes new totals, and asks for the engine, only once the
       deriver has taken its tap sets, so no pass overtakes the deriver
       (microarchitecture notes, section Arithmetic engine). A symbol of k
       tones right behind another still delays the other's taps to about
       1,220 - k cycles after its last tone, which the specification and
       the interface now state.
     - Engine monitor bound into every bench run (``make engine_monitor``):
       no request while a tap set is offered, no grant overlap, no request
       dropped with results in flight, queue latency per push (run
       ``engmon-final``, 12 of 12 pass, 951 cycles at most, in
       ``malformed``). A stimulus outside the bench with a short symbol of
       8 to 300 tones gave 1,215 to 923 cycles, as stated.
   * - E3
     - The engine's formats were described as the saturating widths of the
       numerics, which do not name the gains' limit of 65,536. With R = 0
       and Q = 8,445,893 the unlimited gain is 65,537.
     - Low
     - The limit is the engine's gain format, named in the microarchitecture
       notes.
     - Engine unit test (``make engine_unit``, 1,840 vectors from the
       model's arithmetic, run ``eu-head``), whose vector ``gain_clamp`` is
       this case. A copy of the engine with the limit at 65,535 failed 16
       vectors (run ``eu-head-bad-gain``). No case of the bench reaches the
       limit.
   * - E4
     - A burst-end symbol that is itself a restart has nothing to smooth,
       but the specification said that two tap sets are always derived at a
       burst end.
     - Low
     - The specification and the microarchitecture notes say that only the
       filtered set is derived for such a symbol.
     - Engine monitor (one push for the symbol, seen in
       ``resets_together``; a copy of the design that also delivered a
       smoothed set failed that run)

Spare cells of release 1.2
--------------------------

Release 1.2 adds spare cells for metal-only fixes and a metal-only ECO stage
(specification, section Spare cells and ECOs). The plan for the spares and
the ECO stage was read against the requirements, the flow's stages and the
sign-off command's help before the specification took it in, and three
cases failed. The specification carries their fixes. The runs that cover
them are those of the release 1.2 build and of its ECO trial.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A spare flop with its clock tied stops the flow. The flow's
       constraint check runs in every stage from the floorplan to global
       route and stops on any register clock pin that no clock reaches.
     - High
     - Spare flops are ungated sinks of the core_clk tree like any other
       register, and the flow's check stays as it is.
     - Every stage's constraint check on the build with spares, and the
       clock report's skew with the spare flops among the sinks
   * - P2
     - Spare flops outside the chains break scan. The floorplan and scan
       check finds a scan flop on no chain, the shift simulation's chain
       count is wrong, and a spare flop that an ECO uses becomes a register
       without scan access.
     - High
     - Spare flops are scan flops with their data input tied, stitched into
       the eight balanced chains, so that using one changes only its data
       input.
     - The floorplan and scan check, and the shift simulation through every
       chain on the hand-off netlist
   * - P3
     - The ECO's frozen exception can match nothing. A spare used in place
       keeps its cell and its location, so neither the base layers nor the
       placement report it, and an exception that matches no change fails
       the frozen check.
     - Medium
     - The ECO's frozen table keeps ``logic`` as well for a change that
       keeps it, and excepts only changes that a kept item reports, each
       with a reason.
     - The frozen check of the release 1.2 ECO trial

A fresh review of the changed specification, against the requirements alone
and with concrete cases worked through it, gave the findings that follow.
Figures of the wire model are those of run ``wire-12b``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - Half the margin (26.5 ps) did not cover the stated 16 um reach on the
       worse output edge. The OA21x2 reaches 15.0 um, the BUFx2 15.2, the
       AO22x2 15.7 and the XOR2x2 15.8, and the OA21x2 costs 28.2 ps at
       16 um.
     - Medium
     - Reach 15 um and grid radius 13 um.
     - The spare check's worst distance per region on the final database,
       held to 15 um (trial ``spare-d`` at placement: 14.1 um at most)
   * - Q2
     - A spare's own delay was left to the rest of the margin, but it
       reaches 31.2 ps with the derate (XOR2x2, falling) and 27.6 ps
       (AO21x2), and gates in series had no budget.
     - Medium
     - The specification gives each kind's inserted delay at d = 0 and at
       the reach. A fix needs slack for its detour plus the own delays of
       its gates in series, and the reach bounds only the detour.
     - The inserted delay table (``wire-12b``), and the ECO trial's setup
       slack before and after on its path at SS
   * - Q3
     - The spare flop was an SDFHx1, missing from the reach table. Its QN
       costs up to 29.2 ps one way over 16 um.
     - Medium
     - The spare flop is an SDFHx2, in the reach table at 23.7 um one way.
     - ``wire-12b``, and the spare check, which fails on a resized spare
   * - Q4
     - A spare check that compared nets exactly would fail every spare flop:
       CLK moves to a leaf net, SE to a buffered scan enable and SI behind
       hold buffers.
     - Medium
     - The check traces CLK to ``core_clk`` through the tree's cells, SE to
       ``scan_en`` through buffers, and SI and QN along the chain list
       through buffers and delay cells. D and combinational inputs must be
       on the tie net exactly.
     - The spare check on the release 1.2 build, and its planted faults
       ``spare_moved`` and ``spare_input_used``
   * - Q5
     - Flops moved out of the grid's box between the scan stage's placement
       and the final one, and clusters beside a macro halo landed far from
       their grid point.
     - Low
     - The scan stage places with the placement stage's density (0.55) and
       routability setting. A cluster takes the rows nearest its grid point
       by the distance to each row segment.
     - The spare check's worst distances per region on the final database
       (``spare-d`` at placement: west 14.1, corner 13.0, band 13.5 um,
       channels 31.9 um and not held)
   * - Q6
     - The ECO script was said to rewire spare and tie cells only, but a fix
       also moves load pins onto a spare's output. The trial keeps the
       logic, so it tries no spare flop, constant one or RTL patch.
     - Low
     - The specification says that the script changes spare and tie pins
       and moves existing load pins onto a spare's output, and nothing else.
     - The ECO trial for the rewiring. A functional trial waits for the
       release that makes a functional change, since release 1.2 keeps the
       function.
   * - Q7
     - No hold rule for a fix. A spare flop is ungated while its neighbours
       sit under leaf gates, so skew up to the limit could break hold on a
       new path at FF.
     - Low
     - A fix is timed for hold at FF on its touched endpoints, with a spare
       buffer or the cluster's inverters as delay where needed.
     - The ECO trial's hold report at FF on its touched endpoints
   * - Q8
     - Too few cells per cluster was blamed on the sticky bit's seven cells.
       The corner reaches east to the first south buffer, so it holds part
       of the channel in front of it (x 67.02 to 79.02 um, y 43.1 to
       85.1 um), against the statement that channels get no cluster.
     - Low
     - The specification gives the reason (a spare of every kind takes 13
       cells) and states that corner clusters can sit in that part of the
       channel, where the flow places logic and flops too. The buffer's
       pins are on M4, while the spares use M1 and M2.
     - ``spare-d`` (three of the eight corner clusters there), and the spare
       check's pin access on the routed release 1.2 build

Functional metal-only ECO of release 1.3
----------------------------------------

Release 1.3 adds STATUS bit 6 ``history_overrun`` and raises the ID's
revision as a metal-only ECO on release 1.2 (specification, section Release
1.3). The plan for the change was read against the requirements, the
interface specification's register and malformed-input sections, the ingress
and register file RTL, the metal-only ECO stage and the sign-off command's
help before any work, and four cases failed. The specification carries their
fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The change cannot go into the head's RTL. A changed ``rtl/`` is
       synthesized again, the scan stage places the spare clusters from a
       new global placement, and the base becomes a new layout whose net
       names no longer match the connection list. The block's own
       configuration would run the new bench on release 1.2's netlist, and
       the ECO's equivalence check would compare release 1.3 with release
       1.2's synthesis.
     - High
     - At commit b0d45a2, where releases 1.2 and 1.3 are rebuilt (README,
       section Releases), the tree keeps release 1.2's RTL, model, bench,
       vectors and scripts. The change is a patch in ``eco/`` that make
       applies to a copy, and the ECO configuration's design and synthesized
       netlist are the copy's. The rebuilt base is held to a committed
       checksum of release 1.2's final DEF, built at eight threads. The head
       carries release 1.3's function in its own sources and builds it as a
       new layout, release 1.3.2 (release 1.3.1 at commit 7bd1d64).
     - At commit b0d45a2: the base check in ``make signoff`` and its
       planted fault ``base_cell_moved``, and ``equiv`` and ``rtl`` of the
       ECO's sign-off against the patched copy. The head's make runs no
       base check.
   * - U2
     - An event built from the ingress's start strobe, ``in_slot_first``
       and POSITION 19:16 hangs a six-input AND, the sticky bit's gates, two
       cluster detours and the run to the register file behind the start
       logic, which ends the block's worst register paths (+71.3 ps at SS in
       ``release-e``), and loads the start strobe with new branches. The
       record check fails below +14.6 ps at SS, as the ECO trial showed.
     - High
     - The event is formed one cycle later from register outputs alone: the
       registered start and slot start strobes and a spare flop that holds
       POSITION 19:16 == 15 each cycle. The interface specification gives
       the cycle in which the bit sets, and release 1.3 renews the record
       from its own run.
     - The ECO's timing report through every rewired pin and every tapped
       net's driver at SS, TT and FF, and the record check of the release
       1.3 run
   * - U3
     - The bench would see bit 6 only where it sets. No run starts a symbol
       at POSITION 19:16 = 15, STATUS reads masked bit 6, and an event that
       forgot the reset, the slot start or the index check would pass and
       then be proved equivalent to wrong RTL. A clear before the event and
       a clear in its cycle both leave the bit set, so a search over write
       offsets cannot tell which one was hit.
     - Medium
     - The new case adds a slot of exactly 16 symbols followed by a slot
       start, a core reset followed by a symbol without ``in_slot_first``, a
       discarded and a held first beat at symbol 15, a short sixteenth
       symbol and a burst-end restart at symbol 15. STATUS is read after
       the sixteenth and the seventeenth symbols, every run's status check
       reads bit 6, and the clear in the event's cycle is aimed by the
       bench's calibrated write offset.
     - The new case, seen to fail on release 1.2's RTL (planted fault
       ``release_1_2_rtl``) and on its final netlist, and the mutants of the
       patched RTL
   * - U4
     - The ECO's own checks would read release 1.2's database. The detailed
       router rewrites neighbouring wires and clock trunks, which the frozen
       clock tree item does not compare, while the clock report, the SRAM
       window, the pair skew, the read-back and the views would come from
       the base, and the scan shift from the base's netlist. A used spare
       flop would never be shift-simulated.
     - Medium
     - ``make signoff`` runs every own check and builds the hand-off views
       on the ECO's database, and the mask report names the nets whose
       wires changed, clock nets apart.
     - The release 1.3 run record, with its clock figures and views from
       the ECO's database

A fresh review of release 1.3, given only the requirements, the patched
interface specification, this specification and the connection list, worked
the event against the malformed-input rows near symbol 15, each reset alone
around the event and the clear, scan shift through the used spare flops,
gate-level simulation from a random start, the ID and bit 6 on every
address, hold at FF and setup at SS on the new paths. Its findings follow.
Where a finding rested on a fact of the netlist that the reviewer could not
see, the fact is given with the check that settles it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The XOR2 on read data bit 6 would toggle the bit every cycle if the
       read data register held its value through a feedback path, since
       that path would then see the register's own output with the added
       term still true.
     - High
     - None needed. The read data registers load only through the read
       clock gate, whose enable is the read strobe and which stays closed
       in reset, so the added terms act only in a load cycle. The
       specification now says so.
     - ``equiv`` of the ECO's sign-off (the gate is proved as an enable),
       and the STATUS reads of the new case on the ECO's netlist in
       ``gatesim``
   * - V2
     - ``net8466`` was not named in the connection list's header, and its
       polarity decides ID bit 0 (0x504E5403 if it were the inverse).
     - High
     - The header names it as a buffered copy of ``history_read``.
     - The ID reads of the patched bench on the ECO's netlist, and
       ``equiv``
   * - V3
     - The address decodes' width was not given. A partial decode would
       also change HISTORY_STATUS, HISTORY_MASK or unused addresses.
     - Medium
     - The header and the specification state that both decodes cover all
       twelve address bits.
     - ``equiv`` of every read data bit's next state over all addresses
   * - V4
     - Setup through the read data bits and through the tapped drivers
       had no figure, and the 0x002 decode is tapped 18.7 um from its
       spare, beyond the 15 um reach.
     - Medium
     - The reach places the spares and does not bound a fix. The ECO's
       timing report gives setup and hold through every rewired pin and
       every tapped driver, before and after, in both modes at SS, TT and
       FF, and the release 1.3 record gives them.
     - The ECO's timing report, and ``slack`` and ``record`` of the ECO's
       sign-off
   * - V5
     - The bench was not said to cover the bit, and some cases were
       missing: a stray ``in_slot_first`` inside symbol 15, seventeen
       symbols after a core reset without a slot start, and a write of bit
       6 to every other writable register.
     - Medium
     - The new case of the registers run holds the cases of U3 and these
       three.
     - The registers run on the patched RTL and on the ECO's netlist, each
       addition seen to fail on a wrong RTL
   * - V6
     - The clear against the event was given in core cycles only, which a
       bench at the ports cannot see.
     - Low
     - The interface specification gives the window at the ports as well.
     - The registers run's calibrated clear in the event's cycle and one
       cycle later
   * - V7
     - The two spare flops' QN nets were used without being named.
     - Low
     - The header names them as chain nets that gain loads.
     - The spare check with the connection list, and the scan shift on the
       ECO's netlist
   * - V8
     - The equivalence check had no stated register map for the two spare
       flops.
     - Low
     - The specification states which flop holds which register and its
       polarity. The check matches them unaided.
     - ``equiv`` and ``rtl`` of the ECO's sign-off
   * - V9
     - The cell count was wrong (14 against 16).
     - Low
     - Corrected to 16.
     - The spare check's count of used spares
   * - V10
     - The ECO's timing report covered the functional mode only, while
       shift mode times front-end paths into the new gates on core_clk.
     - Low
     - The report runs in both modes.
     - The ECO's timing report in shift mode at SS, TT and FF

The review found no fault in the event's response to the malformed-input
rows, in either reset alone or both together, in scan shift through the two
flops, or in a random start once the core reset has acted.
