Ussela-PNT microarchitecture
============================

These notes give the unit boundaries inside ``ussela_pnt``, so that each unit
can be written and tested against them. The behaviour at the ports is in the
interface specification and the arithmetic in the specification, section
Numerics. Types such as ``symbol_tag_t`` are those of the package
``ussela_pnt_pkg``.

Conventions
-----------

Every unit runs on ``core_clk`` except the register front end. The core reset
reaches every unit as ``reset``, active high and synchronous, straight from the
reset synchronizer, so all units leave reset in the same cycle. Units do not
pipeline it. A unit that gates its own clock instantiates ``clock_gate`` with
the enable ORed with ``reset`` and the test enable tied to ``scan_enable``
(the ``scan_en`` port). A handshake named ``X_valid``/``X_ready`` moves data
when both are high at a clock edge, and ``X_valid`` never waits for
``X_ready``. Signed values are declared signed.

Units and their connections
---------------------------

==================  ==============================================================================
Unit                Connections
==================  ==============================================================================
tone_ingress        Port registers and skid buffer of the tone input, index and marker checks,
                    buffer allocation, tag creation. Drives the symbol stream.
symbol_writer x2    Takes its layer's tones from the stream and writes its layer's three buffers.
cluster_correlator  Takes its layer's tones from the stream, holds its own ``pilot_sequence`` and its
x2                  stage copy of the layer settings, and delivers totals to its TRP's tracker.
kalman_tracker x2   Takes totals, delivers tap sets to the deriver and words to the tap store. Runs
                    its arithmetic on the engine.
tap_deriver         Takes one tap set from each tracker for the same symbol and pushes one queue
                    entry with both layers' taps. Runs its arithmetic on the engine.
arithmetic_engine   The serial multiplier, the reciprocal and the rounding shifter, shared by both
                    trackers and the deriver, one pass at a time.
deconv_equalizer    Tap queue, buffer reads, tone windows, ``LANES`` lanes of ``equalizer_lane``,
                    output pairing, buffer release. Drives the beat stream to the egress.
tone_egress         Port registers and skid buffer of the tone output.
tap_store           Arbitration and the 256 x 64 macro, history flags and masks, read holding for
                    the register read path.
csr_bridge          Register port front end on the muxed reg_clk.
csr_registers       Register file on core_clk: staging and active banks, commit, status.
==================  ==============================================================================

Symbol stream
~~~~~~~~~~~~~

``tone_ingress`` drives one stream to both writers and both correlators. The
stream has no ready, because none of its consumers can refuse a beat. A beat
with ``stream_has_tone`` low is a close beat, which ends a short symbol.

=====================  =====  =============================================================
Signal                 Width  Meaning
=====================  =====  =============================================================
``stream_valid``       1      A beat is on the stream
``stream_has_tone``    1      The beat carries a tone, else it only closes the open symbol
``stream_first``       1      Tone 0 of a symbol
``stream_end``         1      Last beat of the symbol (tone 1,583, or a close beat)
``stream_index``       11     Tone index
``stream_tone0``       32     Layer 0 tone
``stream_tone1``       32     Layer 1 tone
``stream_tag``         36     ``symbol_tag_t``. ``last_index`` is valid with ``stream_end``
=====================  =====  =============================================================

The ingress also drives ``slot_start`` (one cycle, when a slot's first tone is
on the stream), ``index_error``, ``marker_error`` and ``short_symbol`` (one
cycle each) and ``position`` (slot count and symbol number) to
``csr_registers``. It takes ``buffer_free`` and ``buffer_free_index`` from the
equalizer. ``csr_registers`` updates its active bank in the cycle after
``slot_start``, and the correlators register the stream before they load their
stage copies, so they see the new bank.

Buffers
~~~~~~~

Each ``symbol_writer`` drives ``write_enable[2:0]`` (one-hot by buffer),
``write_address[7:0]`` and ``write_data[255:0]``, with tone ``t`` of a word at
bits ``32 t + 31 : 32 t``. It writes a word when its eighth tone arrives or at
``stream_end``, with missing tones zero. The equalizer drives, for each layer,
``read_enable[2:0]`` and ``read_address[7:0]``, and takes the three buffers'
``read_data``. The top level combines the two sides for each macro: the chip
enable is the OR of both enables, the write enable is the writer's, and the
address is the writer's when it writes. The two sides never use one buffer in
the same symbol. Each ``sram_256x256`` gates its macro's clock with its chip
enable.

Totals
~~~~~~

``cluster_correlator`` delivers ``totals_valid``, ``totals_ready``,
``totals`` (``totals_t``) and ``totals_tag``. The totals register holds its
value until the tracker takes it. The correlator starts the next symbol at once
in its accumulators. Each correlator drives ``totals_pending`` while its
register is full, and the ingress holds a beat that would end a symbol while
either is set, so a run of short symbols cannot overwrite totals. The
correlators register the stream straight from the ingress, with no stage
between, which this hold relies on.

Arithmetic engine
~~~~~~~~~~~~~~~~~

