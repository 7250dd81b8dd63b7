#!/usr/bin/env python3
# Writes the vector file of the arithmetic engine unit test

import argparse
import os
import random
import sys
from types import SimpleNamespace

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import ussela_pnt_model as model  # noqa: E402
from fixed import complex_multiply, conj, reciprocal, rnd, sat, usat  # noqa: E402

SEED = 4127
SLICE = 13
GROUP_LIMIT = 64
RANDOM_PER_FORMAT = 64
RANDOM_RECIPROCALS = 64
GAIN_ONE = 65536

SATURATING_FORMATS = (
    "SIGNED_24",
    "UNSIGNED_24",
    "GAIN",
    "UNSIGNED_32",
    "SIGNED_32",
    "SIGNED_18",
    "SIGNED_12",
    "SIGNED_8",
)
FORMATS = SATURATING_FORMATS + ("RAW",)


class VectorError(Exception):
    pass


def check(condition, message):
    if not condition:
        raise VectorError(message)


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, format_name):
    # The gains' format also has a lower bound of zero, which the model's
    # gains never reach because their products are never negative
    if format_name == "GAIN":
        return min(usat(value, 17), GAIN_ONE)
    if format_name.startswith("UNSIGNED_"):
        return usat(value, int(format_name.split("_")[1]))
    return sat(value, int(format_name.split("_")[1]))


def limits(format_name):
    return saturate(-(1 << 80), format_name), saturate(1 << 80, format_name)


def narrow(exact, shift, format_name):
    # The raw format departs from the section Numerics. The engine returns the
    # product shifted right with truncation (floor, no rounding) and keeps its
    # low 38 bits without saturation, so a value beyond 38 bits wraps.
    if format_name == "RAW":
        return wrap(exact >> shift, 38)
    return saturate(rnd(exact, shift), format_name)


def product_bits(last_pass):
    return min(39 + SLICE * last_pass, 56)


def multiplicand_bits(last_pass):
    return min(SLICE * (last_pass + 1) + 1, 38)


class VectorFile:
    """Operations in groups, each group issued back to back by one client."""

    def __init__(self):
        self.lines = []
        self.names = set()
        self.group = 0
        self.group_size = 0
        self.previous_kind = None
        self.previous_product = None
        self.last_inverse = None

    def new_group(self):
        if self.group_size:
            self.group += 1
        self.group_size = 0
        self.previous_kind = None

    def add_line(self, name, fields):
        check(name not in self.names, f"vector name {name} used twice")
        check(" " not in name and name, f"bad vector name {name!r}")
        if self.group_size == GROUP_LIMIT:
            self.new_group()
        self.names.add(name)
        self.lines.append(f"{name} {self.group} " + " ".join(str(field) for field in fields))
        self.group_size += 1

    def multiply(self, name, left, right=0, value=0, addend=0, accumulate=False, last_pass=1, shift=0,
                 format_name="SIGNED_24", chained=False):
        check(format_name in FORMATS, f"{name}: format {format_name}")
        check(fits(left, 38) and fits(right, 26) and fits(value, 24) and fits(addend, 41),
              f"{name}: an operand is wider than its field")
        check(0 <= last_pass <= 2 and 0 <= shift < 64, f"{name}: last_pass {last_pass} shift {shift}")

        # Operand limits of the serial multiplier
        multiplicand = left - right
        check(fits(multiplicand, multiplicand_bits(last_pass)),
              f"{name}: multiplicand {multiplicand} too wide for last_pass {last_pass}")
        if accumulate:
            # The engine adds the addend as well, so accumulating operations leave it zero as every client does
            check(self.previous_kind == "multiply" and self.group_size < GROUP_LIMIT,
                  f"{name}: accumulate must follow a multiply in the same group")
            check(addend == 0, f"{name}: accumulate with an addend")
            carried = self.previous_product
        else:
            carried = addend
        check(fits(carried >> (SLICE * last_pass), 39), f"{name}: addend or previous product too wide")
        exact = multiplicand * value + carried
        check(fits(exact, product_bits(last_pass)), f"{name}: product {exact} too wide for last_pass {last_pass}")

        if chained:
            check(self.last_inverse is not None, f"{name}: no reciprocal to chain")
            check(value == self.last_inverse[0], f"{name}: chained value differs from the last reciprocal")
            check(shift + self.last_inverse[1] < 64, f"{name}: chained shift beyond 63")
            result = narrow(exact, shift + self.last_inverse[1], format_name)
        else:
            result = narrow(exact, shift, format_name)

        self.add_line(name, ("multiply", left, right, value, addend, int(accumulate), last_pass, shift, format_name,
                             int(chained), result, 0))
        self.previous_kind = "multiply"
        self.previous_product = exact
        return result

    def reciprocal(self, name, left, right=0):
        check(fits(left, 38) and fits(right, 26), f"{name}: an operand is wider than its field")
        divisor = left + right
        check(0 <= divisor < (1 << 32), f"{name}: divisor {divisor} outside the reciprocal's range")
        mantissa, exponent = reciprocal(divisor)
        self.add_line(name, ("reciprocal", left, right, 0, 0, 0, 0, 0, "-", 0, mantissa, exponent))
        self.previous_kind = "reciprocal"
        self.last_inverse = (mantissa, exponent)
        return mantissa, exponent

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("# name group kind left right value addend accumulate last_pass shift format chained"
                         " expected exponent\n")
            handle.write(f"vectors {len(self.lines)}\n")
            for line in self.lines:
                handle.write(line + "\n")
        return len(self.lines)


