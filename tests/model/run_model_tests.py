#!/usr/bin/env python3
# Tests of the reference model and of the committed test cases

import filecmp
import os
import random
import sys
import tempfile
import traceback

import numpy as np

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import generate_cases  # noqa: E402
import ussela_pnt_model as model  # noqa: E402
from fixed import reciprocal, rnd, sat, usat  # noqa: E402

# Exhaustive worst case of the reciprocal over all 2^23 mantissas is 7.28e-5
RECIPROCAL_BOUND = 2.0 ** -13.7


class Failure(Exception):
    pass


def check(condition, message):
    if not condition:
        raise Failure(message)


def run_case(build, side_taps=True):
    case = build()
    return case, model.run(case.beats, case.records, side_taps=side_taps)


def test_operators():
    check(rnd(-3, 1) == -1, f"rnd(-3, 1) = {rnd(-3, 1)}")
    check(rnd(-5, 1) == -2, f"rnd(-5, 1) = {rnd(-5, 1)}")
    check(rnd(-1, 1) == 0, "rnd(-1, 1)")
    check(rnd(3, 1) == 2, "rnd(3, 1)")
    check(rnd(-6, 2) == -1, "rnd(-6, 2)")
    check(rnd(-7, 2) == -2, "rnd(-7, 2)")
    check(rnd(-9, 0) == -9, "rnd(-9, 0)")
    check(rnd(-9, -2) == -36, "rnd(-9, -2)")
    check(sat(-(1 << 25) - 1, 26) == -(1 << 25), "sat below")
    check(sat(1 << 25, 26) == (1 << 25) - 1, "sat above")
    check(sat(-(1 << 25), 26) == -(1 << 25), "sat at the limit")
    check(sat(rnd(-(1 << 16) - 1, 1), 16) == -32768, "sat of a negative half")
    check(usat(-1, 24) == 0, "usat below")
    check(usat(1 << 24, 24) == (1 << 24) - 1, "usat above")


def reciprocal_error(d):
    y, e = reciprocal(d)
    return abs(y * d / 2.0 ** (16 + e) - 1.0)


def test_reciprocal():
    check(reciprocal(0) == reciprocal(1), f"recip(0) = {reciprocal(0)}, recip(1) = {reciprocal(1)}")

    inputs = [1 << k for k in range(32)]
    inputs += [(1 << k) - 1 for k in range(2, 33)]
    inputs += [(1 << k) + 1 for k in range(1, 32)]
    generator = random.Random(11)
    inputs += [generator.randrange(1, 1 << 32) for _ in range(100000)]
    inputs += [generator.randrange(1, 1 << 12) for _ in range(20000)]

    worst = max(inputs, key=reciprocal_error)
    error = reciprocal_error(worst)
    check(error <= RECIPROCAL_BOUND, f"relative error {error:.3e} at d = {worst}")

    for d in inputs[:200]:
        y, e = reciprocal(d)
        check(0 <= y <= 65536 and 0 <= e <= 31, f"recip({d}) = {(y, e)} out of range")
    return f"worst relative error {error:.3e} at d = {worst}, bound {RECIPROCAL_BOUND:.3e}"


def test_no_phase_noise():
    case, result = run_case(generate_cases.no_noise_case)
    check(len(result.queue) == len(result.symbols), "every symbol must get taps")
    for entry in result.queue:
        for taps in entry.taps:
            for value in taps.cp + taps.cm:
                check(abs(value) <= 1, f"side tap {value} in symbol {entry.symbol.sequence}")

    inputs = [(beat.control, beat.tone0, beat.tone1) for beat in case.beats]
    check(len(inputs) == len(result.output), "output beat count")
    for k, (given, got) in enumerate(zip(inputs, result.output)):
        check(given == got, f"beat {k}: in {given}, out {got}")


def data_evm_db(case, result):
    error = 0.0
    reference = 0.0
    for symbol in result.symbols:
        beats = result.outputs_by_symbol.get(symbol.sequence)
        if beats is None:
            continue
        for layer in range(model.LAYERS):
            tones, mask = case.ideal[symbol.sequence][layer]
            output = np.array([complex(*model.unpack_tone(beat[1 + layer])) for beat in beats])
            data = ~mask[:len(output)]
            error += np.sum(np.abs(output[data] - tones[:len(output)][data]) ** 2)
            reference += np.sum(np.abs(tones[:len(output)][data]) ** 2)
    return 10 * np.log10(error / reference)


