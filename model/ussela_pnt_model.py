# Bit-exact reference model of Ussela-PNT

import os
import sys
from dataclasses import dataclass, field

from fixed import complex_multiply, conj, reciprocal, rnd, sat, usat

TONES = 1584
LAST_INDEX = TONES - 1
LAYERS = 2
TAPS = 3
SLOT_COUNT_RESET = 0xFFFF
VARIANCE_MAX = (1 << 24) - 1

FIRST_START = 0x010
SPACING = 0x011
COUNT = 0x012
LENGTH = 0x013
SEED = 0x014
AMPLITUDE = 0x015
PROCESS_NOISE = 0x020
OBSERVATION_NOISE = 0x030

# ID register, identification in bits 31:8 and revision in bits 7:0
IDENTIFICATION = 0x504E54
REVISION = 2


def layer_address(register, layer):
    return register + 8 * layer


def noise_address(register, trp, tap):
    return register + 4 * trp + tap


# Staging registers with field width and reset value
def register_table():
    table = {}
    for layer in range(LAYERS):
        table[layer_address(FIRST_START, layer)] = (11, 6)
        table[layer_address(SPACING, layer)] = (11, 48)
        table[layer_address(COUNT, layer)] = (8, 33)
        table[layer_address(LENGTH, layer)] = (4, 4)
        table[layer_address(SEED, layer)] = (31, layer + 1)
        table[layer_address(AMPLITUDE, layer)] = (16, 4096)
    for trp in range(LAYERS):
        for tap, (q, r) in enumerate([(4096, 1024), (256, 4096), (256, 4096)]):
            table[noise_address(PROCESS_NOISE, trp, tap)] = (24, q)
            table[noise_address(OBSERVATION_NOISE, trp, tap)] = (24, r)
    return table


REGISTERS = register_table()


@dataclass(frozen=True)
class LayerSettings:
    first_start: int
    spacing: int
    count: int
    length: int
    seed: int
    amplitude: int

    @property
    def clusters(self):
        return min(self.count, 128)

    @property
    def cluster_length(self):
        return min(max(self.length, 2), 8)


@dataclass(frozen=True)
class TrpSettings:
    process_noise: tuple
    observation_noise: tuple


@dataclass(frozen=True)
class Configuration:
    layers: tuple
    trps: tuple


def configuration_from_registers(registers):
    layers = []
    for layer in range(LAYERS):
        layers.append(LayerSettings(
            first_start=registers[layer_address(FIRST_START, layer)],
            spacing=registers[layer_address(SPACING, layer)],
            count=registers[layer_address(COUNT, layer)],
            length=registers[layer_address(LENGTH, layer)],
            seed=registers[layer_address(SEED, layer)],
            amplitude=registers[layer_address(AMPLITUDE, layer)]))
    trps = []
    for trp in range(LAYERS):
        trps.append(TrpSettings(
            process_noise=tuple(registers[noise_address(PROCESS_NOISE, trp, j)] for j in range(TAPS)),
            observation_noise=tuple(registers[noise_address(OBSERVATION_NOISE, trp, j)] for j in range(TAPS))))
    return Configuration(tuple(layers), tuple(trps))


def reset_registers():
    return {address: value for address, (width, value) in REGISTERS.items()}


class ConfigurationSchedule:
    """Active configuration of each slot, from (slot, address, data) records."""

    def __init__(self, records=()):
        self.records = sorted(records, key=lambda record: record[0])
        self.reset = configuration_from_registers(reset_registers())
        self.cache = {}

    def changes_at(self, slot):
        return any(record[0] == slot for record in self.records) and slot > 0

    def for_slot(self, slot):
        if slot is None:
            return self.reset
        if slot not in self.cache:
            registers = reset_registers()
            for record_slot, address, data in self.records:
                if record_slot <= slot and address in REGISTERS:
                    width = REGISTERS[address][0]
                    registers[address] = data & ((1 << width) - 1)
            self.cache[slot] = configuration_from_registers(registers)
        return self.cache[slot]


# Beats and symbols

@dataclass(frozen=True)
class Beat:
    index: int
    sym_first: bool = False
    slot_first: bool = False
    burst_end: bool = False
    tone0: int = 0
    tone1: int = 0
    idle: int = 0

    @property
    def control(self):
        return encode_control(self.index, self.sym_first, self.slot_first, self.burst_end)


def encode_control(index, sym_first, slot_first, burst_end):
    return (index & 0x7FF) | (int(sym_first) << 16) | (int(slot_first) << 17) | (int(burst_end) << 18)