def random_signed(generator, bits):
    return generator.randrange(-(1 << (bits - 1)), 1 << (bits - 1))


def decompose(generator, target, last_pass=None, right_share=True):
    """Operands (left, right, value, addend, last_pass) whose exact product is target."""
    for attempt in range(4000):
        passes = generator.randint(0, 2) if last_pass is None else last_pass
        bits = multiplicand_bits(passes)
        value_bits = generator.randint(1, min(24, max(2, abs(target).bit_length() - bits + 12)))
        value = random_signed(generator, value_bits)
        if value == 0:
            continue
        multiplicand = target // value
        if attempt % 3 == 0 and fits(multiplicand, bits - 1):
            multiplicand -= generator.randint(-3, 3)
        addend = target - multiplicand * value
        if not fits(multiplicand, bits) or not fits(addend, 41):
            continue
        if not fits(addend >> (SLICE * passes), 39) or not fits(target, product_bits(passes)):
            continue
        right = random_signed(generator, 26) if right_share and generator.random() < 0.5 else 0
        left = multiplicand + right
        if not fits(left, 38):
            right = 0
            left = multiplicand
        return left, right, value, addend, passes
    raise VectorError(f"no operands found for product {target}")


# Reciprocals of zero, one, powers of two and their neighbours

def reciprocal_vectors(vectors, generator):
    vectors.new_group()
    vectors.reciprocal("reciprocal_zero", 0)
    vectors.reciprocal("reciprocal_one", 1)
    vectors.reciprocal("reciprocal_zero_from_sum", 1234, -1234)
    for power in range(32):
        vectors.reciprocal(f"reciprocal_power_{power}", 1 << power)
    vectors.new_group()
    for power in range(1, 32):
        vectors.reciprocal(f"reciprocal_above_power_{power}", (1 << power) + 1)
    vectors.new_group()
    for power in range(2, 33):
        vectors.reciprocal(f"reciprocal_below_power_{power}", (1 << power) - 1)
    vectors.reciprocal("reciprocal_maximum", (1 << 32) - 1)

    # Next mantissa above 2^k, where the right shift truncates
    vectors.new_group()
    for power in range(24, 32):
        vectors.reciprocal(f"reciprocal_mantissa_above_power_{power}", (1 << power) + (1 << (power - 23)))

    # Both sides of every seed table boundary
    vectors.new_group()
    for index in range(64):
        boundary = (1 << 23) + (index << 17)
        vectors.reciprocal(f"reciprocal_table_{index}_first", boundary)
        if index:
            vectors.reciprocal(f"reciprocal_table_{index}_below", boundary - 1)

    # Divisor as a sum, the tracker's Pp + R
    vectors.new_group()
    vectors.reciprocal("reciprocal_sum_variance_noise", 8_445_893, 4096)
    vectors.reciprocal("reciprocal_sum_negative_right", (1 << 32) - 1, -(1 << 25))
    vectors.reciprocal("reciprocal_sum_wide_left", (1 << 31) + 12_345, (1 << 25) - 1)
    for index in range(RANDOM_RECIPROCALS):
        bits = generator.randint(1, 32)
        divisor = generator.randrange(1 << (bits - 1), 1 << bits)
        right = generator.randrange(0, min(divisor, 1 << 24) + 1) if index % 2 else 0
        vectors.reciprocal(f"reciprocal_random_{index}", divisor - right, right)


