Ussela-PNT specification
========================

Ussela-PNT removes phase noise from the two equalized layers that the MIMO
detector of an FR2 handset modem delivers, one layer for each transmission
point (TRP). For every OFDM symbol it correlates each layer's PTRS clusters,
tracks the common phase error (CPE) tap and the two adjacent ICI taps of each
TRP with a Kalman filter, smooths them with a lag of one symbol, and then
de-rotates and deconvolves every tone of the delayed symbol. The block is
hardened as one flat ASAP7 macro, ``ussela_pnt``, closed at 1.0 GHz. The modem
carries two instances, one for each 200 MHz component carrier.

This document is the specification. The ports, the registers and everything
seen at the boundary are given in the interface specification. The unit
boundaries inside the block are given in the microarchitecture notes. The
Python reference model implements the section Numerics exactly, and the RTL
must match it bit for bit.

Normal operation
----------------

A symbol holds 1,584 tones per layer, with tone indices 0 to 1,583 at 120 kHz
spacing. Tones arrive in order, one tone of each layer per beat, at up to one
beat per cycle, and a symbol arrives once every 8,920 cycles. The first tone of
a symbol carries ``in_sym_first``, and the first tone of the first symbol of a
slot carries ``in_slot_first`` as well. A slot normally holds 14 symbols.

The ingress writer packs eight tones into a 256-bit word, so a symbol fills
words 0 to 197 of a 256-word buffer. Each layer rotates through three
single-port buffers. While symbol n+2 is written into one, symbol n+1 waits for
its taps in the second and symbol n is drained through the equalizer from the
third. Both layers always use the buffer of the same number. The buffer number
and the symbol's status travel with the symbol from unit to unit as a tag.

The cluster correlator sees each tone as it enters. When the last tone of
symbol n+1 has passed through it, its per-symbol totals are final. The Kalman
tracker of each TRP then updates its filter with symbol n+1 and smooths symbol
n. The tap deriver turns the smoothed taps of symbol n into one de-rotation tap
and two cancellation taps per TRP and puts them, tagged with the buffer, into a
two-entry tap queue. The equalizer takes the entry when it starts that buffer,
and applies the taps to every tone of symbol n. The taps for symbol n are in
the queue within 1,000 cycles of the last tone of symbol n+1.

Each tracker keeps its own filter state and sequencer, but the multiplier,
the reciprocal and the rounding shifter form one arithmetic engine that both
trackers and the deriver use in turn. These units work once per symbol and
need a few hundred cycles of the 8,920, so one copy serves all three. A unit
holds the engine for a whole pass, tracker 0 first, then tracker 1, then the
deriver, which can only start once both trackers have smoothed.

The tracker runs continuously across slots. The first symbol after a core
reset, or after a symbol marked with ``in_burst_end``, restarts each filter
from its own observation. A burst-end symbol is equalized with its filtered
taps, because no later symbol smooths it. At a burst end two tap sets are
derived together, the smoothed taps of the symbol before it and the filtered
taps of the burst-end symbol itself, and the queue holds both. A burst-end
symbol that is itself a restart has nothing to smooth, so only its filtered
taps are derived.

Timing budget of one symbol
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================================================  ==================
Step                                                     Cycles, at most
=======================================================  ==================
Last tone through ingress and correlator, totals final   12
Tracker update and smoothing, TRP 0 then TRP 1           2 x 250
Tap deriver, both TRPs, once per tap set                 150
Queue to first read of the buffer                        4
Drain at L = 2 (one lane per layer)                      1,584 + 12
Drain at L = 1 (one lane for both layers), as built      3,176
=======================================================  ==================

A tracker pass takes 233 cycles and a deriver pass 134, and each handover of
the engine costs three cycles, so the taps of symbol n are in the queue about
620 cycles after the last tone of symbol n+1. At a burst end the deriver runs
a second pass for the burst-end symbol's filtered taps, which are queued
about 760 cycles after its last tone. Both lie inside the 1,000-cycle
deadline. A tracker takes the next totals only after the deriver has taken
its tap sets, so a later symbol never overtakes the deriver. The deadline
therefore holds for every symbol that ends at least 250 cycles after the one
before, which every full symbol does. When a symbol of k tones follows
right behind another, its totals wait for the engine, and the taps of the
symbol ahead of it are queued about 1,220 - k cycles after its last tone, up
to about 220 cycles past the deadline for a very short symbol (design
review record, section Shared arithmetic engine). From the last input tone of symbol n+1 to the last output beat of
symbol n the block therefore needs about 2,300 cycles at L = 2 and about
3,800 at L = 1, well inside the 8,920-cycle symbol period. The workload figure
``drain_cycles`` measures this time at the ports, and the figure
``ingress_stall_cycles`` counts the cycles in which ``in_valid`` is high and
``in_ready`` low. Both are taken over the workload run described in the
section Verification.

Numerics
--------

All values are two's complement integers unless called unsigned. A value
``Qm.f`` has ``f`` fraction bits. The following operators are used
throughout, in the model and in the RTL.

``rnd(x, s)``
    For ``s > 0``, ``floor((x + 2^(s-1)) / 2^s)``, which rounds half up for
    negative values too (``rnd(-3, 1) = -1``, ``rnd(-5, 1) = -2``). For
    ``s = 0`` it is ``x``, and for ``s < 0`` it is ``x * 2^(-s)``.

``sat(x, w)``
    ``x`` clamped to ``[-2^(w-1), 2^(w-1) - 1]``.

``usat(x, w)``
    ``x`` clamped to ``[0, 2^w - 1]``.

Every narrowing is ``sat(rnd(...))`` or ``usat(rnd(...))`` to its output
width, in that order. Complex products are formed exactly, with
``(a + jb)(c + jd) = (ac - bd) + j(ad + bc)``, before any rounding. No value
that the trackers or the deriver narrow needs more than 35 bits after its
shift (the largest is the ICI observation), so the engine's 38-bit shifter
saturates each of them exactly.

Tones
~~~~~

A tone is 32 bits, with I in bits 31:16 and Q in bits 15:0, each a signed
16-bit integer. Tone values are in units of one LSB, which the rest of this
section calls tone units.

Pilot sequence
~~~~~~~~~~~~~~

Each layer has its own 31-bit pilot seed register. At the first tone of every
symbol the layer's generator state is loaded with

``state = (seed XOR (symbol << 26)) AND 0x7FFFFFFF``, or 1 where that is 0,

where ``symbol`` is the symbol's number within its slot (0 to 15). One step
of the generator outputs ``b = state[0]`` and then sets
``state = (state >> 1) | ((state[0] XOR state[3]) << 30)``. This is the
sequence ``c(n + 31) = c(n + 3) XOR c(n)``. The generator takes two steps for
every in-cluster tone, in tone order: the first bit gives ``sI`` and the
second ``sQ``, and the pilot is ``p = (1 - 2 sI) + j (1 - 2 sQ)``. Tones
outside the clusters do not step the generator.

Clusters
~~~~~~~~

Each layer has its own cluster settings: first start ``F`` (0 to 2,047),
spacing ``S`` (0 to 2,047), count ``N`` (0 to 255, values above 128 act as
128) and length ``Lc`` (0 to 15, values below 2 act as 2 and above 8 act as 8).
Cluster ``c`` for ``c = 0 .. N-1`` starts at tone ``F + c S`` and covers
``Lc`` tones. The rules below decide every case, overlapping settings
included.

- A cluster starts at tone ``k`` when ``k`` equals the next start position
  and fewer than ``N`` clusters have started in the symbol. The next start
  position is then advanced by ``S``. The first next start position of a
  symbol is ``F``.
- A cluster ends after ``Lc`` tones, at the last tone of the symbol, or
  where the next cluster starts, whichever comes first. A new start
  therefore cuts an earlier cluster short when ``S < Lc``.
- With ``S = 0`` only one cluster starts, because the position never recurs.
- A start position beyond the symbol's last tone starts nothing.

