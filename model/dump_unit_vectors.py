#!/usr/bin/env python3
# Writes unit-level vectors of the reference model into build/model_units

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import generate_cases  # noqa: E402
import ussela_pnt_model as model  # noqa: E402
from fixed import reciprocal, rnd, usat  # noqa: E402

OUTPUT_FOLDER = os.path.join(generate_cases.REPOSITORY, "build", "model_units")


class Table:
    """Text file of hex columns, each masked to its width, under a header that $readmemh skips."""

    def __init__(self, path, columns):
        self.path = path
        self.columns = columns
        self.rows = []

    def add(self, *values):
        assert len(values) == len(self.columns), (len(values), len(self.columns))
        self.rows.append(values)

    def write(self):
        with open(self.path, "w") as handle:
            handle.write("// " + " ".join(f"{name}[{width}]" for name, width in self.columns) + "\n")
            for row in self.rows:
                words = []
                for value, (name, width) in zip(row, self.columns):
                    digits = (width + 3) // 4
                    words.append(f"{int(value) & ((1 << width) - 1):0{digits}x}")
                handle.write(" ".join(words) + "\n")
        return len(self.rows)


def reciprocal_table(folder):
    table = Table(os.path.join(folder, "reciprocal.txt"), [("d", 32), ("y", 17), ("e", 5)])
    inputs = [0, 1, 2, 3, (1 << 32) - 1, (1 << 31) - 1, (1 << 24) - 1, (1 << 25) - 1]
    inputs += [1 << k for k in range(32)]
    inputs += [(1 << k) - 1 for k in range(2, 32)]
    inputs += [(1 << k) + 1 for k in range(1, 32)]
    inputs += [(1 << 23) | (i << 17) for i in range(64)]
    inputs += [(1 << 23) | (i << 17) | 0x1FFFF for i in range(64)]
    generator = random.Random(21)
    while len(inputs) < 2000:
        bits = generator.randrange(1, 33)
        inputs.append(generator.randrange(0, 1 << bits))
    for d in inputs[:2000]:
        y, e = reciprocal(d)
        table.add(d, y, e)
    return table.write()


TRACKER_COLUMNS = (
    [("sequence", 8), ("restart", 1), ("burst_end", 1), ("slot_first", 1)]
    + [(name, 26) for name in ("a0_i", "a0_q", "ap_i", "ap_q", "am_i", "am_q")]
    + [("c_i", 12), ("c_q", 12), ("n0", 11), ("n1", 10)]
    + [(f"q{j}", 24) for j in range(3)] + [(f"r{j}", 24) for j in range(3)]
    + [(f"x{j}_{c}_in", 24) for j in range(3) for c in "iq"] + [(f"p{j}_in", 24) for j in range(3)]
    + [(f"z{j}_{c}", 24) for j in range(3) for c in "iq"] + [(f"present{j}", 1) for j in range(3)]
    + [(f"pp{j}", 24) for j in range(3)] + [(f"k{j}", 17) for j in range(3)]
    + [(f"xn{j}_{c}", 24) for j in range(3) for c in "iq"] + [(f"pn{j}", 24) for j in range(3)]
    + [(f"g{j}", 17) for j in range(3)]
    + [("smoothed", 1)] + [(f"xs{j}_{c}", 24) for j in range(3) for c in "iq"]
)


def flatten(taps):
    return [value for tap in taps for value in tap]


def tracker_table(folder, case_name, result, trp):
    table = Table(os.path.join(folder, f"tracker_{case_name}_trp{trp}.txt"), TRACKER_COLUMNS)
    previous = None
    for step in result.trackers[trp].steps:
        totals = step.totals
        x_in = previous.filtered_x if previous and not step.symbol.restart else ((0, 0),) * 3
        p_in = previous.filtered_p if previous and not step.symbol.restart else (0, 0, 0)
        smoothed = step.smoothed_x is not None
        table.add(step.symbol.sequence, step.symbol.restart, step.symbol.burst_end, step.symbol.slot_first,
                  *totals.a0, *totals.ap, *totals.am, *totals.c, totals.n0, totals.n1,
                  *step.process_noise, *step.observation_noise,
                  *flatten(x_in), *p_in,
                  *flatten(step.z), *step.present,
                  *step.predicted, *step.gain,
                  *flatten(step.filtered_x), *step.filtered_p,
                  *step.smoothing_gain,
                  smoothed, *(flatten(step.smoothed_x) if smoothed else [0] * 6))
        previous = step
    return table.write()