def test_ici_removal_evm():
    case = generate_cases.workload_case()
    with_ici = data_evm_db(case, model.run(case.beats, case.records))
    cpe_only = data_evm_db(case, model.run(case.beats, case.records, side_taps=False))
    detail = f"EVM with ICI removal {with_ici:.2f} dB, CPE only {cpe_only:.2f} dB"
    check(with_ici < cpe_only - 1.0, detail)
    return detail


def test_saturation_reached():
    case, result = run_case(generate_cases.saturation_case)
    limit = 1 << 25
    for sequence, totals in result.totals.items():
        check(totals[0].a0[0] == limit - 1, f"symbol {sequence} layer 0 A0 I = {totals[0].a0[0]}")
        check(totals[1].a0[0] == -limit, f"symbol {sequence} layer 1 A0 I = {totals[1].a0[0]}")
        check(totals[0].n0 == 1024 and totals[0].n1 == 896, "128 clusters of 8 tones")


def test_burst_end_order():
    case, result = run_case(generate_cases.workload_case)
    sequences = [entry.symbol.sequence for entry in result.queue]
    check(sequences == list(range(16)), f"queue order {sequences}")

    last = result.queue[-1]
    before = result.queue[-2]
    check(last.symbol.burst_end and not before.symbol.burst_end, "burst end flags of the last two entries")

    for trp in range(model.LAYERS):
        steps = result.trackers[trp].steps
        amplitudes = [model.ConfigurationSchedule(case.records).for_slot(1).layers[layer].amplitude
                      for layer in range(model.LAYERS)]
        filtered = model.derive(steps[15].filtered_x, amplitudes[trp])
        smoothed = model.derive(steps[15].smoothed_x, amplitudes[trp])
        check(last.taps[trp] == filtered, f"TRP {trp}: burst-end symbol must use its filtered taps")
        check(before.taps[trp] == smoothed, f"TRP {trp}: symbol 14 must use its smoothed taps")

    symbols_out = [model.decode_control(beat[0]) for beat in result.output if beat[0] & (1 << 16)]
    check(len(symbols_out) == 16 and symbols_out[-1][3], "the last output symbol carries burst end")


def test_malformed_outcomes():
    case, result = run_case(generate_cases.malformed_case)
    flags = result.flags
    check(flags.index_error and flags.marker_error and flags.short_symbol, f"flags {flags}")
    check(not flags.history_overrun, "no slot of malformed has more than 16 symbols")
    lengths = [symbol.last_index + 1 for symbol in result.symbols]
    check(lengths == [1584, 900, 1584, 1584, 1584, 1584, 1584], f"symbol lengths {lengths}")
    check(len(result.output) == sum(lengths), "every accepted tone is output")
    counts = [(totals[0].n0, totals[1].n0) for totals in result.totals.values()]
    check(counts[3][1] == 6 and counts[6][0] == 0, f"tone counts {counts}")


def test_restart_without_observation():
    case, result = run_case(generate_cases.zero_clusters_case)
    first = result.trackers[0].steps[0]
    check(first.symbol.restart and first.present[0] is False, "first symbol restarts without an observation")
    check(first.filtered_p == (model.VARIANCE_MAX,) * 3 and first.filtered_x == ((0, 0),) * 3,
          f"restart state {first.filtered_x} {first.filtered_p}")
    last = result.trackers[0].steps[-1]
    check(last.gain == (0, 0, 0) and last.filtered_x == result.trackers[0].steps[-2].filtered_x,
          "a symbol without clusters only predicts")


def test_slot_boundary_settings():
    case, result = run_case(generate_cases.registers_case)
    steps = result.trackers[0].steps
    last_of_slot = steps[3]
    first_of_next = steps[4]
    check(last_of_slot.symbol.slot_index == 0 and first_of_next.symbol.slot_first, "slot boundary position")
    check(last_of_slot.process_noise[0] == 64 and first_of_next.process_noise[0] == 1 << 20,
          f"process noise {last_of_slot.process_noise[0]}, {first_of_next.process_noise[0]}")
    check(first_of_next.predicted[0] == usat(last_of_slot.filtered_p[0] + (1 << 20), 24),
          "smoothing of slot 0's last symbol must use slot 1's process noise")
    check(first_of_next.smoothing_gain[0] < 64, f"smoothing gain {first_of_next.smoothing_gain[0]}")
    counts = [totals[0].n0 for totals in result.totals.values()]
    check(counts == [132] * 4 + [240] * 5, f"layer 0 tone counts {counts}")


def first_beat(index=0, slot_first=False, burst_end=False):
    return model.Beat(index, sym_first=True, slot_first=slot_first, burst_end=burst_end)