For every in-cluster tone ``k`` the correlator forms three terms from the
received tone ``r(k)`` and the pilots. Because ``p`` has components of
plus or minus one, each product is a sum or difference of I and Q and needs
no multiplier.

- ``T0(k) = r(k) conj(p(k))``, always.
- ``Tp(k) = r(k) conj(p(k-1))``, when tone ``k-1`` is in the same cluster,
  else 0.
- ``Tm(k) = r(k) conj(p(k+1))``, when tone ``k+1`` is in the same cluster,
  else 0.

Each component of a term lies within plus or minus 2^16 and is held as an
18-bit value.

The pilot lag product ``L(k) = p(k) conj(p(k-1))`` is formed for every tone
``k`` whose previous tone is in the same cluster. Its components are -2, 0 or
2.

Accumulation
~~~~~~~~~~~~

The accumulation has two levels. The cluster accumulator of each term and
component is one 26-bit register. On the first tone of a cluster it loads the
term, and on every later tone of the cluster it takes ``sat(acc + term, 26)``.
In the cycle after a cluster's last tone the cluster sum is added into the
per-symbol total as ``total = sat(total + acc, 26)``. Totals start at zero
for each symbol. Saturation of the cluster level cannot occur, because a
cluster sum holds at most eight terms of at most 2^16 each and so stays within
2^19. It is built and stated so that the loop is exactly the one that closes
in one cycle.

Per symbol and layer the correlator also counts ``N0``, the number of
in-cluster tones (11 bits), and ``N1``, the number of in-cluster tones whose
previous tone is in the same cluster (10 bits, at most 896), and sums the
pilot lag products into ``C``, a complex value with 12-bit components.

When the symbol's last tone has left the correlator pipeline, the totals
``A0``, ``Ap``, ``Am``, ``C``, ``N0`` and ``N1`` are final and go to the
tracker with the symbol's tag. The next symbol's first cluster can start in
the cycle after.

Reciprocal
~~~~~~~~~~

The unit ``reciprocal`` takes an unsigned 32-bit ``d`` and returns a mantissa
``y`` (unsigned Q1.16, 17 bits) and an exponent ``e`` (0 to 31) with
``1/d`` approximately ``y 2^(-16-e)``.

1. A ``d`` of 0 is taken as 1, so the reciprocal of zero equals that of
   one (``y = 65532, e = 0``).
2. ``e`` is the position of the leading one of ``d``. The normalized
   mantissa is ``u = d << (23 - e)`` for ``e <= 23`` and
   ``u = d >> (e - 23)`` otherwise, a 24-bit value in ``[2^23, 2^24)``. The
   right shift truncates.
3. The seed comes from a 64-entry table indexed by ``i = u[22:17]``:
   ``y0 = floor((2^24 + 129 + 2i) / (2 (129 + 2i)))``, which is 2^23 divided
   by ``(129 + 2i)``, rounded half up.
4. One Newton step: ``t = rnd(u y0, 23)``, ``y1 = rnd(y0 (2^17 - t), 16)``,
   and ``y = usat(y1, 17)`` limited to at most 65536.

The relative error is at most 7.3e-5 (about 2^-13.7) over every 24-bit
mantissa, largest just below the boundary of entries 1 and 2
(``u = 0x83FFB3``). The same unit
serves the count divisions, the Kalman gains and the tap deriver, as one
instance in the arithmetic engine.

Observations
~~~~~~~~~~~~

Taps and states are complex values with 24-bit components in Q16.8 tone units.
From the totals of one symbol, the tracker of a TRP forms three observations.
Here ``(y0n, e0n)`` is the reciprocal of ``N0`` and ``(y1n, e1n)`` that of
``N1``.

- ``z0 = sat(rnd(A0 y0n, 9 + e0n), 24)`` for each component. This is
  ``A0 / (2 N0)`` in Q16.8.
- ``zp = sat(rnd((Ap 2^8 - z0 C) y1n, 17 + e1n), 24)``, the complex product
  ``z0 C`` formed exactly.
- ``zm = sat(rnd((Am 2^8 - z0 conj(C)) y1n, 17 + e1n), 24)``.

The subtraction removes the CPE tap's share of the side correlations, which
is as large as the ICI itself (see the design review record, finding R1).
Because ``z0`` also holds ``(ap conj(C) + am C) / (2 N0)``, the subtraction
takes part of the side taps as well. The side observations come out low by
about ``|C|^2 / (4 N0 N1)`` of the side tap, about 1% for random pilots and up
to a quarter for seeds with few ones, such as the reset values 1 and 2.
The CPE observation is present when ``N0 > 0``, and the side observations
when ``N1 > 0``. An absent observation still has the value that the formulas
give (zero), but its gain is forced to zero.

Kalman filter and smoothing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the three taps of a TRP is a random walk with its own process noise
``Q`` and observation noise ``R`` (24-bit unsigned, in squared tone units).
The variance ``P`` of a tap is 24-bit unsigned in squared tone units. The
state ``x`` is complex, Q16.8. For symbol ``n`` and each tap, with ``x`` and
``P`` the filtered values of symbol ``n-1``:

1. Predict: ``Pp = usat(P + Q, 24)``, and the predicted state is ``x``.
2. Gain: ``(ys, es) = reciprocal(Pp + R)`` and
   ``K = min(rnd(Pp ys, es), 65536)``, unsigned Q1.16. ``K`` is 0 where
   the observation is absent.
3. Update: ``xn = sat(x + rnd(K (z - x), 16), 24)`` for each component, with
   the difference ``z - x`` formed at 25 bits, and
   ``Pn = usat(rnd(Pp (65536 - K), 16), 24)``.
4. Smooth the previous symbol: ``(yp, ep) = reciprocal(Pp)``,
   ``G = min(rnd(P yp, ep), 65536)`` and
   ``xs = sat(x + rnd(G (xn - x), 16), 24)`` for each component. ``xs`` is
   the smoothed state of symbol ``n-1``.

The process noise in step 1 is the one of symbol ``n``'s slot. The same
predicted variance ``Pp`` serves the update of symbol ``n`` and the smoothing
of symbol ``n-1``, also across a slot boundary where the settings change.

On a restart symbol (the first after a core reset, or after a burst-end
symbol) the filter starts from its observation: ``xn = z``, and ``Pn = R`` where the
observation is present or ``Pn = 2^24 - 1`` where it is absent. Nothing is
smoothed on a restart symbol.

The tap set for symbol ``n-1`` is ``xs`` of every tap of both TRPs. For a
burst-end symbol ``n`` the tracker also delivers ``xn`` as its tap set, after
the smoothed set of ``n-1``, or only ``xn`` where ``n`` is a restart symbol.

The tracker writes the filtered values of every symbol into the tap store
(section Tap store).

Tap deriver
~~~~~~~~~~~

For one TRP, with smoothed taps ``x0``, ``xp`` and ``xm`` (Q16.8) and the
layer's pilot amplitude ``A`` (16-bit unsigned, tone units):

1. ``m = usat(rnd(x0I^2 + x0Q^2, 16), 32)`` and ``(yh, eh) = reciprocal(m)``.
   This is ``1 / |x0|^2`` in squared tone units.
2. ``g = rnd(A yh, 8)``.
3. Center tap, Q2.10, 12 bits: ``c0I = sat(rnd(x0I g, 6 + eh), 12)`` and
   ``c0Q = sat(rnd(-x0Q g, 6 + eh), 12)``. This is ``A conj(x0) / |x0|^2``.