DERIVER_COLUMNS = (
    [(f"x{j}_{c}", 24) for j in "0pm" for c in "iq"] + [("amplitude", 16)]
    + [("m", 32), ("yh", 17), ("eh", 5), ("g", 32)]
    + [("c0_i", 12), ("c0_q", 12), ("cp_i", 8), ("cp_q", 8), ("cm_i", 8), ("cm_q", 8)]
)


def deriver_row(table, tracked, amplitude):
    x0 = tracked[0]
    m = usat(rnd(x0[0] * x0[0] + x0[1] * x0[1], 16), 32)
    yh, eh = reciprocal(m)
    g = rnd(amplitude * yh, 8)
    taps = model.derive(tracked, amplitude)
    table.add(*flatten(tracked), amplitude, m, yh, eh, g, *taps.c0, *taps.cp, *taps.cm)


def deriver_table(folder, results):
    table = Table(os.path.join(folder, "deriver.txt"), DERIVER_COLUMNS)
    for case, result in results:
        schedule = model.ConfigurationSchedule(case.records)
        for trp in range(model.LAYERS):
            steps = result.trackers[trp].steps
            for step in steps:
                amplitude = schedule.for_slot(step.symbol.slot_index).layers[trp].amplitude
                deriver_row(table, step.filtered_x, amplitude)
                if step.smoothed_x is not None:
                    deriver_row(table, step.smoothed_x, amplitude)

    low = -(1 << 23)
    high = (1 << 23) - 1
    edges = [
        ((0, 0), (0, 0), (0, 0)),
        ((high, high), (high, high), (low, low)),
        ((low, low), (low, 0), (0, high)),
        ((1, 0), (high, 0), (0, low)),
        ((256, 0), (1, 1), (-1, -1)),
        ((1 << 20, 0), (0, 0), (0, 0)),
        ((-(1 << 20), 0), (1 << 15, -(1 << 15)), (-(1 << 15), 1 << 15)),
    ]
    for tracked in edges:
        for amplitude in (0, 1, 4096, 65535):
            deriver_row(table, tracked, amplitude)

    generator = random.Random(22)
    for _ in range(1500):
        scale = 1 << generator.randrange(8, 24)
        x0 = (generator.randrange(-scale, scale), generator.randrange(-scale, scale))
        side = scale >> generator.randrange(0, 8)
        xp = (generator.randrange(-side, side + 1), generator.randrange(-side, side + 1))
        xm = (generator.randrange(-side, side + 1), generator.randrange(-side, side + 1))
        deriver_row(table, (x0, xp, xm), generator.choice([4096, 3500, generator.randrange(0, 1 << 16)]))
    return table.write()


LANE_COLUMNS = (
    [("c0_i", 12), ("c0_q", 12), ("cp_i", 8), ("cp_q", 8), ("cm_i", 8), ("cm_q", 8)]
    + [(f"{name}_{c}", 16) for name in ("r_previous", "r", "r_next") for c in "iq"]
    + [("y_i", 16), ("y_q", 16)]
)


