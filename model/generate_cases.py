#!/usr/bin/env python3
# Writes the test cases of tests/cases from the reference model

import argparse
import os
import sys
from dataclasses import dataclass, field, replace

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from channel import NeighbourFlipChannel, PhaseNoiseChannel, quantize, transmitted_symbol  # noqa: E402
import ussela_pnt_model as model  # noqa: E402
from ussela_pnt_model import (AMPLITUDE, COUNT, FIRST_START, LENGTH, OBSERVATION_NOISE,  # noqa: E402
                              PROCESS_NOISE, SEED, SPACING, TONES, Beat, ConfigurationSchedule,
                              layer_address, noise_address, pack_tone, tap_store_address)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_FOLDER = os.path.join(REPOSITORY, "tests", "cases")

SYMBOL_PERIOD = 8920
PERIOD_IDLE = SYMBOL_PERIOD - TONES
SENTINEL = 0xFFFFFFFF


@dataclass
class SymbolPlan:
    slot_first: bool = False
    burst_end: bool = False
    idle: int = 0


@dataclass
class Case:
    name: str
    summary: str
    beats: list
    records: list = field(default_factory=list)
    ideal: list = field(default_factory=list)


def plan_slots(slot_lengths, idle, burst_end_last=True):
    plans = []
    for length in slot_lengths:
        for i in range(length):
            plans.append(SymbolPlan(slot_first=i == 0, idle=idle))
    plans[0].idle = 0
    plans[-1].burst_end = burst_end_last
    return plans


def layer_record(slot, register, layer, value):
    return (slot, layer_address(register, layer), value)


def noise_record(slot, register, trp, tap, value):
    return (slot, noise_address(register, trp, tap), value)


def symbol_beats(tones, plan):
    beats = []
    for k in range(len(tones[0])):
        assert all(-32768 <= value <= 32767 for layer in tones for value in layer[k])
        first = k == 0
        beats.append(Beat(index=k,
                          sym_first=first,
                          slot_first=first and plan.slot_first,
                          burst_end=first and plan.burst_end,
                          tone0=pack_tone(tones[0][k]),
                          tone1=pack_tone(tones[1][k]),
                          idle=plan.idle if first else 0))
    return beats


def numbered(plans):
    """Slot index and symbol number of every planned symbol, as the ingress counts them."""
    slot_index = None
    number = -1
    for plan in plans:
        if plan.slot_first:
            slot_index = 0 if slot_index is None else slot_index + 1
            number = 0
        else:
            number = (number + 1) & 0xF
        yield plan, slot_index, number


def channel_tones(rng, plans, records, channels, modulations, muted=(False, False), first=0, last=None):
    """Received tones of the planned symbols first to last, and the ideal transmitted tones."""
    schedule = ConfigurationSchedule(records)
    received = []
    ideal = []
    for ordinal, (plan, slot_index, number) in enumerate(numbered(plans)):
        if ordinal < first or (last is not None and ordinal >= last):
            continue
        configuration = schedule.for_slot(slot_index)
        symbol_received = []
        symbol_ideal = []
        for layer in range(model.LAYERS):
            tones, mask = transmitted_symbol(rng, configuration.layers[layer], number, modulations[layer])
            if muted[layer]:
                tones = np.zeros(TONES, dtype=complex)
            symbol_received.append(quantize(channels[layer].apply(tones)))
            symbol_ideal.append((tones, mask))
        received.append(symbol_received)
        ideal.append(symbol_ideal)
    return received, ideal


def beats_from_tones(plans, received):
    beats = []
    for plan, tones in zip(plans, received):
        beats.extend(symbol_beats(tones, plan))
    return beats


def add_input_gaps(beats, rng, share, longest):
    """Idle cycles before a share of the beats inside each symbol, 1 to longest each."""
    gapped = []
    for beat in beats:
        if not beat.sym_first and rng.random() < share:
            beat = replace(beat, idle=int(rng.integers(1, longest + 1)))
        gapped.append(beat)
    return gapped


LINEWIDTH_HZ = 300.0
SNR_DB = 40.0


def phase_noise_channels(rng, linewidth_hz=LINEWIDTH_HZ, snr_db=SNR_DB):
    return [PhaseNoiseChannel(rng, linewidth_hz, snr_db, gain=0.95, phase=0.4),
            PhaseNoiseChannel(rng, linewidth_hz, snr_db, gain=1.05, phase=-1.1)]