4. For each side tap ``s`` in ``p`` and ``m``: ``w = xs conj(x0)`` formed
   exactly, ``w' = sat(rnd(w, 16), 32)`` for each component, and the ratio
   ``q = sat(rnd(w' yh, eh), 18)`` for each component, Q1.16. This is
   ``xs / x0``.
5. Side taps, 8 bits with 9 fraction bits (a range of plus or minus 0.25):
   ``cs = sat(rnd(-(q c0), 17), 8)`` for each component, with the complex
   product ``q c0`` formed exactly.

With the pilots at amplitude ``A`` and no phase noise, ``x0`` tracks
``A (1 + j0)`` and the taps become ``c0 = 1`` and ``cs = 0`` exactly, so every
tone passes through unchanged.

Equalizer lane
~~~~~~~~~~~~~~

For tone ``k`` of a layer, with its layer's taps and ``r(-1)`` and
``r(last + 1)`` taken as zero (``last`` is 1,583, or the last tone of a short
symbol):

``s = 2^0 c0 r(k) + 2^1 cp r(k-1) + 2^1 cm r(k+1)``, each complex product
exact, and the output tone ``y = sat(rnd(s, 10), 16)`` for each component.

The factor 2 aligns the side taps' 9 fraction bits to the center tap's 10.

Configuration and commit
------------------------

The host writes configuration into staging registers. A write of 1 to the
commit bit arms a load, and the status shows ``commit pending``. The load
takes place at the next slot start (the slot's first tone leaving the
ingress) at which the configuration is settled, and copies every staging
register into the active bank. ``commit pending`` then clears.

Each stage loads its own copy of the active bank when the slot's first symbol
reaches it. The correlator and pilot generators load at the slot's first tone.
The trackers load when they process the totals of the slot's first symbol,
before its prediction. The tap deriver loads when it derives the taps of the
slot's first symbol. ``settled`` is low from every slot start, with or
without a load, until the tap deriver has taken its copy for that slot's first
symbol. The deriver needs the totals of the symbol after it (at a burst end,
of the symbol itself), so at the planned rate this is about 11,000 cycles
after the slot start (2,200 at a burst end). The block
counts the slot starts that the deriver has not yet reached, and ``settled``
is high while that count is zero. A load is held back while ``settled`` is
low, so the active bank never changes under a stage that has still to take
its copy. Every symbol is therefore processed entirely with the settings of
its own slot, and the host can write the staging registers again as soon as
``commit pending`` has cleared. A load needs a slot start at which
``settled`` is high. The slot start after a slot of one symbol that ends no
burst never gives one, however long the pause, so with such slots a load
waits for the slot start after a slot of two or more symbols at the planned
rate or after a burst end, and ``commit pending`` stays set until then.

A commit in the same cycle as a slot start is taken at the following slot
start. Writes into the staging registers while ``commit pending`` is set are
allowed, and the load takes the staging registers as they stand in the cycle
of the load, so the host waits for ``commit pending`` to clear before it
writes the next set.

Tap store
---------

The tap store is one 256 x 64 macro. A word is ``{tap I 24 bits, tap Q 24
bits, variance 16 bits}`` at address ``{half, symbol 4 bits, TRP, entry 2
bits}``. Entries 0 to 2 are the CPE tap and the taps ``p`` and ``m`` of the
filtered state of that symbol, with the variance field
``usat(rnd(Pn, 8), 16)``. Entry 3 holds the symbol's status (see the interface
specification, section Tap history). The half bit is bit 0 of the symbol's
slot count, and it travels with the symbol, so late writes of a slot's last
symbol never land in the other half.

Flip-flops cleared by a core reset hold each half's valid flag, slot count
and a written mask for each TRP. The first entry-3 write of a new slot into a
half makes it valid, gives it the slot count and clears both masks. Each
entry-3 write sets the symbol's bit in its TRP's mask. The host reads taps
only for symbols whose bits are set, so history from before a core reset
never reads as current.

Buffers, tags and the tap queue
-------------------------------

The ingress keeps the three buffers' busy flags. At the first tone of a symbol
it takes the lowest free buffer, marks it busy and starts the symbol's tag.
When the equalizer has read the last word of a buffer it frees it. When no
buffer is free, the ingress holds the symbol's first tone in its skid buffer
and ``in_ready`` falls, so nothing is lost.

A buffer's chip enable is high only in a cycle that writes a word of the
symbol being received into it, or that reads the word holding the next tone
that the equalizer captures from it. An idle buffer is never enabled, and at
most one buffer of a layer is read in a cycle. With ``out_ready`` high each
tone's word is read once, so a symbol of n tones costs n reads and
ceil(n/8) writes of its buffer (1,584 and 198 for a full symbol). While
``out_ready`` is low the pending read is issued again, which adds at most one
read per cycle.

The tag holds the buffer number, the flags slot first, burst end and restart,
the symbol number in its slot (0 to 15, counting from the slot's first symbol
and wrapping), the 16-bit slot count and the index of the symbol's last tone.
The slot count is 65,535 after a core reset and increments at every slot
first, so the first slot after reset has count 0. Symbols before the first
slot first after reset are numbered from 0 in slot 65,535.

The tap queue holds two entries, each with both TRPs' taps and the tag. The
deriver waits while the queue is full. The equalizer removes an entry when it
starts the entry's buffer, and keeps the taps in its own registers for the
drain.

Resets
------

Each clock domain has its own active-low reset, sampled by a two-flop
synchronizer, so assertion and release both act on the domain clock. The
synchronous reset forces every clock gate open, so gated registers are cleared
too. Every register of the core_clk domain has a reset value except the
buffer and tap store contents, the tone and tap data paths, the flip-flops
of every synchronizer, and the acknowledge and read data registers of the
register handshake. The acknowledge falls only when the request falls, so an
access that the core acknowledged before a core reset still completes.

================  =========================  ===========================================
Reset             Minimum length             Clears
================  =========================  ===========================================
``core_rst_n``    64 core_clk cycles and     Everything in the core_clk domain: the
                  16 reg_clk cycles          pipelines, buffers' busy flags, the tap
                                             queue, trackers, configuration (staging,
                                             active and stage copies) to reset values,
                                             status, the tap history valid flags,
                                             slot counts and written masks
``reg_rst_n``     8 reg_clk cycles           The register port front end in reg_clk. The
                                             host's register master must be reset with it
================  =========================  ===========================================

The core reset's minimum length lets an access that the core acknowledged
just before the reset finish at the port, and lets the front end's request
fall before the core leaves reset (section Register handshake of the
interface specification). After a core reset, ``in_ready`` rises only once
every reset stage has released.

Modes
-----

There are two modes, ``func`` and ``shift``. In ``shift``, ``test_mode`` and
``scan_en`` are high and ``core_clk`` runs at 100 MHz. A clock mux then puts
the reg_clk registers on core_clk, and the reset synchronizers pass the reset
pins straight through. ``scan_out`` is held low outside test mode. Both resets
are asserted after ``test_mode`` falls, before functional use. Clock gates
are ASAP7 ICG cells whose test enable is ``scan_en``. Full scan uses SDFH
flops with inverted chains, stitched into eight chains balanced to within one
flop. A lockup latch sits where a chain passes between the core_clk tree and
the muxed tree, and no chain ends on a synchronizer's first stage. From
release 1.2 the spare flops (section Spare cells and ECOs) are stitched into
the chains like any other flop.

Lane count and size
-------------------

The plan allowed one or two equalizer lanes, chosen at the first synthesis to
come nearest 49,000 placed cells. A lane alone is about 10,000 cells, as
planned, but the rest of the block came out well above its estimates, so both
choices lie above the plan. The block is therefore built with one lane
(``LANES = 1``), which alternates between the layers and drains a symbol in
3,176 cycles.

Release 1.0 placed 86,701 cells. Its trackers and deriver each carried a
multiplier, a reciprocal and a rounding shifter, and came to about 15,500
cells for each tracker and 12,300 for the deriver in the flat netlist, against
4,500 and 3,000 planned (run record Area by unit of release 1.0). Release 1.1
shares one arithmetic engine among the three, and the units now take the
figures below (run ``hier-1.1`` for the hierarchical count, ``place-1.1b``
for the flat netlist). The routed release build of release 1.1
(``release-d``) holds 66,410 placed cells, six of them the ECO stage's hold
buffers at the scan inputs. Release 1.2 adds 1,261 spare cells (section Spare
cells and ECOs), and its release build (``release-f``) holds 67,991 placed
cells, 66,730 without the spares.

====================  ========  ==================  ===================
Unit                  Planned   Release 1.0, flat   Release 1.1, flat
====================  ========  ==================  ===================
Tracker, each         4,500     15,500              4,500
Tap deriver           3,000     12,253              1,808
Arithmetic engine     (none)    (none)              15,014
Correlator, each      2,300     7,100               7,100
Equalizer, one lane   12,000    12,174              12,168
Register file         2,500     4,033               4,050
====================  ========  ==================  ===================

The correlators stay at about three times their estimate, because the
requirements fix their twelve saturating 26-bit adders and their one-register
accumulator loops. The engine holds one copy of the multiplier, the
reciprocal and the rounding shifter that release 1.0 had three times, with a
24-bit multiplier input for the deriver's products.

Floorplan
---------

The macros take 6 x 33.25 x 84.0 + 16.72 x 42.0 = 17,460 um2. In the
release 1.1 floorplan (run ``release-c``), after synthesis buffers and
unloaded cells were removed, the standard cells took 7,715 um2, so 54%
starting utilization gives a core of (7,715 + 17,460) / 0.54 = 46,620 um2.
The flow made it 201.7 x 231.1 um (46,615 um2 after rounding to rows and
tracks, 1.146:1), portrait so that the middle band is tall enough for the
lane. With the 1.08 um margin the die is 203.9 x 233.3 um, 47,560 um2,
against 51,944 um2 in release 1.0, whose netlist took 9,419 um2 of cells on
a 208.4 x 238.7 um core.

==========================  ==============================================================
Region                      Contents and size
==========================  ==============================================================
East, 3 x (33.25 + 12) um   Three columns of symbol buffers, each with a 12 um channel in
wide                        front of the pins on its west edge. Layer 0 in MX flush with
                            the north edge, layer 1 in R0 flush with the south edge, so the
                            clock and address pins of both rows face the middle band
Middle band of the east,    Writers, buffer selects, tap queue, the lane and the egress,
231.1 - 2 x 84 = 63.1 um    with the output pins at mid-height on the east edge
tall
West, 201.7 - 135.75 =      Input pins at mid-height, ingress and correlators by them, the
65.9 um wide                trackers, the engine, the deriver and the registers toward the
                            centre, and the tap store flush with the south edge at the
                            region's east end, beside the register pins
==========================  ==============================================================

The channels in front of the buffers take logic only at 30% density during
global placement, leaving room for pin access, hold buffers and the read and
write buses. Rows stop 2 um short of every macro. Taps are placed every
25 um, inside the kit's 30 um limit. The buffers block M1 to M4 only, so M5 to
M7 pass over them. Signals route on M2 to M7 and M8 and M9 carry power only.
The register port lies on the south edge of the west region, the test port on
the north edge of the west region, and ``core_clk`` and ``core_rst_n`` at the
southwest corner.

Release 1.2 keeps this floorplan, its outline, macro places and pins. The
floorplan stage sizes the core before the spare cells exist, and the spares'
clusters take free sites in the west, the tap store's corner and the middle
band (section Spare cells and ECOs).

From release 1.3.1 the floorplan stage takes the die and the core as the
figures above, in place of sizing the core from the synthesized area, so that
a new netlist keeps the outline, the rows and the pins that the chip uses.
The netlist of release 1.3.1 takes 7,678.8 um2 of cells at the floorplan, a
start utilization of 53.9%, which the floorplan check holds within 0.5
points of 54%.

Clock tree
----------

``core_clk`` enters at the southwest corner and must reach the lanes and the
buffer clock pins in the east within 350 ps at the slow corner, with at most
80 ps of skew over every sink, SRAM clock pins included. The tree is planned
stage by stage at the slow corner. From release 1.2 the spare flops are
ungated sinks of the tree and count in the insertion and the skew like every
other register.

The skew limit is judged on the spread of ``core_clk`` arrivals over every
sink, without derates, at SS, TT and FF in both modes, as the project's
clock report measures it. The requirement pairs the limit with the insertion
delay from the corner pin, and both describe the tree as built. The timer's
skew of related register pairs adds the 5% derates, the clock uncertainty
and the reconvergence credit, which sign-off already applies to every setup
and hold check, so a limit on it would count the same variation twice. It
also sees only pairs that share a path, and its worst pairs are intended
offsets, such as a clock gate above its registers or the early tap store
clock, whose paths pass with margin. The pair skew script reports it beside
the spread at SS in both modes (release 1.0, run ``skew-a``: 133.8 ps of
setup skew in the timer's terms, 103.8 ps without the uncertainty, against a
spread of 60.7 ps). The spread counts every sink and bounds the nominal skew
of any pair.

=============================================  ==========
Stage                                          ps
=============================================  ==========
Pin to the sinks' centroid, about 210 um of    80
feed in three buffered stages on M5 to M7
Tree builder levels, three or four buffers     120
Leaf clock gate with its fanout                65
Leaf wires and pins                            25
Total, against 350                             290
=============================================  ==========

The release 1.1 die is about 3% narrower and shorter than release 1.0's
(213.0 x 243.8 um), so the feed from the southwest corner to the sinks'
centroid shrinks from about 230 um to about 210 um, and the other stages keep
their budgets. The routed tree of ``release-d`` came to 271.0 ps of
insertion and 57.9 ps of skew at SS, in both modes.

After the tree builder, each tree buffer that drives more than eight
buffers is split into copies on the same input net, each taking up to eight
nearby loads. The builder had left the nets above the gates' leaf buffers
with up to 16 leaf buffers and 82 ps of slew at SS, which spread the gated
registers over 80 ps. Then every tree net with a pin above 70 ps on
placement estimates at SS is split in two by place, all its loads counted,
until none is. This runs before the taps below, which keep their own nets
within a bound of their own.
Placement estimates of the upper nets read 4 to 27 ps above the extracted
figures, so 70 ps keeps a margin to the 82.4 ps that the clock report allows
(section Clock-pin slew beyond the registers).

The clock mux of the register port and the seven SRAM gates take
``core_clk`` from tree nets chosen by their effect at the sinks. The tree
stage connects each candidate in turn, estimates the parasitics again and
reads the arrivals at the sinks themselves:

- The clock mux takes ``core_clk`` from the feed ahead of the tree's root,
  and a chain of delay buffers at the mux brings the mean arrival of the
  register port's flops in shift mode to the register mean. A tap on the
  upper tree nets slowed the registers below them by up to 40 ps, and the
  first routed block, whose mux hung on a leaf net, had those flops 70 ps
  late in shift mode (106.5 ps of skew at SS).
- Each SRAM gate tries its own leaf net, the net above it and the other
  upper nets whose buffer stands within 60 um of the gate, but never the
  root's net or a net of the first level of either tree (the gated
  registers' tree or the free registers' tree), whose wires would slow half
  of a tree. The gate starts as an ICGx6p67DC, and the stage then tries
  other sizes and one or two delay buffers at the gate, against 30 ps ahead
  of the register mean at SS. No gate is smaller than an ICGx5, since an
  ICGx4 driving the macro's clock pin read 83 to 86 ps at its output and an
  ICGx5 70 to 75 ps. All gates are read again once every tap is in place.