def lane_table(folder):
    table = Table(os.path.join(folder, "lane.txt"), LANE_COLUMNS)
    generator = random.Random(23)
    tone_edges = [-32768, -32767, -1, 0, 1, 32767]
    center_edges = [-2048, -1024, 0, 1023, 1024, 2047]
    side_edges = [-128, -1, 0, 1, 127]

    def row(c0, cp, cm, previous, current, following):
        taps = model.LayerTaps(c0, cp, cm)
        y = model.equalize_tone(taps, previous, current, following)
        table.add(*c0, *cp, *cm, *previous, *current, *following, *y)

    for c0 in ((1024, 0), (2047, 2047), (-2048, -2048), (0, 0), (-2048, 2047)):
        for cp, cm in (((0, 0), (0, 0)), ((127, 127), (-128, -128)), ((-128, 127), (127, -128))):
            for level in (32767, -32768):
                row(c0, cp, cm, (level, level), (level, level), (level, level))
                row(c0, cp, cm, (level, -level - 1), (level, level), (-level - 1, level))

    for _ in range(1000):
        row(tuple(generator.choice(center_edges) for _ in range(2)),
            tuple(generator.choice(side_edges) for _ in range(2)),
            tuple(generator.choice(side_edges) for _ in range(2)),
            *[tuple(generator.choice(tone_edges) for _ in range(2)) for _ in range(3)])

    for _ in range(3000):
        row(tuple(generator.randrange(-2048, 2048) for _ in range(2)),
            tuple(generator.randrange(-128, 128) for _ in range(2)),
            tuple(generator.randrange(-128, 128) for _ in range(2)),
            *[tuple(generator.randrange(-32768, 32768) for _ in range(2)) for _ in range(3)])

    # Half-way values of the rounding, both signs
    for _ in range(500):
        current = (generator.randrange(-32768, 32768), generator.randrange(-32768, 32768))
        row((512, 0), (0, 0), (0, 0), (0, 0), current, (0, 0))
        row((-512, 0), (0, 0), (0, 0), (0, 0), current, (0, 0))
    return table.write()


CORRELATOR_COLUMNS = (
    [("sequence", 8), ("layer", 1), ("symbol", 4), ("last_index", 11)]
    + [("first_start", 11), ("spacing", 11), ("count", 8), ("length", 4), ("seed", 31)]
    + [(name, 26) for name in ("a0_i", "a0_q", "ap_i", "ap_q", "am_i", "am_q")]
    + [("c_i", 12), ("c_q", 12), ("n0", 11), ("n1", 10)]
)


def correlator_table(folder, case, result):
    table = Table(os.path.join(folder, f"correlator_{case.name}.txt"), CORRELATOR_COLUMNS)
    schedule = model.ConfigurationSchedule(case.records)
    for symbol in result.symbols:
        configuration = schedule.for_slot(symbol.slot_index)
        for layer in range(model.LAYERS):
            settings = configuration.layers[layer]
            totals = result.totals[symbol.sequence][layer]
            table.add(symbol.sequence, layer, symbol.number, symbol.last_index,
                      settings.first_start, settings.spacing, settings.count, settings.length, settings.seed,
                      *totals.a0, *totals.ap, *totals.am, *totals.c, totals.n0, totals.n1)
    return table.write()


def main():
    parser = argparse.ArgumentParser(description="Write unit-level vectors of the reference model.")
    parser.add_argument("--output", default=OUTPUT_FOLDER, help="folder of the vectors")
    arguments = parser.parse_args()
    folder = arguments.output
    os.makedirs(folder, exist_ok=True)

    results = []
    for build in generate_cases.CASES:
        case = build()
        results.append((case, model.run(case.beats, case.records)))

    counts = {"reciprocal.txt": reciprocal_table(folder)}
    for case, result in results:
        counts[f"correlator_{case.name}.txt"] = correlator_table(folder, case, result)
        if case.name in ("workload", "registers", "zero_clusters", "saturation"):
            for trp in range(model.LAYERS):
                counts[f"tracker_{case.name}_trp{trp}.txt"] = tracker_table(folder, case.name, result, trp)
    counts["deriver.txt"] = deriver_table(folder, results)
    counts["lane.txt"] = lane_table(folder)

    for name, count in counts.items():
        print(f"{os.path.join(folder, name)}: {count} records")


if __name__ == "__main__":
    main()