def overrun_after(beats):
    ingress = model.Ingress()
    for beat in beats:
        ingress.take(beat)
    return ingress.flags.history_overrun


def test_history_overrun():
    check((model.IDENTIFICATION << 8 | model.REVISION) == 0x504E5402, "ID of release 1.3")

    slot = [first_beat(slot_first=True)] + [first_beat() for _ in range(15)]
    check(not overrun_after(slot), "a slot of 16 symbols")
    check(not overrun_after(slot + [first_beat(slot_first=True)]), "a slot start after 16 symbols")
    check(overrun_after(slot + [first_beat()]), "the seventeenth symbol of a slot")
    check(not overrun_after(slot + [first_beat(index=7)]), "a discarded first beat at symbol 15")
    check(overrun_after(slot[:-1] + [first_beat(burst_end=True), first_beat()]),
          "a symbol after a burst end at symbol 15")
    check(not overrun_after([first_beat() for _ in range(16)]), "16 symbols from reset without a slot start")
    check(overrun_after([first_beat() for _ in range(17)]), "17 symbols from reset without a slot start")

    case, result = run_case(generate_cases.long_slots_case)
    check(result.flags.status() == 0x68, f"long_slots status 0x{result.flags.status():02x}")
    numbers = [symbol.number for symbol in result.symbols if symbol.slot_index == 1]
    check(numbers == [k % 16 for k in range(len(numbers))], f"slot 1 symbol numbers {numbers}")
    check(result.tap_store.history_mask(1) == 0xFFFFFFFF, "every symbol of half 1 written")


class SmoothingGainBitCleared(model.Tracker):
    """TRP 0's smoothing gain of tap p with bit 3 cleared"""

    def smoothing_gain(self, tap, p, pp):
        gain = super().smoothing_gain(tap, p, pp)
        return gain & ~8 if self.trp == 0 and tap == 1 else gain


def test_smoothing_gain_bits():
    case, result = run_case(generate_cases.band_edge_case)
    changed = model.run(case.beats, case.records, tracker=SmoothingGainBitCleared)
    differing = sum(a != b for a, b in zip(result.output, changed.output))
    check(len(changed.output) == len(result.output), "output beat counts differ")
    check(differing > 0, "band_edge shows no change of bit 3 of TRP 0's smoothing gain of tap p")
    return f"{differing} output beats of band_edge change"


def test_case_files_read_back():
    for name in ("no_noise", "malformed"):
        folder = os.path.join(generate_cases.CASES_FOLDER, name)
        result = model.run_folder(folder)
        check(result.output == model.read_records(os.path.join(folder, "output.hex")), f"{name} output.hex")
        taps = [tuple(entry.words()) for entry in result.queue]
        check(taps == model.read_records(os.path.join(folder, "taps.hex")), f"{name} taps.hex")


def test_cases_up_to_date():
    with tempfile.TemporaryDirectory() as folder:
        generate_cases.generate(folder)
        names = sorted(os.listdir(folder))
        committed = sorted(name for name in os.listdir(generate_cases.CASES_FOLDER))
        check(names == committed, f"case folders {committed}, generated {names}")
        for name in names:
            path = os.path.join(folder, name)
            if os.path.isdir(path):
                files = sorted(os.listdir(path))
                committed_files = sorted(os.listdir(os.path.join(generate_cases.CASES_FOLDER, name)))
                check(files == committed_files, f"{name}: files {committed_files}, generated {files}")
                match, mismatch, errors = filecmp.cmpfiles(path, os.path.join(generate_cases.CASES_FOLDER, name),
                                                           files, shallow=False)
                check(not mismatch and not errors, f"{name}: stale {mismatch + errors}")
            else:
                check(filecmp.cmp(path, os.path.join(generate_cases.CASES_FOLDER, name), shallow=False),
                      f"{name} is stale")


TESTS = [
    test_operators,
    test_reciprocal,
    test_no_phase_noise,
    test_ici_removal_evm,
    test_saturation_reached,
    test_burst_end_order,
    test_malformed_outcomes,
    test_restart_without_observation,
    test_slot_boundary_settings,
    test_history_overrun,
    test_smoothing_gain_bits,
    test_case_files_read_back,
    test_cases_up_to_date,
]


def main():
    passed = 0
    failed = 0
    for test in TESTS:
        name = test.__name__[len("test_"):]
        try:
            detail = test()
        except Failure as failure:
            print(f"FAIL {name}: {failure}")
            failed += 1
        except Exception:
            print(f"FAIL {name}: exception")
            traceback.print_exc()
            failed += 1
        else:
            print(f"PASS {name}" + (f" ({detail})" if detail else ""))
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