- A tap or a step is kept only where every pin that it touches (the tap net,
  the delay buffers' nets and the nets that the gate or the mux drives)
  reads at most 72 ps on placement estimates at SS, while one within that
  exists.

Placement estimates ran about 40 ps later than the extracted tree, but the
offsets of sinks against the register mean agreed within 5 ps, so offsets
are what the stage matches. The figures of the routed block stand in the
sign-off report.

The feed and the upper levels of the tree are routed on M5 to M7 with the
tree builder's non-default rule, which doubles the spacing. The plan asked for
double width as well, but the kit allows only listed widths on these layers
(0.024 um and then 0.12 um on M5, 0.032 um and then 0.16 um on M6 and M7), so
the feed keeps the single width. The tree builder places its root buffer at
the sinks' centroid and buffers the wire from the pin to it.

Clock wires are estimated on M5 (about 19 ohm/um, against the platform's
average of 51 ohm/um), where the tree is built. The SRAM clock pins are taken
off the register tree while it is built and hung back onto it afterwards, so
they are not balanced on a separate macro tree. The tree stage aims each
SRAM clock pin at 30 ps ahead of the register mean at the slow corner, and
hold at their inputs is repaired with delay cells.

The window that the SRAM clocks must meet comes from their own paths. A
clock pin that arrives d ps later gives its read data 1.05 d ps less setup
and its inputs 1.05 d ps less hold at the 5% derate, and the reverse for an
earlier pin. From the worst slack of the read data into the lane and the tap
store's readers and of the address, data and enables into each macro, at SS
and at FF with the macros' 10% derates on their delays and on their setup
and hold checks, each SRAM has a range of offsets in which every one of these
paths still passes. In release 1.3.2 (run ``signoff-k``, commit 03281a6) the
window common to all seven runs from 20.7 to 188.4 ps ahead at SS, bounded
late by input hold at FF (11.9 ps of slack at the chip enable of
``u_layer1_buffer0``) and early by the tap store's read hold (152.1 ps at
SS). The tightest input hold at FF is 5.9 ps, at the write data of
``u_layer0_buffer0``, whose own range starts at 12.5 ps ahead, and every
SRAM clock lies inside its own range, 18.1 to 32.1 ps ahead at SS (release
1.3.1: window 20.5 to 177.9 ps, tightest input hold 12.7 ps).
Release 1.0 (run ``window-a``), timed without the hold checks' derate, gave
16.2 to 170.1 ps. The skew
limit of 80 ps over every sink, SRAM pins included, bounds the early side
more tightly, at about 60 ps for that tree. The 20 to 40 ps of the first plan
was therefore a design choice inside this window, and the flow's own SRAM
window script derives the ranges again for each routed block and fails where
an SRAM clock lies outside its own range. Port registers stay within 30 ps of the
mean arrival, the sign-off limit for ASAP7. After the tree the constraints are
read again with the clock propagated, and setup and hold are repaired at the
slow and fast corners, with ``scan_en`` left free so that shift paths are
repaired too. The scan inputs keep at least 30 ps of hold at every corner,
so that a chip clock that reaches ``core_clk`` up to 20 ps later than the
budgets assume leaves them positive. Their wires run from the north edge to
the first flop of each chain, and the global route's estimates overstate
them, so the ECO stage repairs them on the routed block's extracted
parasitics (run record Scan-input hold on estimated and extracted wires).