def decode_control(control):
    return (control & 0x7FF, bool(control >> 16 & 1), bool(control >> 17 & 1), bool(control >> 18 & 1))


def pack_tone(tone):
    return ((tone[0] & 0xFFFF) << 16) | (tone[1] & 0xFFFF)


def unpack_tone(word):
    i = (word >> 16) & 0xFFFF
    q = word & 0xFFFF
    return (i - 0x10000 if i & 0x8000 else i, q - 0x10000 if q & 0x8000 else q)


@dataclass
class Symbol:
    sequence: int
    number: int
    slot: int
    slot_index: object
    slot_first: bool
    burst_end: bool
    restart: bool
    tones: list = field(default_factory=lambda: [[], []])

    @property
    def last_index(self):
        return len(self.tones[0]) - 1


@dataclass
class IngressFlags:
    index_error: bool = False
    marker_error: bool = False
    short_symbol: bool = False
    history_overrun: bool = False

    def status(self):
        """STATUS bits 3 to 6"""
        return (int(self.index_error) << 3
                | int(self.marker_error) << 4
                | int(self.short_symbol) << 5
                | int(self.history_overrun) << 6)


class Ingress:
    """Index and marker checks of the tone input, symbol numbering and tags."""

    def __init__(self):
        self.open_symbol = None
        self.closed = []
        self.flags = IngressFlags()
        self.slot = SLOT_COUNT_RESET
        self.slot_index = None
        self.symbol_number = -1
        self.restart_next = True
        self.sequence = 0

    def take(self, beat):
        if beat.sym_first:
            if beat.index != 0:
                self.flags.index_error = True
                return
            if self.open_symbol is not None:
                self.flags.short_symbol = True
                self.close()
            self.start(beat)
            return

        if self.open_symbol is None:
            self.flags.index_error = True
            return

        expected = len(self.open_symbol.tones[0])
        if beat.index != expected:
            self.flags.index_error = True
            return

        if beat.slot_first or beat.burst_end:
            self.flags.marker_error = True
        self.append(beat)

    def start(self, beat):
        if beat.slot_first:
            self.slot = (self.slot + 1) & 0xFFFF
            self.slot_index = 0 if self.slot_index is None else self.slot_index + 1
            self.symbol_number = 0
        else:
            # wraps to 0 and overwrites the slot's first tap history entry
            if self.symbol_number == 15:
                self.flags.history_overrun = True
            self.symbol_number = (self.symbol_number + 1) & 0xF

        self.open_symbol = Symbol(
            sequence=self.sequence,
            number=self.symbol_number,
            slot=self.slot,
            slot_index=self.slot_index,
            slot_first=beat.slot_first,
            burst_end=beat.burst_end,
            restart=self.restart_next)
        self.sequence += 1
        self.restart_next = beat.burst_end
        self.append(beat)

    def append(self, beat):
        tones = (unpack_tone(beat.tone0), unpack_tone(beat.tone1))
        for layer in range(LAYERS):
            self.open_symbol.tones[layer].append(tones[layer])
        if beat.index == LAST_INDEX:
            self.close()

    def close(self):
        self.closed.append(self.open_symbol)
        self.open_symbol = None


# Pilots and clusters

class PilotSequence:
    def __init__(self, seed, symbol_number):
        state = (seed ^ (symbol_number << 26)) & 0x7FFFFFFF
        self.state = state if state else 1

    def bit(self):
        b = self.state & 1
        feedback = (self.state ^ (self.state >> 3)) & 1
        self.state = (self.state >> 1) | (feedback << 30)
        return b

    def pilot(self):
        s_i = self.bit()
        s_q = self.bit()
        return (1 - 2 * s_i, 1 - 2 * s_q)


@dataclass
class ClusterMap:
    start: list
    member: list
    pilot: list

    def previous_in_cluster(self, k):
        return self.member[k] and not self.start[k]

    def next_in_cluster(self, k):
        return k + 1 < len(self.member) and self.previous_in_cluster(k + 1)


def cluster_map(settings, last_index, symbol_number):
    tones = last_index + 1
    start = [False] * tones
    member = [False] * tones
    pilot = [None] * tones

    next_start = settings.first_start
    started = 0
    position = None
    for k in range(tones):
        if k == next_start and started < settings.clusters:
            start[k] = True
            member[k] = True
            started += 1
            next_start += settings.spacing
            position = 0
        elif position is not None and position + 1 < settings.cluster_length:
            position += 1
            member[k] = True
        else:
            position = None

    sequence = PilotSequence(settings.seed, symbol_number)
    for k in range(tones):
        if member[k]:
            pilot[k] = sequence.pilot()
    return ClusterMap(start, member, pilot)