``arithmetic_engine`` has three clients, tracker 0, tracker 1 and the deriver,
in that order of priority. A client raises ``engine_request`` and may issue
operations once ``engine_grant`` is high. The grant holds until the request
falls, and a client lowers its request only after every result of its pass
has come back, so every result belongs to the client that holds the grant.
A tracker requests when it has totals and holds the engine until its
smoothing is written back. The deriver requests when both tap sets are
offered and the queue entry is free, and holds it to the last side tap. A
tracker takes new totals, and so asks for the engine, only after the deriver
has taken its tap set (both sets at a burst end). A later symbol's pass
therefore never overtakes the deriver's pass of an earlier one, and the
deriver never waits behind a tracker that waits for it.

An operation (``engine_operation_t``) is issued with ``engine_issue`` while
``engine_accepting`` is high and moves into the engine's operation register.
A multiply forms ``(left - right) value + addend`` over 38 x 24 bits in
13-bit slices of the multiplicand, takes ``last_pass + 1`` passes, adds the
previous product as well with ``accumulate`` (the clients then give a zero
addend), and narrows the
product by ``shift`` with round half up into its ``format``, one of the
saturating widths of the section Numerics (the gains' limit of 65,536
among them) or the raw shifted value. The
narrowed value returns on ``result`` with ``result_valid`` and the
operation's ``destination``, a code of the client's own. A reciprocal takes
``left + right`` and returns on ``inverse_mantissa`` and ``inverse_exponent``
with ``inverse_valid`` and the destination. The engine gates its own clock
while no client holds it.

Tap sets and the tap store
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ``kalman_tracker`` (parameter ``TRP``) delivers ``taps_valid``,
``taps_ready``, ``taps`` (``tracked_taps_t``) and ``taps_tag``, the tag of the
symbol that the taps are for. For a burst-end symbol it delivers the smoothed
set of the symbol before, then the filtered set of the burst-end symbol, or
the filtered set alone where the burst-end symbol is a restart. It writes the tap store through ``store_valid``, ``store_ready``,
``store_address[7:0]`` and ``store_data[63:0]``, four words per symbol,
entry 3 last. It takes ``trp_config`` (``trp_config_t``) from the active bank
and loads its stage copy when it takes the totals of a slot's first symbol.

``tap_deriver`` waits until both trackers offer a set, takes both in the same
cycle, and pushes ``queue_valid``, ``queue_ready``, ``queue_taps[1:0]``
(``layer_taps_t``, index by layer) and ``queue_tag``. It takes both layers'
``layer_config_t`` from the active bank, loads its copy of the amplitudes
when it derives the taps of a slot's first symbol, and then raises
``config_taken`` for one cycle.

``tap_store`` takes the trackers' writes with tracker 0 first, tracker 1 second
and the register read last. The register read is ``history_read``,
``history_address[7:0]``, ``history_done`` and ``history_data[63:0]``, valid
with ``history_done``. It keeps ``half_valid[1:0]``, ``half_slot`` and the
written masks, and updates them on each entry-3 write as the interface
specification, section Tap history, gives.

Beats
~~~~~

``deconv_equalizer`` (parameter ``LANES``, 1 or 2) drives ``beat_valid``,
``beat_ready``, ``beat_tone0``, ``beat_tone1``, ``beat_index``,
``beat_sym_first``, ``beat_slot_first`` and ``beat_burst_end`` into
``tone_egress``. ``beat_ready`` comes from a register in the egress, and when it
is low the whole read-to-port pipeline holds and a read in flight is issued
again. The equalizer raises ``buffer_free`` for one cycle with the buffer's
number after it has read that buffer's last word.

Register path
~~~~~~~~~~~~~

``csr_bridge`` runs on the muxed reg_clk with the register reset. It captures
``csr_write``, ``csr_addr`` and ``csr_wdata`` into ``request_write``,
``request_address`` and ``request_wdata``, raises ``request_level`` and holds
all four until the synchronized ``acknowledge_level`` rises. It then captures
``read_data`` into ``csr_rdata``, raises ``csr_ack`` and lowers
``request_level``. It lowers ``csr_ack`` once ``csr_req`` is low and the
synchronized acknowledge has fallen, and takes a new request only while the
synchronized acknowledge is low.

``csr_registers`` synchronizes ``request_level`` into core_clk, runs one
access per rising level, loads ``read_data`` (a register without reset) and
raises ``acknowledge_level``, which it lowers when the synchronized request
has fallen. A HISTORY_LOW read goes through ``tap_store``. The request's
address, data and direction are stable while ``request_level`` is high, so
only the level is synchronized.

Wrappers
--------

==================  ================================================================================
Wrapper             Contents
==================  ================================================================================
sram_256x256        One ``fakeram7_256x256`` and the ``clock_gate`` of its clock
sram_256x64         One ``fakeram_256x64`` and the ``clock_gate`` of its clock
clock_gate          One ``ICGx1_ASAP7_75t_L`` (``ENA`` enable, ``SE`` test enable)
clock_mux           The reg_clk domain's clock, core_clk when ``test_mode`` is high
sync_2ff            Two flip-flops in series for one asynchronous bit
reset_sync          Two flip-flops sampling an active-low reset pin, bypassed when ``test_mode`` is high
==================  ================================================================================