Clock-pin slew beyond the registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command holds the register clock pins to 60 ps of slew at TT,
and the SDC sets no transition limit on the clock paths, so no check of the
command judges the other pins of the trees. The project's clock report gives
the slew at every pin of both trees by kind (the clock mux, tree buffers and
inverters, clock gates, the SRAM clock gates, the lockup latch, registers and
SRAM clock pins) in each mode at SS, TT and FF, and fails where a pin reads
above 82.4 ps at SS in either mode. That is release 1.3's worst, at the SRAM
clock gates' inputs. The tree buffers' own output edges are 1.34 times
slower at SS than at TT (57.3 against 42.8 ps in release 1.2), so 60 ps at
TT corresponds to 80 ps at SS. Release 1.4, the planned base-layer respin,
builds both trees to 80 ps at SS at every pin.

Slew above 80 ps comes after the tree builder, from the taps of the SRAM
gates and from nets that a split by count leaves long. The tree stage
bounds both on placement estimates (section Clock tree). The ECO stage then
gives a leaf net whose clock gate inputs read above 54.8 ps at SS on the
extracted block a copy of its buffer for the far half of its loads, and
moves a dummy load that reads above 58.2 ps next to its net's driver:
release 1.2's routed tree, which release 1.3 kept, read at most those
figures for the two kinds (run ``release-g2``, release 1.2 rebuilt up to its
route stage). Release 1.3.2 reads, at SS in both modes (run ``signoff-k`` on
build ``release-l``):

=====================================  ===========  ===========  ===========  ===========
Kind, at SS (ps)                       1.3          release-g2   1.3.1        1.3.2
=====================================  ===========  ===========  ===========  ===========
Clock mux input                                     29.4         29.2         29.5
Clock mux output                                    38.6         38.5         38.2
Tree buffer input                      80.9         82.8         104.7        71.1
Tree buffer output                                  57.3         47.2         44.3
Inverter (dummy load) input                         58.2         47.9         53.3
Clock gate CLK                                      54.8         61.1         52.1
Clock gate GCLK                                     59.6         57.7         57.0
SRAM clock gate CLK                    82.4         82.4         103.0        60.7
SRAM clock gate GCLK                   at most 80   72.0         159.6        71.1
Lockup latch CLK                                    34.0         18.7         18.6
Register CLK                           60.6         79.4         58.6         57.9
SRAM clock pin                         at most 80   54.6         120.0        54.0
=====================================  ===========  ===========  ===========  ===========

The column 1.3 holds the figures that release 1.3's records give. Release
1.2's ECO stage took the register at 79.4 ps (a spare flop on an upper net)
onto a buffer of its own. Every pin of release 1.3.2's trees reads at most
71.1 ps at SS, and every kind at most what release 1.3's records or
``release-g2`` give, except the clock mux input, whose 29.5 ps is 0.1 ps
above ``release-g2``'s 29.4 ps; release 1.3's records hold no figure for
that kind, and release 1.3's database was not rebuilt to read it.

Power grid
----------

The placed trial netlist draws about 77 mW at the slow corner with 10% input
activity (75 mW of logic and Liberty macro power), and sign-off adds 2.0 mW
for each 256 x 256 macro and 0.6 mW for the tap store, so the grid is sized
for 100 mW, or 160 mA per rail at 0.63 V. The limit of 3% is 18.9 mV per rail
at the slow corner.

=======  =========================================  =====================================
Layer    Straps                                     Purpose
=======  =========================================  =====================================
M1, M2   Rails along the rows, 0.018 um             Cell supplies
M5       0.12 um every 5.4 um                       Across the rows, and into the macros'
                                                    M4 rails over each macro
M6       0.288 um every 5.4 um                      Spreads current along the rows
M7       0.544 um every 21.6 um                     Joins M6 to M8, which run the same way
M8, M9   1.6 um every 10.8 um                       Mesh from the feed points
=======  =========================================  =====================================

With 160 mA spread over 49,700 um2, a feed point every 50 um in each
direction for each rail serves 2,500 um2 and about 8 mA. Half of that current
flows through the M8 and M9 mesh over 25 um at most, and the rest drops in the
M5 and M6 straps and the rails below them. The drop is measured by sign-off at
the slow corner with the feed points declared as the block's supply sources.
The VDD bumps sit at 25 um plus multiples of 50 um in x and y, and the VSS
bumps half a pitch further on, at multiples of 50 um, which gives 20 VDD and
16 VSS bumps on the die. Each feed point lies on the rail's M9 strap nearest
its bump.
The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8
and M9 0.114 um, which the kit's rules and the GDS need.

Threshold flavours
------------------

LVT gives the flops, all logic that synthesis maps and the spare cells.
SLVT is read by the placement and repair stages but kept out of repair, and
the placed block has none. The clock tree's buffers are SLVT, because with LVT buffers the tree
came out about 45 ps slower at the slow corner, over the insertion cap. The flow reports the SLVT share after every stage that
sizes cells and fails a stage above 28%.

Spare cells and ECOs
--------------------

From release 1.2 the block carries spare cells, so that a late fix can be made
in the metal layers alone, with the base layers of the released block
unchanged. The spares are not part of the function. The flow adds them after
synthesis, and the RTL, the testbench, coverage and the mutants never see
them. A fix that uses them is first made and tested in the RTL and the bench
like any other change.