# Correlator

@dataclass
class Totals:
    a0: tuple = (0, 0)
    ap: tuple = (0, 0)
    am: tuple = (0, 0)
    c: tuple = (0, 0)
    n0: int = 0
    n1: int = 0
    saturated: bool = False


def saturating_add(total, term, width=26):
    return (sat(total[0] + term[0], width), sat(total[1] + term[1], width))


def correlate(tones, settings, symbol_number):
    clusters = cluster_map(settings, len(tones) - 1, symbol_number)
    totals = Totals()
    sums = None

    for k, r in enumerate(tones):
        if not clusters.member[k]:
            continue
        p = clusters.pilot[k]

        t0 = complex_multiply(r, conj(p))
        tp = (0, 0)
        tm = (0, 0)
        if clusters.previous_in_cluster(k):
            tp = complex_multiply(r, conj(clusters.pilot[k - 1]))
            lag = complex_multiply(p, conj(clusters.pilot[k - 1]))
            totals.c = (totals.c[0] + lag[0], totals.c[1] + lag[1])
            totals.n1 += 1
        if clusters.next_in_cluster(k):
            tm = complex_multiply(r, conj(clusters.pilot[k + 1]))
        totals.n0 += 1

        if clusters.start[k]:
            sums = [t0, tp, tm]
        else:
            sums = [saturating_add(sums[0], t0), saturating_add(sums[1], tp), saturating_add(sums[2], tm)]

        if not clusters.next_in_cluster(k):
            totals.a0 = saturating_add(totals.a0, sums[0])
            totals.ap = saturating_add(totals.ap, sums[1])
            totals.am = saturating_add(totals.am, sums[2])

    limit = 1 << 25
    totals.saturated = any(v in (limit - 1, -limit) for v in totals.a0 + totals.ap + totals.am)
    return totals


# Tracker

def observations(totals):
    y0n, e0n = reciprocal(totals.n0)
    y1n, e1n = reciprocal(totals.n1)

    z0 = tuple(sat(rnd(a * y0n, 9 + e0n), 24) for a in totals.a0)

    z0c = complex_multiply(z0, totals.c)
    z0c_conj = complex_multiply(z0, conj(totals.c))
    zp = tuple(sat(rnd(((totals.ap[i] << 8) - z0c[i]) * y1n, 17 + e1n), 24) for i in range(2))
    zm = tuple(sat(rnd(((totals.am[i] << 8) - z0c_conj[i]) * y1n, 17 + e1n), 24) for i in range(2))

    present = (totals.n0 > 0, totals.n1 > 0, totals.n1 > 0)
    return (z0, zp, zm), present


@dataclass
class TrackerStep:
    """Every value of one tracker update, kept for diagnosis and unit vectors."""
    symbol: Symbol
    totals: Totals
    process_noise: tuple
    observation_noise: tuple
    z: tuple
    present: tuple
    predicted: tuple = (0, 0, 0)
    gain: tuple = (0, 0, 0)
    filtered_x: tuple = ()
    filtered_p: tuple = ()
    smoothing_gain: tuple = (0, 0, 0)
    smoothed_x: tuple = None


class Tracker:
    def __init__(self, trp):
        self.trp = trp
        self.x = None
        self.p = None
        self.previous_symbol = None
        self.steps = []

    def update(self, symbol, totals, settings):
        z, present = observations(totals)
        step = TrackerStep(symbol, totals, settings.process_noise, settings.observation_noise, z, present)

        if symbol.restart:
            step.filtered_x = z
            step.filtered_p = tuple(settings.observation_noise[j] if present[j] else VARIANCE_MAX
                                    for j in range(TAPS))
        else:
            filtered_x = []
            filtered_p = []
            predicted = []
            gains = []
            smoothing_gains = []
            smoothed_x = []
            for j in range(TAPS):
                x = self.x[j]
                p = self.p[j]

                pp = usat(p + settings.process_noise[j], 24)

                ys, es = reciprocal(pp + settings.observation_noise[j])
                k = min(rnd(pp * ys, es), 65536) if present[j] else 0

                xn = tuple(sat(x[i] + rnd(k * (z[j][i] - x[i]), 16), 24) for i in range(2))
                pn = usat(rnd(pp * (65536 - k), 16), 24)

                g = self.smoothing_gain(j, p, pp)
                xs = tuple(sat(x[i] + rnd(g * (xn[i] - x[i]), 16), 24) for i in range(2))

                predicted.append(pp)
                gains.append(k)
                filtered_x.append(xn)
                filtered_p.append(pn)
                smoothing_gains.append(g)
                smoothed_x.append(xs)
            step.predicted = tuple(predicted)
            step.gain = tuple(gains)
            step.filtered_x = tuple(filtered_x)
            step.filtered_p = tuple(filtered_p)
            step.smoothing_gain = tuple(smoothing_gains)
            step.smoothed_x = tuple(smoothed_x)

        self.x = step.filtered_x
        self.p = step.filtered_p
        self.steps.append(step)
        return step

    def smoothing_gain(self, tap, p, pp):
        yp, ep = reciprocal(pp)
        return min(rnd(p * yp, ep), 65536)