# Cases

def workload_records():
    records = [
        layer_record(0, FIRST_START, 1, 30),
        layer_record(0, SEED, 1, 0x5A5A5A5),
        layer_record(0, AMPLITUDE, 1, 3500),
    ]
    for trp in range(model.LAYERS):
        for tap, (q, r) in enumerate([(1 << 18, 1024), (1 << 14, 1024), (1 << 14, 1024)]):
            records.append(noise_record(0, PROCESS_NOISE, trp, tap, q))
            records.append(noise_record(0, OBSERVATION_NOISE, trp, tap, r))
    return records


def workload_case(linewidth_hz=LINEWIDTH_HZ, snr_db=SNR_DB, seed=1):
    rng = np.random.default_rng(seed)
    plans = plan_slots([14, 2], PERIOD_IDLE)
    records = workload_records()
    channels = phase_noise_channels(rng, linewidth_hz, snr_db)
    received, ideal = channel_tones(rng, plans, records, channels, ("16qam", "qpsk"))
    return Case("workload",
                "One slot of 14 symbols and two of the next at one symbol every 8,920 cycles, phase noise on "
                "both TRPs, the last symbol a burst end.",
                beats_from_tones(plans, received), records, ideal)


def early_late_case():
    rng = np.random.default_rng(2)
    plans = plan_slots([6], 0)
    for i, plan in enumerate(plans):
        plan.idle = 0 if i % 2 == 0 else 2 * PERIOD_IDLE
    records = workload_records()
    channels = phase_noise_channels(rng)
    received, ideal = channel_tones(rng, plans, records, channels, ("qpsk", "16qam"))
    return Case("early_late",
                "Six symbols, even ones at the start of their 8,920-cycle period and odd ones at its end, so a "
                "write overlaps a drain in every pair.",
                beats_from_tones(plans, received), records, ideal)


def stalls_case():
    rng = np.random.default_rng(3)
    plans = plan_slots([4], 2000)
    records = workload_records()
    channels = phase_noise_channels(rng)
    received, ideal = channel_tones(rng, plans, records, channels, ("16qam", "16qam"))
    beats = add_input_gaps(beats_from_tones(plans, received), np.random.default_rng(31), 1 / 16, 3)
    return Case("stalls",
                "Four ordinary symbols with phase noise and gaps of 1 to 3 cycles before one beat in 16 inside "
                "each symbol, for runs with output stalls added by the testbench.",
                beats, records, ideal)


def registers_case():
    rng = np.random.default_rng(4)
    plans = plan_slots([4, 4, 1], 1500)
    records = [
        noise_record(0, PROCESS_NOISE, 0, 0, 64),
        layer_record(0, FIRST_START, 1, 12),
        layer_record(0, SEED, 1, 0x2345678),
        layer_record(0, AMPLITUDE, 1, 3500),

        noise_record(1, PROCESS_NOISE, 0, 0, 0x100000),
        noise_record(1, OBSERVATION_NOISE, 0, 0, 2048),
        noise_record(1, PROCESS_NOISE, 1, 1, 1024),
        noise_record(1, OBSERVATION_NOISE, 1, 2, 8192),
        layer_record(1, FIRST_START, 0, 10),
        layer_record(1, SPACING, 0, 36),
        layer_record(1, COUNT, 0, 40),
        layer_record(1, LENGTH, 0, 6),
        layer_record(1, SEED, 0, 0x1ABCDEF),
        layer_record(1, AMPLITUDE, 0, 5000),
        layer_record(1, LENGTH, 1, 3),
    ]
    channels = phase_noise_channels(rng)
    received, ideal = channel_tones(rng, plans, records, channels, ("qpsk", "16qam"))
    return Case("registers",
                "Two slots of four symbols and one symbol of a third. Slot 1 changes the cluster settings, "
                "seeds, amplitudes and noise settings, TRP 0's CPE process noise from 64 to 2^20, so the "
                "smoothing of slot 0's last symbol uses slot 1's process noise.",
                beats_from_tones(plans, received), records, ideal)