Cluster contents
~~~~~~~~~~~~~~~~

The fixes we expect in this block are small changes of control: a term in a
state machine or a handshake, a register field or a status bit with its set
and clear terms and its bit of the read multiplexer, or a datapath bit that
must be inverted or gated. Each takes a few two- and three-input gates,
often an AND-OR or OR-AND, sometimes an XOR, and a flop for a new register
bit. The spares therefore come in identical clusters of 13 LVT cells, whose
names carry the suffix ``_ASAP7_75t_L``.

======  =========  =====  ====================================================
Kind    Cell       Count  Typical use
======  =========  =====  ====================================================
inv     INVx2      2      Inverting a term, a reset or a flop's output, or a
                          constant one from the tie net
buf     BUFx2      1      Driving a long or heavily loaded net, or delay for
                          hold
nand2   NAND2x2    1      A two-input term, such as a reset and a set term
nor2    NOR2x2     1      A two-input term of active-low signals
nand3   NAND3x2    1      A three-input term, such as a write strobe, an
                          address decode and a data bit
nor3    NOR3x2     1      A three-input term or an address decode
ao21    AO21x2     1      Set and hold of a sticky bit, or one more product
                          into a term
ao22    AO22x2     1      A bit of a read or load multiplexer
oa21    OA21x2     1      An enable gated by one of two conditions
xor2    XOR2x2     1      Inverting a datapath bit under control
flop    SDFHx2     1      A new register bit or pipeline stage
tielo   TIELOx1    1      Holds every spare input of the cluster low
======  =========  =====  ====================================================

Every gate is the kit's x2 drive of its function, and the flop is the x2 scan
flop. A fix that uses a spare runs its signal out to the spare and back, and
the spare drives the way back, so its drive decides how far a spare may lie
from the logic that it changes (section Cluster pitch below). In the wire
model of run ``wire-12b`` the x2 gates cost 1.39 to 1.61 ps per um of that
distance on the path's worst slack at the slow corner. The first version of
the model (run ``wire-12a``) gave 1.75 to 2.13 ps/um for the x1 NAND, NOR,
AND-OR and XOR gates, which within the same budget reach only 12 to 16 um. In
``wire-12b`` the SDFHx1 that every register of the block uses reaches 14.1 um
from its output, against 23.7 um for the SDFHx2. A cluster has no TIEHI. A fix
that needs a constant one takes it from one of the inverters, with the
inverter's input left on the tie net.

As an example, take a fix that adds a sticky status bit in bit 6 of STATUS. It
records an event, clears when the host writes 1 to it unless a new event comes
in the same cycle, and is cleared by a core reset, like the other sticky bits
(interface specification, section Registers). Its next state is

``!reset & (event | (bit & !(status_write & wdata[6])))``,

where ``status_write`` is the write strobe of STATUS. Since the spare flop has
only an inverted output, it stores the complement of the next state, and its
QN is the bit itself. The register file's synchronous reset is active high.

=====================  ===================  ======================================================
Term                   Spares               Connections
=====================  ===================  ======================================================
Clear                  NAND3x2              The write strobe, the STATUS address decode and write
                                            data bit 6, giving ``clear_n``
Set and hold           AO21x2               ``(QN & clear_n) | event``
Reset                  INVx2, NAND2x2       The inverted synchronous reset and the AO21's output,
                                            into D
Register               SDFHx2               D as above. Its clock, scan enable and place in its
                                            chain stay as they are
Read multiplexer bit   AO22x2, INVx2        ``(STATUS selected & QN) | (present bit 6 & 1)``, the
                                            constant one from the second inverter, cut into the
                                            net of bit 6 ahead of the read data register
=====================  ===================  ======================================================

The fix takes seven cells of one cluster: the flop, both inverters, the
NAND2, the NAND3, the AO21 and the AO22. The buffer, the NOR2, the NOR3, the
OA21 and the XOR2 remain for a second, smaller fix such as a gated enable.
Where synthesis has left no single net that decodes the STATUS address, the
NOR3 can rebuild it from the nets of the address decode. A decode that needs
more gates, or a second fix that needs a kind which the first one used, takes
its cell from a neighbouring cluster. The nearest other cluster lies within
about 28 um of a register, and a detour of that length costs up to 49 ps at
the slow corner on top of the gate's own delay (``wire-12b``), so the path
that it joins needs that much more setup slack.

A new register field bit takes a flop, the AO22 as its load multiplexer, the
two inverters (one for the write enable, one for the multiplexer's output
into D) and the AO21 into its read multiplexer bit. A term added to a state
transition or a ready signal takes a NAND2 or NOR2 with an inverter, or the
OA21. A datapath bit is inverted by an inverter or, under control, by the
XOR2.

The spare flops are core_clk registers. A fix in the register port's front end
on reg_clk can use only the combinational spares, because no spare flop is on
reg_clk.

Cluster pitch
~~~~~~~~~~~~~

A fix that uses a spare makes a detour. Its signal runs from the logic that it
changes to the spare and back, which adds about twice the distance d from that
logic to the spare as new wire. We measure d as the Manhattan distance from
the centre of the register that the fix changes to the centre of the spare,
since the fix's logic lies beside that register. An ECO routes this wire on
M2 to M4, to which the kit's layer RC, as the flow reads it, gives 20 to 46
ohm/um and 0.154 to 0.189 fF/um (34.3 ohm/um and 0.176 fF/um on average).

We timed a wire model in OpenSTA with the SS Liberty (run ``wire-12b``). A
BUFx2 with 20 ps of input slew drives d um of wire into the spare, which
drives d um back into a BUFx2, each wire cut into 1 um sections of the
average RC, for d of 0, 5, 10, 13, 15, 16, 20, 30 and 40 um. The spare flop
is timed from its clock, with its QN driving d um into a BUFx2, one way,
since a fix's signal leaves the flop on a path of its own. The table gives
the loss of the path's worst slack per um of d between 0 and 30 um, which
leaves the spare's own delay out, and the largest d whose loss, with the 5%
derate of sign-off, stays within 26.5 ps. The rising and the falling output
start from different slacks, so the table also gives each edge alone and the
largest d of the worse edge.

================  ===========  ====================  ===================
Spare             Per um of d  Per um of d, rising   Largest d within
                  (ps)         / falling output      26.5 ps, path /
                               alone (ps)            worse edge (um)
================  ===========  ====================  ===================
OA21x2            1.39         1.67 / 1.39           18.1 / 15.0
AO22x2            1.41         1.59 / 1.41           17.8 / 15.7
BUFx2             1.44         1.65 / 1.44           17.6 / 15.2
AO21x2            1.46         1.57 / 1.46           17.3 / 15.9
XOR2x2            1.49         1.58 / 1.49           17.0 / 15.8
NAND3x2           1.53         1.53 / 1.44           16.8 / 16.8
NAND2x2           1.57         1.57 / 1.37           16.4 / 16.4
INVx2             1.58         1.57 / 1.58           16.6 / 16.2
NOR3x2            1.58         1.46 / 1.58           16.8 / 16.8
NOR2x2            1.61         1.44 / 1.61           16.2 / 16.2
SDFHx2, one way   1.04         1.01 / 1.04           23.7 / 23.7
================  ===========  ====================  ===================

A fix must keep the setup slack positive. On the block's worst path, +52.9 ps
at SS in release 1.1 (``release-d``), we give half of the margin, 26.5 ps, to
the detour. Taken edge by edge, every x2 gate reaches at least 15.0 um within
that budget, the rising output of the OA21x2 being the shortest, so the spare
reach is 15 um. At 15 um the detour costs at most 26.5 ps with the derate
(OA21x2, rising), and the spare flop's one-way wire 17.7 ps.