# Tap deriver

@dataclass(frozen=True)
class LayerTaps:
    c0: tuple
    cp: tuple
    cm: tuple


def derive(tracked, amplitude, side_taps=True):
    x0, xp, xm = tracked

    m = usat(rnd(x0[0] * x0[0] + x0[1] * x0[1], 16), 32)
    yh, eh = reciprocal(m)

    g = rnd(amplitude * yh, 8)

    c0 = (sat(rnd(x0[0] * g, 6 + eh), 12), sat(rnd(-x0[1] * g, 6 + eh), 12))

    sides = []
    for xs in (xp, xm):
        w = complex_multiply(xs, conj(x0))
        w_narrow = tuple(sat(rnd(v, 16), 32) for v in w)
        q = tuple(sat(rnd(v * yh, eh), 18) for v in w_narrow)
        qc0 = complex_multiply(q, c0)
        sides.append(tuple(sat(rnd(-v, 17), 8) for v in qc0))

    if not side_taps:
        sides = [(0, 0), (0, 0)]
    return LayerTaps(c0, sides[0], sides[1])


# Equalizer lane

def equalize_tone(taps, previous, current, following):
    a = complex_multiply(taps.c0, current)
    b = complex_multiply(taps.cp, previous)
    c = complex_multiply(taps.cm, following)
    s = tuple(a[i] + 2 * b[i] + 2 * c[i] for i in range(2))
    return tuple(sat(rnd(v, 10), 16) for v in s)


def equalize(tones, taps):
    zero = (0, 0)
    output = []
    for k, current in enumerate(tones):
        previous = tones[k - 1] if k > 0 else zero
        following = tones[k + 1] if k + 1 < len(tones) else zero
        output.append(equalize_tone(taps, previous, current, following))
    return output


# Tap store

def tap_store_address(half, symbol_number, trp, entry):
    return (half << 7) | (symbol_number << 3) | (trp << 2) | entry


def tap_word(x, p):
    variance = usat(rnd(p, 8), 16)
    return ((x[0] & 0xFFFFFF) << 40) | ((x[1] & 0xFFFFFF) << 16) | variance


def status_word(symbol, totals):
    return (totals.n0
            | totals.n1 << 11
            | int(symbol.restart) << 21
            | int(symbol.burst_end) << 22
            | int(symbol.slot_first) << 23
            | symbol.number << 24
            | symbol.slot << 28)


class TapStore:
    def __init__(self):
        self.words = {}
        self.half_valid = [False, False]
        self.half_slot = [0, 0]
        self.masks = [[0, 0], [0, 0]]

    def write(self, address, word):
        self.words[address] = word

    def write_symbol(self, trp, symbol, step):
        half = symbol.slot & 1
        for entry in range(TAPS):
            self.write(tap_store_address(half, symbol.number, trp, entry),
                       tap_word(step.filtered_x[entry], step.filtered_p[entry]))

        if not self.half_valid[half] or self.half_slot[half] != symbol.slot:
            self.half_valid[half] = True
            self.half_slot[half] = symbol.slot
            self.masks[half] = [0, 0]
        self.masks[half][trp] |= 1 << symbol.number
        self.write(tap_store_address(half, symbol.number, trp, 3), status_word(symbol, step.totals))

    def history_status(self, half):
        return int(self.half_valid[half]) | (self.half_slot[half] << 16)

    def history_mask(self, half):
        return self.masks[half][0] | (self.masks[half][1] << 16)


# Top level