# The testbench commits the set of slot s right after slot s-2 starts. Slot s-2
# is short, so the start of slot s-1 is not settled and the load waits for slot
# s. Slot 5 sends its second symbol early and slot 6 follows at once, so the
# deriver has not reached slot 5 when slot 6 starts, while a buffer is still
# free for every symbol.
SHORT_SLOTS = [3, 1, 1, 3, 2, 2, 3, 1]
CLOSE_SECOND_IDLE = 4000


def short_slots_case():
    rng = np.random.default_rng(10)
    plans = plan_slots(SHORT_SLOTS, PERIOD_IDLE)
    slot_five = sum(SHORT_SLOTS[:5])
    plans[slot_five + 1].idle = CLOSE_SECOND_IDLE
    plans[slot_five + 2].idle = 0
    records = [
        layer_record(4, FIRST_START, 0, 14),
        layer_record(4, SPACING, 0, 40),
        layer_record(4, COUNT, 0, 36),
        layer_record(4, LENGTH, 0, 5),
        layer_record(4, SEED, 0, 0x3C3C3C3),
        layer_record(4, AMPLITUDE, 0, 3000),
        layer_record(4, SEED, 1, 0x0F0F0F1),
        layer_record(4, AMPLITUDE, 1, 5200),
        noise_record(4, PROCESS_NOISE, 1, 0, 1 << 16),
        noise_record(4, OBSERVATION_NOISE, 0, 1, 2048),

        layer_record(7, FIRST_START, 1, 9),
        layer_record(7, SPACING, 1, 30),
        layer_record(7, COUNT, 1, 50),
        layer_record(7, LENGTH, 1, 3),
        layer_record(7, AMPLITUDE, 1, 2500),
        layer_record(7, AMPLITUDE, 0, 4500),
        noise_record(7, PROCESS_NOISE, 0, 0, 1 << 19),
    ]
    channels = phase_noise_channels(rng)
    received, ideal = channel_tones(rng, plans, records, channels, ("qpsk", "16qam"))
    return Case("short_slots",
                "Slots of 3, 1, 1, 3, 2, 2, 3 and 1 symbols, slot 5 with its second symbol early and slot 6 "
                "right after it. Sets committed right after slots 2 and 5 start are loaded at slots 4 and 7, "
                "since the starts of slots 3 and 6 are not settled.",
                beats_from_tones(plans, received), records, ideal)


SATURATION_LEVEL = (32767, -32767)


def saturation_case():
    rng = np.random.default_rng(5)
    plans = plan_slots([3], 0)
    records = []
    for layer in range(model.LAYERS):
        records += [
            layer_record(0, FIRST_START, layer, 0),
            layer_record(0, SPACING, layer, 12),
            layer_record(0, COUNT, layer, 128),
            layer_record(0, LENGTH, layer, 8),
        ]
    records += [layer_record(0, AMPLITUDE, 0, 32767), layer_record(0, AMPLITUDE, 1, 16384)]

    schedule = ConfigurationSchedule(records)
    received = []
    for plan, slot_index, number in numbered(plans):
        configuration = schedule.for_slot(slot_index)
        tones = []
        for layer in range(model.LAYERS):
            level = SATURATION_LEVEL[layer]
            clusters = model.cluster_map(configuration.layers[layer], TONES - 1, number)
            layer_tones = []
            for k in range(TONES):
                if clusters.member[k]:
                    pilot = clusters.pilot[k]
                    layer_tones.append((level * pilot[0], level * pilot[1]))
                else:
                    layer_tones.append(tuple(int(v) for v in rng.choice([-32768, 32767], 2)))
            tones.append(layer_tones)
        received.append(tones)
    return Case("saturation",
                "Full-scale tones aligned with the pilots on 128 clusters of 8 tones, so the totals of both "
                "layers saturate, layer 0 upward and layer 1 downward.",
                beats_from_tones(plans, received), records)


def zero_clusters_case():
    rng = np.random.default_rng(6)
    plans = plan_slots([3, 3, 1], 500)
    records = [
        layer_record(0, COUNT, 0, 0),
        layer_record(1, COUNT, 0, 33),
        layer_record(2, COUNT, 0, 0),
    ]
    channels = phase_noise_channels(rng)
    received, ideal = channel_tones(rng, plans, records, channels, ("qpsk", "qpsk"), muted=(False, True))
    return Case("zero_clusters",
                "Layer 1 muted throughout. Layer 0 has no clusters in slot 0, the default clusters in slot 1 "
                "and none again in the last symbol, so its filter restarts without an observation and later "
                "only predicts.",
                beats_from_tones(plans, received), records, ideal)