The reach bounds the detour only. Every spare that a fix puts into a path
also adds its own delay, which the next table gives from the same model with
the derate. Each figure is the delay that the spare and its two wires add to
a path, against the same input transition passing from the driving BUFx2
straight into the receiving one, with the spare's other inputs at their
non-controlling values. The figures at d = 0 are the spare's own delay, and
what the figures at 15 um add to them is the detour.

=======  ============================  ============================
Spare    Inserted at d = 0, rising /   Inserted at 15 um, rising /
         falling output (ps)           falling output (ps)
=======  ============================  ============================
INVx2    3.6 / 12.0                    28.1 / 35.7
BUFx2    18.4 / 20.7                   44.5 / 43.3
NAND2x2  13.3 / 16.7                   37.4 / 37.2
NOR2x2   10.1 / 20.6                   32.3 / 45.0
NAND3x2  17.7 / 20.9                   41.2 / 42.6
NOR3x2   14.2 / 25.2                   36.7 / 48.7
AO21x2   21.4 / 27.6                   46.4 / 50.6
AO22x2   23.6 / 24.4                   48.9 / 46.7
OA21x2   22.8 / 26.8                   49.3 / 48.8
XOR2x2   25.1 / 31.2                   50.2 / 54.6
=======  ============================  ============================

The setup slack that a fix needs on a path is therefore its detour plus the
sum of the own delays of the gates that it puts in series there. A fix with
gates in series needs a path with correspondingly more slack. The sticky bit
above, for example, puts the NAND3, the AO21 and the NAND2 in series ahead of
the flop's D, up to 65 ps at d = 0, so with the detour at the reach its paths
into the flop take about 92 ps more than a direct connection of the same nets.

A cluster holds every kind, so a register within the reach of its nearest
cluster has a spare of every kind within reach. The clusters sit on a grid of
radius 13 um, the reach less 2 um, because a cluster's cells lie within about
1.5 um of its grid point and the flops move a little between the scan
stage's placement and the final one (see below). The grid's points form a
diamond lattice, (x0 + 13 i, y0 + 13 j) um with i + j even, in which every
point of the plane lies within 13 um (Manhattan) of a grid point and the
nearest other grid point lies within 26 um.

Count and regions
~~~~~~~~~~~~~~~~~

A fix in this block mostly changes or adds a register and its terms, so the
clusters cover the standard-cell regions where the flops lie. The scan stage
finds the regions from the core and the macros.

- The west runs from the core's west edge to the tap store's east edge
  (x < 67.02 um in release 1.1), over the full height less the corner. It
  holds the ingress, the correlators, the engine, the trackers, the deriver
  and the register file. It is laid out as two rectangles. The south one
  reaches east to the tap store's west edge (50.3 um) and up to the top of
  the south buffer row (85.1 um), and the north one covers the rest above
  85.1 um.
- The corner lies above the tap store. It runs from the tap store's west
  edge (50.3 um) to the first south buffer's west edge (79.02 um), and from
  the tap store's top (43.1 um) to the top of the south buffer row (85.1 um).
- The middle band runs from x = 67.02 um to the core's east edge, between
  the top of the south row and the bottom of the north row (85.1 um to
  148.15 um). It holds the writers, the lane and the egress.

The corner therefore holds the part of the channel in front of the first
south buffer that lies above the tap store (x 67.02 to 79.02 um, y 43.1 to
85.1 um). The flow places logic and flops there as well, so a corner cluster
can sit there too (three of the eight corner clusters in trial ``spare-d``).
The buffer's pins are on M4, while the spares use M1 and M2. The other
channels, between the macro columns and in front of them, are at most 12 um
wide and get no cluster. Their flops use the clusters of the band and the
west, and the spare check reports their distances without holding them to
the reach.

In each rectangle the grid spans the box of the rectangle's flops at the scan
stage's global placement, because global placement leaves parts of the
regions empty, such as the top of the west. Lattice points outside the box
are pulled onto its edge, which only brings them nearer every point inside
it, and points whose diamond misses the box are dropped. The offset (x0, y0)
is tried in steps of one eighth of the radius over one period of the lattice,
16 steps across and 8 up, and the offset with the fewest points is kept.

The number of clusters therefore follows from the reach and the area that the
flops span. The table gives the trial ``spare-d`` on release 1.1's netlist at
the scan stage, with the flops counted by their centres. Release 1.1 holds
9,505 flops and one lockup latch. The flow counts again in every build, so a
build can differ from this table.

================  ============  =====  ========  =====
Region            Span of its   Flops  Clusters  Cells
                  flops (um)
================  ============  =====  ========  =====
West, south part  45.9 x 83.4   2,593  20        260
West, north part  65.2 x 106.4  3,164  33        429
West, both parts                5,757  53        689
Corner            27.0 x 41.9   635    8         104
Middle band       134.7 x 61.6  2,796  36        468
Channels                        317    0         0
Total                           9,505  97        1,261
================  ============  =====  ========  =====

The 1,261 spare cells, 97 of them flops and 97 tie cells, are 1.9% of
release 1.1's 66,410 placed cells, against the 1% first planned. At this
reach, 1% of the placed cells would give each of the 97 clusters about 7
cells, fewer than the 13 that a cluster needs to hold a spare of every kind
(eleven gates of ten kinds, a flop and a tie cell). The band's flops are
spread thinner than the west's (about 0.34 flops per um2 of their span
against 0.46 to 0.68), so the band gets a cluster for every 78 flops and the
west one for every 109.

Placement and protection
~~~~~~~~~~~~~~~~~~~~~~~~

The scan stage places the spares right after its global placement, which
gives every flop a location, and before it orders and stitches the chains.
This comes after the floorplan stage's pass that removes unloaded cells,
which would remove every spare. The scan stage's global placement uses the
placement stage's target density (0.55) and routability setting, so the
flops spread there as they will at placement. Each cluster is packed into
four rows, taken nearest first by the distance from its grid point to each
row segment, on free sites clear of the taps and the macros, in the row's
orientation, and its cells are fixed. Rows beside a macro are cut by its
halo, so a cluster beside a halo takes the nearest rows inward of it and
moves off its grid point by the least amount. The placement stage then
places the logic around them, and fill and the router work around them like
any fixed cell. In trial ``spare-d``, taken through placement, every flop of
the three regions lay within 14.1 um of a spare of each kind (west 14.1 um,
corner 13.0 um, band 13.5 um), and the channels' flops within 31.9 um.

Every spare is named ``spare_<region>_<NN>_<kind>_<k>``, with the region
``west``, ``corner`` or ``band``, the cluster's two-digit number in its
region and the kind from the table above, for example
``spare_band_04_nand2_0`` or ``spare_west_17_flop_0``. The cluster's tie net
is ``spare_<region>_<NN>_tie``.

==================  ==================================================  ================================
Spare               Inputs                                              Output
==================  ==================================================  ================================
Combinational       Every input on the cluster's tie net                Open
TIELO               None                                                The cluster's tie net
Flop                D on the tie net, CLK on the core_clk tree, SE on   QN to the next flop of its chain
                    ``scan_en`` or a buffer of it, SI from its chain
==================  ==================================================  ================================

The spare flops are ungated sinks of the core_clk tree like any other
register. The tree builder balances them, and the flow's constraint check
finds no register without a clock. A flop with a tied clock would stop that
check in every stage. They are scan flops in the eight balanced chains, where
the floorplan and scan check, the shift simulation and the chain table of the
integration notes count them like any other flop. A fix that uses one changes
only its D and adds loads to its QN. With one spare flop in each of the 97
clusters the chains hold 1,201 flops (two chains) and 1,200 flops (six
chains) in ``spare-d``.