@dataclass
class QueueEntry:
    symbol: Symbol
    taps: tuple

    def words(self):
        head = self.symbol.number | (self.symbol.slot << 4) | (int(self.symbol.burst_end) << 20)
        words = [head]
        for taps in self.taps:
            words.append(((taps.c0[0] & 0xFFF) << 12) | (taps.c0[1] & 0xFFF))
            words.append(((taps.cp[0] & 0xFF) << 24) | ((taps.cp[1] & 0xFF) << 16)
                         | ((taps.cm[0] & 0xFF) << 8) | (taps.cm[1] & 0xFF))
        return words


@dataclass
class ModelResult:
    output: list
    queue: list
    tap_store: TapStore
    flags: IngressFlags
    symbols: list
    totals: dict
    trackers: list
    outputs_by_symbol: dict


class SettlingError(Exception):
    pass


def check_schedule(symbols, schedule):
    """A load at a slot start is held back, in a timing-dependent way, unless the slot before has three symbols."""
    per_slot = {}
    for symbol in symbols:
        if symbol.slot_index is not None:
            per_slot[symbol.slot_index] = per_slot.get(symbol.slot_index, 0) + 1
    for slot_index in per_slot:
        if schedule.changes_at(slot_index) and per_slot.get(slot_index - 1, 0) < 3:
            raise SettlingError(f"slot {slot_index - 1} has fewer than three symbols before a configuration change")


def run(beats, records=(), side_taps=True, tracker=Tracker):
    schedule = ConfigurationSchedule(records)
    ingress = Ingress()
    for beat in beats:
        ingress.take(beat)
    symbols = ingress.closed
    check_schedule(symbols + ([ingress.open_symbol] if ingress.open_symbol else []), schedule)

    trackers = [tracker(trp) for trp in range(LAYERS)]
    store = TapStore()
    queue = []
    output = []
    outputs_by_symbol = {}
    totals_by_symbol = {}

    def deliver(symbol, tap_sets):
        amplitudes = [layer.amplitude for layer in schedule.for_slot(symbol.slot_index).layers]
        taps = tuple(derive(tap_sets[layer], amplitudes[layer], side_taps) for layer in range(LAYERS))
        queue.append(QueueEntry(symbol, taps))

        lanes = [equalize(symbol.tones[layer], taps[layer]) for layer in range(LAYERS)]
        beats_out = []
        for k in range(symbol.last_index + 1):
            first = k == 0
            control = encode_control(k, first, first and symbol.slot_first, first and symbol.burst_end)
            beats_out.append((control, pack_tone(lanes[0][k]), pack_tone(lanes[1][k])))
        outputs_by_symbol[symbol.sequence] = beats_out
        output.extend(beats_out)

    previous = None
    for symbol in symbols:
        configuration = schedule.for_slot(symbol.slot_index)
        totals = [correlate(symbol.tones[layer], configuration.layers[layer], symbol.number)
                  for layer in range(LAYERS)]
        totals_by_symbol[symbol.sequence] = totals

        steps = []
        for trp in range(LAYERS):
            step = trackers[trp].update(symbol, totals[trp], configuration.trps[trp])
            store.write_symbol(trp, symbol, step)
            steps.append(step)

        if not symbol.restart:
            deliver(previous, [step.smoothed_x for step in steps])
        if symbol.burst_end:
            deliver(symbol, [step.filtered_x for step in steps])
        previous = symbol

    return ModelResult(output, queue, store, ingress.flags, symbols, totals_by_symbol, trackers, outputs_by_symbol)


# Case files

def read_records(path):
    records = []
    with open(path) as handle:
        for line in handle:
            words = [int(word, 16) for word in line.split()]
            if not words:
                continue
            if words[0] == 0xFFFFFFFF:
                break
            records.append(tuple(words))
    return records


def read_beats(path):
    beats = []
    for idle, control, tone0, tone1 in read_records(path):
        index, sym_first, slot_first, burst_end = decode_control(control)
        beats.append(Beat(index, sym_first, slot_first, burst_end, tone0, tone1, idle))
    return beats


def run_folder(folder):
    return run(read_beats(os.path.join(folder, "input.hex")), read_records(os.path.join(folder, "config.hex")))


def main():
    for folder in sys.argv[1:]:
        result = run_folder(folder)
        expected = read_records(os.path.join(folder, "output.hex"))
        verdict = "matches" if expected == result.output else "differs from"
        print(f"{folder}: {len(result.output)} output beats, {verdict} output.hex")


if __name__ == "__main__":
    main()