# The second slot gives TRP 0 an ICI tap from the lower neighbour that flips
# its sign every symbol, with noise settings that hold that tap's smoothing
# gain near 0.5, so the filtered tap swings far between symbols. Some smoothed
# side taps then sit close enough to a rounding step that the low bits of the
# smoothing gain reach the output.
NEIGHBOUR_CENTER = 0.7
NEIGHBOUR_TAP = 1.5 * NEIGHBOUR_CENTER * np.exp(0.7j)
NEIGHBOUR_NOISE = (512, 1024)
NEIGHBOUR_AMPLITUDE = 2048
NEIGHBOUR_SYMBOLS = 10
NEIGHBOUR_IDLE = 2300
NEIGHBOUR_SEED = 18


def band_edge_case():
    rng = np.random.default_rng(7)
    plans = plan_slots([3, NEIGHBOUR_SYMBOLS], 0)
    for plan in plans[3:]:
        plan.idle = NEIGHBOUR_IDLE
    records = []
    for layer, length in ((0, 4), (1, 8)):
        records += [
            layer_record(0, FIRST_START, layer, 0),
            layer_record(0, SPACING, layer, 20),
            layer_record(0, COUNT, layer, 80),
            layer_record(0, LENGTH, layer, length),
        ]
    records += [
        noise_record(1, PROCESS_NOISE, 0, 1, NEIGHBOUR_NOISE[0]),
        noise_record(1, OBSERVATION_NOISE, 0, 1, NEIGHBOUR_NOISE[1]),
        layer_record(1, AMPLITUDE, 0, NEIGHBOUR_AMPLITUDE),
    ]
    channels = phase_noise_channels(rng)
    received, ideal = channel_tones(rng, plans, records, channels, ("16qam", "qpsk"), last=3)
    flip_rng = np.random.default_rng(NEIGHBOUR_SEED)
    flip_channels = [NeighbourFlipChannel(flip_rng, NEIGHBOUR_CENTER, NEIGHBOUR_TAP, SNR_DB), channels[1]]
    flip_received, flip_ideal = channel_tones(flip_rng, plans, records, flip_channels, ("qpsk", "qpsk"), first=3)
    return Case("band_edge",
                "Back-to-back symbols whose last cluster ends on tone 1,583 (layer 1 cut there by the band "
                "edge) and whose first cluster starts on tone 0, then a slot of ten symbols in which TRP 0 has "
                "an ICI tap 1.5 times its center tap, flipping sign every symbol, so that some smoothed side "
                "taps sit at a rounding step.",
                beats_from_tones(plans, received + flip_received), records, ideal + flip_ideal)


def malformed_records():
    return [
        layer_record(0, FIRST_START, 0, 0),
        layer_record(0, SPACING, 0, 12),
        layer_record(0, COUNT, 0, 200),
        layer_record(0, LENGTH, 0, 8),
        layer_record(0, FIRST_START, 1, 5),
        layer_record(0, SPACING, 1, 7),
        layer_record(0, COUNT, 1, 100),
        layer_record(0, LENGTH, 1, 1),

        layer_record(1, FIRST_START, 0, 3),
        layer_record(1, SPACING, 0, 5),
        layer_record(1, COUNT, 0, 60),
        layer_record(1, LENGTH, 0, 15),
        layer_record(1, FIRST_START, 1, 100),
        layer_record(1, SPACING, 1, 0),
        layer_record(1, COUNT, 1, 10),
        layer_record(1, LENGTH, 1, 6),

        layer_record(2, FIRST_START, 0, 1700),
        layer_record(2, SPACING, 0, 12),
        layer_record(2, COUNT, 0, 10),
        layer_record(2, LENGTH, 0, 4),
        layer_record(2, FIRST_START, 1, 1570),
        layer_record(2, SPACING, 1, 10),
        layer_record(2, COUNT, 1, 5),
        layer_record(2, LENGTH, 1, 8),
    ]


GARBAGE = (0x7FFF8000, 0x80007FFF)


def garbage(index, sym_first=False, slot_first=False, burst_end=False, idle=0):
    return Beat(index=index, sym_first=sym_first, slot_first=slot_first, burst_end=burst_end,
                tone0=GARBAGE[0], tone1=GARBAGE[1], idle=idle)