The combinational and tie spares and every tie net are dont_touch from
their creation, so repair never resizes, buffers or uses them. The spare
flops are not dont_touch, because the tree builder stops on a dont_touch sink
and hold repair cannot buffer the scan input of a dont_touch flop (the clock
tree stage of trial ``spare-b`` stopped there with RSZ-3009). Like every flop
they are kept from resizing by the flow's list of unused cells, which holds
every scan flop (``SDF*``), and like every spare they are fixed, so no stage
moves them. With the flops left free, trial ``spare-c`` went through the
clock tree stage at +70.9 ps of setup at SS and +8.1 ps of hold at FF after
repair. The spare check of every build confirms that no spare was resized,
moved or reconnected.

Where a check of the sign-off command reports a spare, the sign-off
configuration lists it by name with its reason. In the release build no
check reported one, so the configuration lists none. The spares add 1,261
placed cells and 193.8 um2 of cells (0.4% of the core). The release build
(``release-f``) holds 67,991 placed cells, 66,730 without the spares, and
its routed utilization is 58.6%, against release 1.1's 58.2%.

Metal-only ECOs
~~~~~~~~~~~~~~~

A metal-only ECO starts from the signed-off database and leaves the
release's RTL and flow scripts as they are, so that make still rebuilds that
database. The fix is made in the RTL and the bench as a patch that make
applies to a copy. The ECO script then takes a list of connections and
routes the touched nets incrementally. It changes the pins of spare and tie
cells and moves existing load pins onto a spare's output, and nothing else.
A spare's inputs leave its tie net for the fix's nets, and its output drives
the loads that the fix moves onto it. An inverter used for a constant one
keeps its input on the tie net. Nothing is placed, moved, resized or
removed.

A fix is timed for hold at FF on every endpoint that it touches. A spare flop
is an ungated sink, while its neighbours sit under leaf clock gates, so a
short new path between them can meet clock skew up to the specification's
limit. Where a touched endpoint lacks hold, a spare buffer or the cluster's
inverters go into the path as delay.

The ECO has its own sign-off configuration with the same limits and a
frozen table whose start is the signed-off database. The table keeps the
base layers, the placement, the pins and the outline, and excepts only a
change that one of these kept items reports, each with its reason. A spare
used in place keeps its cell and its location, so neither the base layers
nor the placement report it, and an exception written for it would match
nothing and fail the frozen check. A change that keeps the logic, such as a
spare buffer put into one net, keeps ``logic`` as well. Release 1.2 tried the
stage once, on a copy of its own build, with such a buffer in a long net of
the worst setup path. That trial kept the logic, so it used no spare flop,
no constant one and no RTL patch. Release 1.3 made the first functional
change in this way (section Release 1.3 below).

The stage's scripts, release 1.3's patch, connection list, sign-off
configuration and planted faults, and the checks of the rebuilt base and of
the masks stay in the tree, but the head's make no longer runs them. The
head's sources carry release 1.3's function, so its layout is a new base
(section Release 1.3.1), to which release 1.3's connection list does not
apply. They run from the commit that the README names for releases 1.2 and
1.3.

Release 1.3
~~~~~~~~~~~

Release 1.3 adds two changes to the register file that software can see.
STATUS bit 6, ``history_overrun``, records the seventeenth symbol of a slot:
a symbol that starts without ``in_slot_first`` while POSITION 19:16 is 15. Its
symbol number wraps to 0 and its tap history overwrites that of the slot's
first symbol, which the host could not tell before. The bit is sticky like
the other error bits. ID bits 7:0 become the revision, 1 in releases 1.0 to
1.2 and 2 from release 1.3, so ID reads 0x504E5402 and software can tell
whether bit 6 exists. The interface specification gives the bit, the cycle in
which it sets and its place in the malformed-input and concurrent-requests
tables.

The ingress's start logic ends the block's worst register paths, so the event
is formed one cycle after the symbol starts, from register outputs only: the
ingress's registered start strobe (``stream_first``), its registered slot
start strobe and a flop that holds POSITION 19:16 == 15 each cycle. In RTL
terms

``symbol_fifteen <= position[19:16] == 15``

``history_overrun = symbol_start & !slot_start & symbol_fifteen``

``bit <= !reset & (history_overrun | (bit & !(status_write & wdata[6])))``

where ``symbol_fifteen`` has no reset, because POSITION is reset to symbol
0. The read multiplexer adds the bit to bit 6 of STATUS, and ID bits 1:0 read
10 in place of 01.

Release 1.3 made this change in the metal and via layers of release 1.2,
from 16 spare cells of four west clusters. Its connections, the spares that
it used and the timing of every new and tapped path are given in the run
record Release 1.3.

Release 1.3.1
~~~~~~~~~~~~~

Release 1.3.1 is release 1.3's function on new base layers. Its RTL, model,
bench and vectors are release 1.3's, and the flow builds them like any
other netlist, so the event's gates and the two flops are ordinary
synthesized logic and all 1,261 spare cells are free. The constraints give
the SRAMs' hold checks the 10% derate that release 1.3 gave their setup
checks alone (section Clock tree). The floorplan keeps release 1.2's die,
core, rows and pins, so the block drops into the chip where release 1.3 sat.
ID stays 0x504E5402, since software sees no change from revision 2.

Release 1.3.2
~~~~~~~~~~~~~

Release 1.3.2 is release 1.3.1's RTL and constraints on a layout whose
clock trees keep every pin within release 1.3's slew (section Clock-pin
slew beyond the registers). It keeps release 1.3.1's netlist and placement;
the tree stage, the routes and the ECO stage are new. Its LEF equals release
1.3.1's, and ID stays 0x504E5402.

Verification
------------

The reference model and its vector generator come before the RTL. The
self-checking top-level testbench compares every output beat and every tap
history word with the model's vectors. Its workload run feeds one full slot
and the first two symbols of the next at the full ingress rate, one beat a
cycle and one symbol every 8,920 cycles, with the last symbol marked as a
burst end. It holds ``out_ready`` high, reads the first slot's tap history
through the register port during the second slot, polls the written mask of
the first slot's half while that slot fills, and prints
``FIGURE ingress_stall_cycles`` and ``FIGURE drain_cycles``. The other runs
are listed in the design review record.

The spare cells are checked on the layout alone. The project's spare check
gives, for each region, the count of every kind and the distance from every
flop to the nearest spare of each kind (worst and mean). It compares the
final database with the scan stage's database and with the clusters of
section Spare cells and ECOs. It fails when a spare is missing, moved or
resized, when D or a combinational input of a spare is on any net but its
cluster's tie net, and when a flop of the west, the corner or the band lies
farther than the reach of 15 um from a spare of any kind. The flow moves a
spare flop's other pins to new nets (CLK to a leaf net of the tree, SE to a
buffered scan enable, SI behind hold buffers), so the check traces them
instead. CLK must lead back to the ``core_clk`` port through the tree's
cells, SE back to ``scan_en`` through buffers, and SI and QN to the flop's
neighbours in the chain list through buffers and delay cells. The planted
faults ``spare_moved`` and ``spare_input_used`` must make it fail. The
floorplan and scan check and the shift simulation count the spare flops in
the chains, and the clock report counts them among the sinks.

RTL freeze
----------

Release 1.0 froze the RTL at commit 6901bac, the last change to ``rtl/``
before its first routed run, and its routed runs called for no RTL change.
Release 1.0 was signed off with 86,701 placed cells, 1.8 times the planned
49,000. The run record Area by unit of release 1.0 traced the excess to the
trackers and the deriver, which each carried their own multiplier, reciprocal
and rounding shifter for work that takes a few hundred cycles per symbol.
Release 1.1 therefore shares one arithmetic engine among the three (section
Normal operation), with every format and the model unchanged. The RTL of
release 1.1 is frozen at commit 40e2fe1, the last change to ``rtl/`` before
its first build from an empty folder, ``release-c``. From then on an RTL change needs a reason
from a report, a review finding or a failing test, and its commit message
gives that reason. Release 1.2 adds spare cells to the layout alone and keeps
the RTL of release 1.1. Release 1.3 changed the function through a patch on
a copy of that RTL and a metal-only ECO (section Release 1.3), and release
1.3.1 folds that patch into the head's RTL, which is frozen again there.