# Gain clamp after a restart with R = 0

def gain_clamp_vectors(vectors):
    process_noise = 8_445_893
    observation_noise = 0

    # The model's own tracker must reach the clamp in this case
    settings = SimpleNamespace(process_noise=(process_noise,) * 3, observation_noise=(observation_noise,) * 3)
    totals = model.Totals(a0=(50_000, -20_000), ap=(3_000, 1_000), am=(-2_000, 500), c=(4, -2), n0=64, n1=48)
    tracker = model.Tracker(0)
    tracker.update(SimpleNamespace(restart=True), totals, settings)
    step = tracker.update(SimpleNamespace(restart=False), totals, settings)
    check(step.predicted == (process_noise,) * 3, f"gain clamp case: predicted {step.predicted}")
    check(step.gain == (GAIN_ONE,) * 3, f"gain clamp case: model gain {step.gain}")
    predicted = process_noise

    vectors.new_group()
    mantissa, exponent = vectors.reciprocal("gain_clamp_reciprocal", predicted, observation_noise)
    check((mantissa, exponent) == (65_092, 23), f"gain clamp reciprocal {mantissa} {exponent}")
    check(rnd(predicted * mantissa, exponent) == GAIN_ONE + 1, "gain clamp case no longer exceeds one")

    vectors.new_group()
    gain = vectors.multiply("gain_clamp", predicted, value=mantissa, last_pass=1, format_name="GAIN", chained=True)
    check(gain == GAIN_ONE == step.gain[0], f"gain clamp result {gain}")
    vectors.multiply("gain_clamp_static", predicted, value=mantissa, shift=exponent, format_name="GAIN")

    # Update with the clamped gain
    z = step.z[0][0]
    x = 0
    state = vectors.multiply("gain_clamp_state_update", z, x, gain, x << 16, shift=16)
    check(state == step.filtered_x[0][0], f"gain clamp state {state}")
    variance = vectors.multiply("gain_clamp_variance_update", 0, predicted, gain, predicted << 16, shift=16,
                                format_name="UNSIGNED_24")
    check(variance == step.filtered_p[0] == 0, f"gain clamp variance {variance}")


# Every saturating format at and beyond both limits

def limit_vectors(vectors, generator):
    for format_name in SATURATING_FORMATS:
        low, high = limits(format_name)
        for shift in (0, 16 if format_name != "GAIN" else 23):
            vectors.new_group()
            half = 1 << (shift - 1) if shift else 0
            targets = {
                "high_exact": high << shift,
                "high_plus_one": (high + 1) << shift,
                "high_far": (high << shift) * 64 + 12_345,
                "low_exact": low << shift,
                "low_minus_one": (low - 1) << shift,
                "low_far": (low << shift) * 64 - (1 << (shift + 20)) - 6_789,
            }
            if shift:
                targets["high_half_up"] = (high << shift) - half
                targets["high_below_half"] = (high << shift) + half - 1
                targets["high_plus_one_half_up"] = (high << shift) + half
                targets["low_half_up"] = (low << shift) - half
                targets["low_minus_one_below_half"] = (low << shift) - half - 1
            for label, target in targets.items():
                left, right, value, addend, passes = decompose(generator, target)
                vectors.multiply(f"{format_name.lower()}_shift_{shift}_{label}", left, right, value, addend,
                                 last_pass=passes, shift=shift, format_name=format_name)

        # Beyond the 38-bit range of the rounding shifter
        vectors.new_group()
        for sign, label in ((1, "high"), (-1, "low")):
            vectors.multiply(f"{format_name.lower()}_{label}_beyond_shifter", sign * ((1 << 37) - 1), 0,
                             (1 << 17) + 4_321, 0, last_pass=2, shift=3, format_name=format_name)