def malformed_case():
    rng = np.random.default_rng(8)
    plans = plan_slots([3, 3, 1], 300)
    records = malformed_records()
    channels = phase_noise_channels(rng)
    received, ideal = channel_tones(rng, plans, records, channels, ("qpsk", "16qam"))
    symbols = [symbol_beats(tones, plan) for plan, tones in zip(plans, received)]

    beats = [garbage(5)]

    # Symbol 0, index skip, index above 1,583, stray markers, late sym_first
    first = symbols[0]
    beats += first[:100]
    beats.append(garbage(101))
    beats.append(garbage(1800))
    beats += first[100:300]
    beats.append(Beat(300, slot_first=True, tone0=first[300].tone0, tone1=first[300].tone1))
    beats.append(Beat(301, burst_end=True, tone0=first[301].tone0, tone1=first[301].tone1))
    beats += first[302:500]
    beats.append(garbage(500, sym_first=True))
    beats += first[500:]

    # Beats after tone 1,583
    beats.append(garbage(0))
    beats.append(garbage(1584))
    beats.append(garbage(7, sym_first=True))

    # Short symbol, closed by the next first beat
    beats += symbols[1][:900]
    for symbol in symbols[2:]:
        beats += symbol

    return Case("malformed",
                "Every malformed beat of the interface specification in one sequence, a short symbol of 900 "
                "tones, and cluster settings out of range spread over three slots.",
                beats, records, ideal)


# Slot 0 has exactly 16 symbols and slot 1 runs to 64, so the symbol numbers
# of slot 1 wrap three times. Its first symbol 15 is short and followed by a
# discarded first beat. Symbols 31 and 47 (number 15) are full, so that the
# next first beat starts its symbol at once and the testbench can aim a STATUS
# write at that start, and symbol 47 is a burst end. The last symbol is number
# 15 again and stays open. Every other symbol is short, to keep the case small.
LONG_SLOTS = [16, 64]
LONG_SLOT_FULL = (31, 47)
LONG_SLOT_BURST_END = 47
LONG_SLOT_DISCARDED_AFTER = 15
SHORT_TONES = (40, 72)


def long_slots_case():
    rng = np.random.default_rng(11)
    plans = plan_slots(LONG_SLOTS, 0, burst_end_last=False)
    first_of_slot1 = LONG_SLOTS[0]
    plans[first_of_slot1 + LONG_SLOT_BURST_END].burst_end = True
    channels = phase_noise_channels(rng)
    received, ideal = channel_tones(rng, plans, [], channels, ("qpsk", "16qam"))
    lengths = np.random.default_rng(111).integers(SHORT_TONES[0], SHORT_TONES[1] + 1, len(plans))

    beats = []
    for ordinal, (plan, tones) in enumerate(zip(plans, received)):
        symbol = symbol_beats(tones, plan)
        in_slot1 = ordinal - first_of_slot1
        if in_slot1 in LONG_SLOT_FULL:
            beats += symbol
        else:
            beats += symbol[:int(lengths[ordinal])]
        if in_slot1 == LONG_SLOT_DISCARDED_AFTER:
            beats.append(garbage(7, sym_first=True))

    return Case("long_slots",
                "A slot of exactly 16 symbols, then one of 64 whose symbol numbers wrap three times. Symbols "
                "have 40 to 72 tones, except symbols 31 and 47 of slot 1, which are full and of which 47 is a "
                "burst end. A discarded first beat follows symbol 15 of slot 1, and the last symbol stays "
                "open.",
                beats, [], ideal)


def no_noise_case():
    rng = np.random.default_rng(9)
    plans = plan_slots([3], 0)
    records = [layer_record(0, AMPLITUDE, 1, 3000), layer_record(0, FIRST_START, 1, 20)]
    channels = [PhaseNoiseChannel(rng), PhaseNoiseChannel(rng)]
    received, ideal = channel_tones(rng, plans, records, channels, ("16qam", "qpsk"))
    return Case("no_noise",
                "Three symbols without phase noise or AWGN, pilots at exactly A p, so every tone passes "
                "unchanged.",
                beats_from_tones(plans, received), records, ideal)