def raw_vectors(vectors, generator):
    vectors.new_group()
    largest = (1 << 37) - 1
    smallest = -(1 << 37)
    cases = [
        ("raw_high_exact", largest, 0),
        ("raw_low_exact", smallest, 0),
        ("raw_high_wraps", largest + 1, 0),
        ("raw_low_wraps", smallest - 1, 0),
        ("raw_high_shifted", (largest << 9) + 511, 9),
        ("raw_low_shifted", smallest << 9, 9),
        ("raw_low_shifted_wraps", (smallest << 9) - 1, 9),
        ("raw_truncates_positive_half", 3, 1),
        ("raw_truncates_negative_half", -3, 1),
        ("raw_truncates_negative_quarter", -1, 2),
        ("raw_far_wraps", (1 << 55) - 98_765, 0),
    ]
    for name, target, shift in cases:
        left, right, value, addend, passes = decompose(generator, target)
        result = vectors.multiply(name, left, right, value, addend, last_pass=passes, shift=shift, format_name="RAW")
        if "truncates" in name:
            check(result != rnd(target, shift), f"{name} does not tell truncation from rounding")


# The 38-bit multiplicand over three passes

def full_width_vectors(vectors):
    vectors.new_group()
    largest = (1 << 37) - 1
    smallest = -(1 << 37)
    value_largest = (1 << 18) - 1
    cases = [
        ("positive", largest, 0, value_largest, 0),
        ("negative", smallest, 0, value_largest, 0),
        ("negative_by_negative", smallest, 0, -value_largest, 0),
        ("positive_by_negative", largest, 0, -(1 << 18), 0),
        ("difference", largest - (1 << 25) + 1, -(1 << 25) + 1, 200_001, 0),
        ("difference_negative", smallest + (1 << 25) - 1, (1 << 25) - 1, -200_001, 0),
        ("alternating", 0x15_5555_5555, 0, -0x2A_AAAA // 64, (1 << 40) - 1),
        ("alternating_negative", -0x15_5555_5556, 0, 0x3_FFFF, -(1 << 40)),
        ("low_slices_only", (1 << 26) - 1, 0, -(1 << 23), 0),
        ("top_slice_only", -2047 << 26, 0, (1 << 18) - 1, 12_345),
    ]
    for label, left, right, value, addend in cases:
        for format_name, shift in (("RAW", 18), ("SIGNED_32", 24), ("SIGNED_24", 31)):
            vectors.multiply(f"full_width_{label}_{format_name.lower()}", left, right, value, addend,
                             last_pass=2, shift=shift, format_name=format_name)


# One pass of the tracker, as its sequencer issues it

def tracker_vectors(vectors, generator):
    tracker = model.Tracker(0)
    for symbol in range(6):
        settings = SimpleNamespace(
            process_noise=tuple(generator.choice((256, 4096, 65_536, 8_445_893, (1 << 24) - 1)) for _ in range(3)),
            observation_noise=tuple(generator.choice((0, 1_024, 4_096, 1 << 20)) for _ in range(3)),
        )
        n0 = generator.randint(1, 2047)
        n1 = generator.randint(1, min(896, n0))
        wide = 1 << 25 if symbol % 3 == 2 else 1 << 22

        def total():
            return (generator.randrange(-wide, wide), generator.randrange(-wide, wide))

        lag_bound = min(2 * n1, 2047) // 2
        lag_sum = (2 * generator.randint(-lag_bound, lag_bound), 2 * generator.randint(-lag_bound, lag_bound))
        totals = model.Totals(a0=total(), ap=total(), am=total(), c=lag_sum, n0=n0, n1=n1)
        previous_x = tracker.x
        previous_p = tracker.p
        step = tracker.update(SimpleNamespace(restart=(symbol == 0)), totals, settings)
        prefix = f"tracker_{symbol}"

        # Counts and observations
        vectors.new_group()
        y0n, e0n = vectors.reciprocal(f"{prefix}_count_n0", n0)
        y1n, e1n = vectors.reciprocal(f"{prefix}_count_n1", n1)
        vectors.new_group()
        z0 = tuple(vectors.multiply(f"{prefix}_z0_{part}", totals.a0[index], value=y0n, shift=9 + e0n)
                   for index, part in enumerate("iq"))
        check(z0 == step.z[0], f"{prefix}: z0 {z0} model {step.z[0]}")

        vectors.new_group()
        lag = []
        for side, signs in (("p", (1, 1)), ("m", (-1, 1))):
            accumulated = totals.ap if side == "p" else totals.am
            c = totals.c if side == "p" else conj(totals.c)
            first = vectors.multiply(f"{prefix}_{side}_lag_i_first", z0[1] if side == "p" else 0,
                                     0 if side == "p" else z0[1], totals.c[1], accumulated[0] << 8,
                                     format_name="RAW")
            check(first == (accumulated[0] << 8) + signs[0] * z0[1] * totals.c[1], f"{prefix}: {side} lag first")
            lag_i = vectors.multiply(f"{prefix}_{side}_lag_i", 0, z0[0], totals.c[0], accumulate=True,
                                     format_name="RAW")
            if side == "p":
                vectors.multiply(f"{prefix}_{side}_lag_q_first", 0, z0[0], totals.c[1], accumulated[1] << 8,
                                 format_name="RAW")
            else:
                vectors.multiply(f"{prefix}_{side}_lag_q_first", z0[0], 0, totals.c[1], accumulated[1] << 8,
                                 format_name="RAW")
            lag_q = vectors.multiply(f"{prefix}_{side}_lag_q", 0, z0[1], totals.c[0], accumulate=True,
                                     format_name="RAW")
            product = complex_multiply(z0, c)
            check((lag_i, lag_q) == ((accumulated[0] << 8) - product[0], (accumulated[1] << 8) - product[1]),
                  f"{prefix}: {side} lag")
            lag.append((lag_i, lag_q))

        vectors.new_group()
        for side_index, side in enumerate("pm"):
            observed = tuple(vectors.multiply(f"{prefix}_z{side}_{part}", lag[side_index][index], value=y1n,
                                              last_pass=2, shift=17 + e1n)
                             for index, part in enumerate("iq"))
            check(observed == step.z[1 + side_index], f"{prefix}: z{side} {observed} model {step.z[1 + side_index]}")

        if symbol == 0:
            continue

        # Predict, gains, update and smoothing
        vectors.new_group()
        predicted = tuple(vectors.multiply(f"{prefix}_predict_{tap}", previous_p[tap], value=1,
                                           addend=settings.process_noise[tap], format_name="UNSIGNED_24")
                          for tap in range(3))
        check(predicted == step.predicted, f"{prefix}: predicted {predicted} model {step.predicted}")

        vectors.new_group()
        gain_inverse = []
        smoother_inverse = []
        for tap in range(3):
            gain_inverse.append(vectors.reciprocal(f"{prefix}_gain_reciprocal_{tap}", predicted[tap],
                                                   settings.observation_noise[tap]))
        for tap in range(3):
            smoother_inverse.append(vectors.reciprocal(f"{prefix}_smoother_reciprocal_{tap}", predicted[tap]))

        vectors.new_group()
        gains = tuple(vectors.multiply(f"{prefix}_gain_{tap}", predicted[tap], value=gain_inverse[tap][0],
                                       shift=gain_inverse[tap][1], format_name="GAIN") for tap in range(3))
        smoother = tuple(vectors.multiply(f"{prefix}_smoother_gain_{tap}", previous_p[tap],
                                          value=smoother_inverse[tap][0], shift=smoother_inverse[tap][1],
                                          format_name="GAIN") for tap in range(3))
        check(gains == step.gain, f"{prefix}: gains {gains} model {step.gain}")
        check(smoother == step.smoothing_gain, f"{prefix}: smoother {smoother} model {step.smoothing_gain}")

        vectors.new_group()
        filtered = [[0, 0] for _ in range(3)]
        for index, part in enumerate("iq"):
            for tap in range(3):
                x = previous_x[tap][index]
                filtered[tap][index] = vectors.multiply(f"{prefix}_update_{part}_{tap}", step.z[tap][index], x,
                                                        gains[tap], x << 16, shift=16)
        variance = tuple(vectors.multiply(f"{prefix}_update_variance_{tap}", 0, predicted[tap], gains[tap],
                                          predicted[tap] << 16, shift=16, format_name="UNSIGNED_24")
                         for tap in range(3))
        check(tuple(map(tuple, filtered)) == step.filtered_x, f"{prefix}: filtered {filtered}")
        check(variance == step.filtered_p, f"{prefix}: variance {variance} model {step.filtered_p}")

        vectors.new_group()
        smoothed = [[0, 0] for _ in range(3)]
        for index, part in enumerate("iq"):
            for tap in range(3):
                x = previous_x[tap][index]
                smoothed[tap][index] = vectors.multiply(f"{prefix}_smooth_{part}_{tap}", filtered[tap][index], x,
                                                        smoother[tap], x << 16, shift=16)
        check(tuple(map(tuple, smoothed)) == step.smoothed_x, f"{prefix}: smoothed {smoothed}")


# One pass of the tap deriver, as its sequencer issues it

def deriver_vectors(vectors, generator):
    for run in range(6):
        amplitude = generator.choice((4096, 1, 65_535, generator.randint(1, 65_535)))
        scale = (1 << 23) - 1 if run == 5 else generator.choice((1 << 8, 1 << 12, 1 << 16, 1 << 20))
        tracked = []
        for trp in range(2):
            x0 = (generator.randint(-scale, scale), generator.randint(-scale, scale))
            if run == 4:
                x0 = (generator.randint(-3, 3), generator.randint(-3, 3))
            side_scale = scale if run >= 3 else max(scale >> 4, 1)
            sides = [(generator.randint(-side_scale, side_scale), generator.randint(-side_scale, side_scale))
                     for _ in range(2)]
            tracked.append((x0, sides[0], sides[1]))
        expected = [model.derive(taps, amplitude) for taps in tracked]
        prefix = f"deriver_{run}"

        # w = xs conj(x0) and |x0|^2
        vectors.new_group()
        narrow_w = {}
        energy = []
        for trp, (x0, xp, xm) in enumerate(tracked):
            for side, xs in (("p", xp), ("m", xm)):
                vectors.multiply(f"{prefix}_{trp}_{side}_w_i_first", xs[0], value=x0[0], shift=16,
                                 format_name="SIGNED_32")
                w_i = vectors.multiply(f"{prefix}_{trp}_{side}_w_i", xs[1], value=x0[1], accumulate=True, shift=16,
                                       format_name="SIGNED_32")
                vectors.multiply(f"{prefix}_{trp}_{side}_w_q_first", xs[1], value=x0[0], shift=16,
                                 format_name="SIGNED_32")
                w_q = vectors.multiply(f"{prefix}_{trp}_{side}_w_q", 0, xs[0], x0[1], accumulate=True, shift=16,
                                       format_name="SIGNED_32")
                w = complex_multiply(xs, conj(x0))
                check((w_i, w_q) == tuple(sat(rnd(v, 16), 32) for v in w), f"{prefix}: w")
                narrow_w[trp, side] = (w_i, w_q)
        for trp, (x0, xp, xm) in enumerate(tracked):
            vectors.multiply(f"{prefix}_{trp}_energy_first", x0[0], value=x0[0], shift=16, format_name="UNSIGNED_32")
            energy.append(vectors.multiply(f"{prefix}_{trp}_energy", x0[1], value=x0[1], accumulate=True, shift=16,
                                           format_name="UNSIGNED_32"))

        vectors.new_group()
        inverse = [vectors.reciprocal(f"{prefix}_{trp}_reciprocal", energy[trp]) for trp in range(2)]

        # q = w' / |x0|^2 and g = A / |x0|^2
        vectors.new_group()
        ratio = {}
        for trp in range(2):
            for side in "pm":
                ratio[trp, side] = tuple(
                    vectors.multiply(f"{prefix}_{trp}_{side}_ratio_{part}", narrow_w[trp, side][index],
                                     value=inverse[trp][0], last_pass=2, shift=inverse[trp][1],
                                     format_name="SIGNED_18")
                    for index, part in enumerate("iq"))
        scaled = [vectors.multiply(f"{prefix}_{trp}_scale", amplitude, value=inverse[trp][0], shift=8,
                                   format_name="UNSIGNED_32") for trp in range(2)]

        # c0 = g conj(x0)
        vectors.new_group()
        center = []
        for trp, (x0, xp, xm) in enumerate(tracked):
            center_i = vectors.multiply(f"{prefix}_{trp}_center_i", scaled[trp], value=x0[0],
                                        shift=inverse[trp][1] + 6, format_name="SIGNED_12")
            center_q = vectors.multiply(f"{prefix}_{trp}_center_q", 0, scaled[trp], x0[1],
                                        shift=inverse[trp][1] + 6, format_name="SIGNED_12")
            center.append((center_i, center_q))
            check(center[trp] == expected[trp].c0, f"{prefix}: c0 {center[trp]} model {expected[trp].c0}")

        # cs = -(q c0), one pass each
        vectors.new_group()
        for trp in range(2):
            c0 = center[trp]
            for side in "pm":
                q = ratio[trp, side]
                vectors.multiply(f"{prefix}_{trp}_{side}_side_i_first", c0[1], value=q[1], last_pass=0, shift=17,
                                 format_name="SIGNED_8")
                side_i = vectors.multiply(f"{prefix}_{trp}_{side}_side_i", 0, c0[0], q[0], accumulate=True,
                                          last_pass=0, shift=17, format_name="SIGNED_8")
                vectors.multiply(f"{prefix}_{trp}_{side}_side_q_first", 0, c0[1], q[0], last_pass=0, shift=17,
                                 format_name="SIGNED_8")
                side_q = vectors.multiply(f"{prefix}_{trp}_{side}_side_q", 0, c0[0], q[1], accumulate=True,
                                          last_pass=0, shift=17, format_name="SIGNED_8")
                model_side = expected[trp].cp if side == "p" else expected[trp].cm
                check((side_i, side_q) == model_side, f"{prefix}: c{side} {(side_i, side_q)} model {model_side}")


# Random operations of every format

def random_target(generator, format_name, shift):
    low, high = limits(format_name) if format_name != "RAW" else (-(1 << 37), (1 << 37) - 1)
    bound = max(abs(low), high)
    scale = bound * 2.0 ** generator.uniform(-4, 1.5)
    target = int(generator.uniform(-scale, scale)) << shift
    return target + generator.randrange(0, 1 << shift) if shift else target


def pair_operands(generator, target, passes):
    """Two operations whose products add up to target, the second with accumulate."""
    for attempt in range(100):
        first_target = generator.randrange(-abs(target) - 1, abs(target) + 2) // 4
        first = decompose(generator, first_target)
        first_exact = (first[0] - first[1]) * first[2] + first[3]
        if not fits(first_exact >> (SLICE * passes), 39):
            continue
        bits = multiplicand_bits(passes)
        value = random_signed(generator, generator.randint(2, 24))
        if value == 0:
            continue
        multiplicand = (target - first_exact) // value
        second_exact = multiplicand * value + first_exact
        if fits(multiplicand, bits) and fits(second_exact, product_bits(passes)):
            return first, (multiplicand, 0, value, 0, passes)
    raise VectorError(f"no accumulate pair found for product {target}")


def random_vectors(vectors, generator):
    operations = []
    for format_name in FORMATS:
        for index in range(RANDOM_PER_FORMAT):
            name = f"random_{format_name.lower()}_{index}"
            for attempt in range(100):
                shift = generator.randint(0, 40)
                target = random_target(generator, format_name, shift)
                if fits(target, 56):
                    break
            operands = decompose(generator, target)
            if index % 4 == 3:
                first, second = pair_operands(generator, target, operands[4])
                operations.append([(f"{name}_first", first, shift, format_name, False),
                                   (name, second, shift, format_name, True)])
            else:
                operations.append([(name, operands, shift, format_name, False)])
    for index in range(RANDOM_RECIPROCALS):
        bits = generator.randint(1, 32)
        operations.append([(f"random_reciprocal_{index}", generator.randrange(1 << (bits - 1), 1 << bits))])
    generator.shuffle(operations)

    # Mixed groups of up to 48 operations, pairs kept together
    vectors.new_group()
    for operation in operations:
        if vectors.group_size + len(operation) > 48:
            vectors.new_group()
        for entry in operation:
            if len(entry) == 2:
                vectors.reciprocal(*entry)
                continue
            name, (left, right, value, addend, passes), shift, format_name, accumulate = entry
            vectors.multiply(name, left, right, value, addend, accumulate=accumulate, last_pass=passes, shift=shift,
                             format_name=format_name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", help="vector file to write")
    arguments = parser.parse_args()

    generator = random.Random(SEED)
    vectors = VectorFile()
    gain_clamp_vectors(vectors)
    reciprocal_vectors(vectors, generator)
    limit_vectors(vectors, generator)
    raw_vectors(vectors, generator)
    full_width_vectors(vectors)
    tracker_vectors(vectors, generator)
    deriver_vectors(vectors, generator)
    random_vectors(vectors, generator)

    count = vectors.write(arguments.output)
    print(f"engine_vectors: {count} vectors in {vectors.group + 1} groups written to {arguments.output}")


if __name__ == "__main__":
    try:
        main()
    except VectorError as error:
        print(f"engine_vectors: {error}", file=sys.stderr)
        sys.exit(1)