CASES = [
    workload_case,
    early_late_case,
    stalls_case,
    registers_case,
    short_slots_case,
    saturation_case,
    zero_clusters_case,
    band_edge_case,
    malformed_case,
    no_noise_case,
    long_slots_case,
]


# Files

def write_records(path, records, width):
    with open(path, "w") as handle:
        for record in records:
            handle.write(" ".join(f"{word & 0xFFFFFFFF:08x}" for word in record) + "\n")
        handle.write(" ".join(f"{word:08x}" for word in [SENTINEL] + [0] * (width - 1)) + "\n")


def history_records(result):
    """Tap store words of slot 0 (half 0) as its symbols leave them."""
    words = {}
    for trp, tracker in enumerate(result.trackers):
        for step in tracker.steps:
            symbol = step.symbol
            if symbol.slot_index != 0:
                continue
            for entry in range(3):
                words[tap_store_address(0, symbol.number, trp, entry)] = model.tap_word(
                    step.filtered_x[entry], step.filtered_p[entry])
            words[tap_store_address(0, symbol.number, trp, 3)] = model.status_word(symbol, step.totals)
    return [(address, word >> 32, word & 0xFFFFFFFF) for address, word in sorted(words.items())]


def write_case(folder, case):
    os.makedirs(folder, exist_ok=True)
    result = model.run(case.beats, case.records)

    write_records(os.path.join(folder, "input.hex"),
                  [(beat.idle, beat.control, beat.tone0, beat.tone1) for beat in case.beats], 4)
    write_records(os.path.join(folder, "output.hex"), result.output, 3)
    write_records(os.path.join(folder, "history.hex"), history_records(result), 3)
    write_records(os.path.join(folder, "config.hex"), sorted(case.records, key=lambda record: record[0]), 3)
    write_records(os.path.join(folder, "taps.hex"), [entry.words() for entry in result.queue], 5)
    return result


README = """\
Test cases
==========

The files in this folder are generated by the reference model's vector
generator and must not be edited by hand. After a change to the model or the
generator, write them again from the repository root with::

    python3 model/generate_cases.py

and commit the result together with the change. The model tests check that
the committed files are up to date.

Each case folder holds ``input.hex``, ``output.hex``, ``history.hex``,
``config.hex`` and ``taps.hex`` for ``$readmemh``, one record per line, each
ending with a record whose first word is ``ffffffff``. ``history.hex`` holds
the tap store words of the case's slot 0 (half 0). They are final from the
first output beat of slot 0's last symbol until the totals of slot 2's first
symbol are final, so the testbench reads them during slot 1, or after the last
output beat in a case with one slot.

=================  ========  ==============================================================================
Case               Symbols   Contents
=================  ========  ==============================================================================
"""


def readme(cases, results):
    lines = [README]
    for case, result in zip(cases, results):
        words = case.summary.split()
        rows = []
        row = ""
        for word in words:
            if len(row) + len(word) + 1 > 78:
                rows.append(row)
                row = word
            else:
                row = f"{row} {word}" if row else word
        rows.append(row)
        name = f"``{case.name}``"
        lines.append(f"{name:<17}  {len(result.symbols):<8}  {rows[0]}\n")
        for extra in rows[1:]:
            lines.append(f"{'':<17}  {'':<8}  {extra}\n")
    lines.append("=================  ========  " + "=" * 78 + "\n")
    return "".join(lines)


def check_saturation(result):
    for sequence, totals in result.totals.items():
        for layer in range(model.LAYERS):
            if not totals[layer].saturated:
                raise AssertionError(f"saturation case, symbol {sequence} layer {layer} did not saturate")


def generate(folder):
    cases = [build() for build in CASES]
    results = []
    for case in cases:
        result = write_case(os.path.join(folder, case.name), case)
        if case.name == "saturation":
            check_saturation(result)
        results.append(result)
    with open(os.path.join(folder, "README.rst"), "w") as handle:
        handle.write(readme(cases, results))
    return cases, results


def main():
    parser = argparse.ArgumentParser(description="Write the test cases from the reference model.")
    parser.add_argument("--output", default=CASES_FOLDER, help="folder of the cases")
    arguments = parser.parse_args()
    cases, results = generate(arguments.output)
    for case, result in zip(cases, results):
        print(f"{case.name}: {len(case.beats)} beats in, {len(result.output)} beats out, "
              f"{len(result.queue)} tap sets")


if __name__ == "__main__":
    main()
