#!/usr/bin/env python3
import argparse
import itertools
import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import aligner_model as model
import make_cases

K = 1.6467602581210654
FAILURES = []


def check(name, ok, detail):
    print("%s  %-34s %s" % ("PASS" if ok else "FAIL", name, detail))
    if not ok:
        FAILURES.append(name)


def as_complex(samples):
    return np.array([complex(re, im) for re, im in samples])


def natural_bins(data):
    return as_complex([data[model.bitrev10(k)] for k in range(model.POINTS)])


def low_region(count=16):
    index = np.arange(model.POINTS)
    return (index < count) | (index >= model.POINTS - count)


# TWIDDLES AND BANKS

def check_twiddles(table):
    expected = []
    for k in range(256):
        angle = 2 * math.pi * k / model.POINTS
        expected.append(model.pack((min(round(32768 * math.cos(angle)), 32767), round(32768 * math.sin(angle)))))
    wrong = sum(a != b for a, b in zip(table, expected))
    check("twiddle table", len(table) == 256 and wrong == 0 and table[0] == 0x7FFF0000,
          "%d words, %d differ from the firmware rule, word 0 %08x" % (len(table), wrong, table[0]))


def check_banks():
    places = {(model.bank_of(a), model.row_of(a)) for a in range(model.POINTS)}
    clashes = 0
    for inverse in (False, True):
        for t in range(model.STAGES):
            for j in range(model.BUTTERFLIES_PER_STAGE):
                top, bottom, _ = model.stage_addresses(t, j)
                if inverse:
                    top, bottom = model.bitrev10(top), model.bitrev10(bottom)
                clashes += model.bank_of(top) == model.bank_of(bottom)
    capture = sum(model.bank_of(2 * w) == model.bank_of(2 * w + 1) or model.row_of(2 * w) != model.row_of(2 * w + 1)
                  for w in range(512))
    check("bank mapping", len(places) == model.POINTS and clashes == 0 and capture == 0,
          "%d distinct places, %d butterflies and %d capture words in one bank" % (len(places), clashes, capture))


# TRANSFORMS

def check_range_shift():
    cases = {8191: 0, -8192: 0, 8192: 1, -8193: 1, 16383: 1, -16384: 1, 16384: 2, -16385: 2, 32767: 2, -32768: 2}
    wrong = [v for v, s in cases.items() if model.range_shift([(v, 0)]) != s or model.range_shift([(0, v)]) != s]
    check("range detector thresholds", not wrong, "%d boundary values, wrong at %s" % (len(cases), wrong or "none"))


def test_blocks():
    rng = np.random.default_rng(5)
    n = np.arange(model.POINTS)
    blocks = {}
    for seed, level in ((1, 2800.0), (2, 9000.0), (3, 60.0)):
        noise = np.random.default_rng(seed)
        blocks["noise %d" % level] = make_cases.quantize(
            level * (noise.standard_normal(model.POINTS) + 1j * noise.standard_normal(model.POINTS)))
    blocks["full-scale noise"] = make_cases.quantize(32768 * (rng.uniform(-1, 1, model.POINTS)
                                                              + 1j * rng.uniform(-1, 1, model.POINTS)))
    blocks["tone"] = make_cases.tone(32767, 37, 0.3)
    blocks["two tones"] = make_cases.quantize(12000 * np.exp(2j * np.pi * 101.3 * n / 1024)
                                              + 9000 * np.exp(-2j * np.pi * 250.7 * n / 1024))
    impulse = [(0, 0)] * model.POINTS
    impulse[333] = (-32768, 32767)
    blocks["impulse"] = impulse
    blocks["all -32768"] = [(-32768, -32768)] * model.POINTS
    return blocks


def noise_gain(trace):
    """Growth of rounding noise from each stage through the later stages."""
    shifts = [entry["shift"] for entry in trace]
    return sum(math.prod(2.0 / 4 ** s for s in shifts[t + 1:]) for t in range(model.STAGES))


def check_transforms(table):
    for name, samples in test_blocks().items():
        x = as_complex(samples)
        forward = []
        spectrum, exponent, shift = model.transform(samples, 0, model.range_shift(samples), False, table, forward)
        error = natural_bins(spectrum) - np.fft.fft(x) / 2.0 ** exponent
        check_error("forward, " + name, error, exponent, noise_gain(forward))

        inverse = []
        back, total, _ = model.transform(spectrum, exponent, shift, True, table, inverse)
        expected = np.fft.ifft(natural_bins(spectrum)) * model.POINTS / 2.0 ** (total - exponent)
        check_error("inverse, " + name, as_complex(back) - expected, total, noise_gain(inverse))


def check_error(name, error, exponent, gain):
    """Rounding noise of about 0.4 LSB a stage, grown by the stages that keep their scale.

    The half-up rounding of the sums leaves a positive bias that gathers in the
    lowest indices at both ends, so those get a wider bound.
    """
    allowed = max(2.0, 0.4 * math.sqrt(gain))
    parts = np.concatenate([error.real, error.imag])
    low = low_region()
    rest = max(np.max(np.abs(error.real[~low])), np.max(np.abs(error.imag[~low])))
    edge = max(np.max(np.abs(error.real[low])), np.max(np.abs(error.imag[low])))
    rms = np.sqrt(np.mean(parts ** 2))
    check(name, rms <= allowed and rest <= 4 * allowed and edge <= 12 * allowed,
          "E %d, rms %.2f of %.1f, max %.1f, lowest indices %.1f LSB" % (exponent, rms, allowed, rest, edge))


# CORDIC

def angle_error(p, angle):
    return (p - angle * 65536 / (2 * math.pi) + 32768) % 65536 - 32768


def check_cordic():
    rng = random.Random(11)
    worst_m = worst_p = 0.0
    vectors = [(1 << 22, 0), (-(1 << 22), 0), (0, 1 << 22), (0, -(1 << 22)), (-(1 << 22), -(1 << 22)),
               ((1 << 22) - 1, -(1 << 22)), (-5000, 1), (-5000, -1)]
    for _ in range(3000):
        radius = 2.0 ** rng.uniform(10, 22)
        angle = rng.uniform(-math.pi, math.pi)
        vectors.append((int(radius * math.cos(angle)), int(radius * math.sin(angle))))
    for x0, y0 in vectors:
        m, p = model.cordic_vector(x0, y0)
        radius = math.hypot(x0, y0)
        worst_m = max(worst_m, abs(m - K * radius / 256))
        worst_p = max(worst_p, abs(angle_error(p, math.atan2(y0, x0))) / (4 + 40000 / radius))
    check("cordic vectoring", worst_m <= 1.5 and worst_p <= 1,
          "%d vectors, magnitude within %.2f LSB, phase within %.2f of 4 + 40000/r units" % (len(vectors), worst_m, worst_p))

    worst = 0.0
    for _ in range(3000):
        x0 = rng.randrange(-(1 << 23), 1 << 23)
        y0 = rng.randrange(-(1 << 23), 1 << 23)
        z = rng.randrange(65536)
        xr, yr = model.cordic_rotate(x0, y0, z)
        exact = K * complex(x0, y0) * np.exp(2j * math.pi * z / 65536)
        worst = max(worst, abs(complex(xr, yr) - exact) / (6e-4 * abs(complex(x0, y0)) + 8))
    check("cordic rotation", worst <= 1, "3000 rotations, error within %.2f of 6e-4 |v| + 8" % worst)


# DIVISION

def check_division():
    rng = random.Random(13)
    pairs = [(rng.randrange(1 << 30, 1 << 31), rng.randrange(1 << 31, 1 << 32)) for _ in range(2000)]
    pairs += [((1 << 30), (1 << 32) - 1), ((1 << 31) - 1, 1 << 31), ((1 << 31) - 1, (1 << 31) + 1)]
    wrong = sum(model.quotient(n, d) != (n << 33) // d for n, d in pairs)
    check("quotient recurrence", wrong == 0, "%d pairs, %d differ from floor(Nm 2^33 / Dm)" % (len(pairs), wrong))

    cases = [(3 << 40, 1 << 41), (-(3 << 40), 1 << 41)]
    for sign in (1, -1):
        for ratio in (1.0, 1 - 2 ** -20, 2 - 2 ** -20, 1.5, 0.75):
            D = (1 << 70) + 12345
            cases.append((sign * int(D * ratio) >> 12, D))
    for _ in range(2000):
        D = rng.randrange(1, 1 << rng.randrange(1, 100))
        cases.append((rng.randrange(-D << 12, D << 12) >> rng.randrange(0, 40), D))
    worst = 0
    for N, D in cases:
        exact = -1024 * N / D
        got = model.divide(N, D)
        if abs(exact) < model.DELAY_LIMIT:
            worst = max(worst, abs(got - exact))
        elif abs(got) != model.DELAY_LIMIT:
            worst = float("inf")
    check("division", worst < 2 and model.divide(3 << 40, 1 << 41) == -1536 and model.divide(5, 0) is None
          and model.divide(0, 7) == 0,
          "%d quotients within %.3f LSB of -1024 N / D, ratios 1, below 1 and below 2 of both signs" % (len(cases), worst))


# FIT

# Full-band noise blocks from a fixed list of seeds at every delay. A block
# whose measurement is off by more than SLIP_LIMIT has slipped a turn in the
# unwrap. Up to HOLD_DELAY samples the specification allows at most one such
# block in 40, and the unslipped ones must be within SLIP_LIMIT. The larger
# delays are reported as figures.
FIT_SEEDS = range(7000, 7040)
HOLD_DELAY = 1.5               # samples
SLIP_LIMIT = 0.01              # samples
FIT_DELAYS = {
    "small": (0.3, -0.75, 1.25, -1.5),
    "8": (8.1, -8.4),
    "32": (32.1, -32.6),
}


def measure_noise(delay, table):
    errors = []
    for seed in FIT_SEEDS:
        ref, fb = make_cases.noise_pair(seed, delay, False, band=1.0)
        solution = make_cases.measure(ref, fb, table)
        errors.append(float("inf") if solution["delay"] is None else solution["delay"] / 65536 - delay)
    return np.array(errors)


def check_fit(table, hold_delay):
    for group, delays in FIT_DELAYS.items():
        errors = np.concatenate([measure_noise(delay, table) for delay in delays])
        slipped = np.abs(errors) > SLIP_LIMIT
        sizes = np.abs(errors[slipped])
        size = "sizes %.2f to %.2f samples" % (sizes.min(), sizes.max()) if slipped.any() else "no sizes"
        print("FIGURE fit_slips_%s %d of %d blocks, %s, delays %s" % (
            group, slipped.sum(), len(errors), size, " ".join("%g" % d for d in delays)))
        if max(abs(d) for d in delays) <= hold_delay:
            worst = np.max(np.abs(errors[~slipped])) if not slipped.all() else float("inf")
            check("fit delay, full-band noise", 40 * slipped.sum() <= len(errors) and worst <= SLIP_LIMIT,
                  "%d blocks up to %g samples, %d slipped, the others within %.4f samples" % (
                      len(errors), max(abs(d) for d in delays), slipped.sum(), worst))


# Band-limited blocks: each shape of make_cases.BAND_SHAPES with BAND_SEEDS at
# receiver phases 0 to 15/16 turn in steps of 3/16, at every delay of
# BAND_DELAYS. From 0.75 samples the phase moves by more than half a turn
# across the gap between the bands. Every block must measure within
# SLIP_LIMIT.
BAND_SEEDS = range(1, 13)
BAND_TURNS = [k / 16 for k in range(0, 16, 3)]
BAND_DELAYS = (0.25, 0.75, 1.0, 1.25, 1.5, -0.75, -1.5)


def check_band(table):
    wrong = 0
    blocks = 0
    worst = 0.0
    for delay in BAND_DELAYS:
        errors = []
        for shape in make_cases.BAND_SHAPES:
            for seed in BAND_SEEDS:
                for turn in BAND_TURNS:
                    ref, fb = make_cases.band_pair(seed, make_cases.BAND_SHAPES[shape], turn, delay)
                    solution = make_cases.measure(ref, fb, table)
                    errors.append(float("inf") if solution["delay"] is None else solution["delay"] / 65536 - delay)
        errors = np.abs(np.array(errors))
        print("FIGURE fit_band_%g %d of %d blocks off by more than %g samples, worst %.4f" % (
            delay, (errors > SLIP_LIMIT).sum(), len(errors), SLIP_LIMIT, errors.max()))
        wrong += (errors > SLIP_LIMIT).sum()
        blocks += len(errors)
        worst = max(worst, errors.max())
    check("fit delay, band-limited noise", wrong == 0,
          "%d blocks, %d shapes, delays %s, %d off by more than %g samples (worst %.4f)" % (
              blocks, len(make_cases.BAND_SHAPES), " ".join("%g" % d for d in BAND_DELAYS), wrong, SLIP_LIMIT, worst))


# Carriers and bins at different levels, built as the band-limited blocks.
# The weaker part stands 128 bins or more from the rest of the signal, so the
# turn across that gap is decided by the stronger fit. Each class takes its
# noise draws at every receiver phase of BAND_TURNS and at each of its
# delays, and every block must measure within SLIP_LIMIT. The two bins sit
# at f and f + 2 for every even f from -500 to -442, with TWO_BIN_DRAWS
# draws at each level of TWO_BIN_LEVELS. A turn taken from the two bins'
# own fit is wrong in only a few draws in a hundred, so the class needs
# this many to see it.
UNEVEN_SEEDS = range(1, 21)
TWO_BIN_FIRST = range(-500, -441, 2)
TWO_BIN_LEVELS = (0.2, 0.3, 0.4, 0.5)
TWO_BIN_DRAWS = 2
UNEVEN_CLASSES = {
    "weak carrier": ([(seed, make_cases.carriers((241, 359, 1.0), (-359, -241, level)))
                      for level in (0.3, 0.5) for seed in UNEVEN_SEEDS],
                     (1.25, 1.5, -1.25, -1.5), 0.0),
    "three carriers": ([(seed, make_cases.carriers((-409, -391, 0.3), (-29, 29, 1.0), (381, 419, 0.5)))
                        for seed in UNEVEN_SEEDS],
                       (1.5, -1.5), make_cases.NOISE),
    "two bins": ([(seed, make_cases.two_bins(first, level)) for seed, (first, level, _) in
                  enumerate(itertools.product(TWO_BIN_FIRST, TWO_BIN_LEVELS, range(TWO_BIN_DRAWS)), 1)],
                 (0.25, -0.5), make_cases.NOISE),
}


def draw_errors(seed, shape, delays, noise, table):
    """Measurement errors in samples of one noise draw, by delay."""
    errors = {delay: [] for delay in delays}
    reference = None
    for delay in delays:
        for turn in BAND_TURNS:
            ref, fb = make_cases.band_pair(seed, shape, turn, delay, noise)

            # the reference does not depend on the delay or the phase
            if reference is None:
                reference = make_cases.spectrum_bins(ref, table)
            measured = model.fit(reference, make_cases.spectrum_bins(fb, table))["delay"]
            errors[delay].append(float("inf") if measured is None else abs(measured / 65536 - delay))
    return errors


def check_uneven(table):
    for name, (draws, delays, noise) in UNEVEN_CLASSES.items():
        errors = {delay: [] for delay in delays}
        for seed, shape in draws:
            for delay, values in draw_errors(seed, shape, delays, noise, table).items():
                errors[delay] += values

        wrong = 0
        worst = 0.0
        for delay in delays:
            values = np.array(errors[delay])
            print("FIGURE fit_%s_%g %d of %d blocks off by more than %g samples, worst %.4f" % (
                name.replace(" ", "_"), delay, (values > SLIP_LIMIT).sum(), len(values), SLIP_LIMIT, values.max()))
            wrong += (values > SLIP_LIMIT).sum()
            worst = max(worst, values.max())
        check("fit delay, " + name, wrong == 0,
              "%d blocks, %d draws, %g rms receiver noise, delays %s, %d off by more than %g samples (worst %.4f)" % (
                  sum(len(v) for v in errors.values()), len(draws), noise, " ".join("%g" % d for d in delays),
                  wrong, SLIP_LIMIT, worst))


# EQUALIZE AND OUTPUT

def check_equalize():
    bins = [(0, 0)] * model.POINTS
    k = 984
    bins[k] = (16383, 16383)
    coefficients = make_cases.unity_coefficients()
    coefficients[k >> 1] = make_cases.coefficient(0.98 - 0.98j)
    delay = 8 << 16
    result = model.equalize(bins, delay, coefficients)
    z = model.phase_ramp(k - 1024, delay)
    cr, ci = model.unpack(coefficients[k >> 1])
    expected = complex(*bins[k]) * np.exp(2j * math.pi * z / 65536) * complex(cr, ci) / 32768 / 2
    got = complex(*result[k])
    saturated = max(abs(result[k][0]), abs(result[k][1])) >= 32767
    check("equalize, full-scale bin", abs(got - expected) <= 3 and not saturated,
          "bin %d gives %s, expected %.1f%+.1fj" % (k, result[k], expected.real, expected.imag))


def check_alignment(table):
    worst = -200.0
    for i, delay in enumerate((3.3, -1.7, 2.25, -3.6)):
        ref, fb = make_cases.noise_pair(6000 + i, delay, True)
        result = model.process_block(model.words_from_samples(ref), model.words_from_samples(fb),
                                     make_cases.channel_coefficients(), table, 0)
        worst = max(worst, make_cases.aligned_error(result))
    check("aligned output, noise and channel", worst <= -35, "4 blocks, error at most %.1f dB relative to the reference" % worst)

    ref = [(0, 0)] * model.POINTS
    fb = [(0, 0)] * model.POINTS
    ref[500] = (20000, -12000)
    fb[537] = (20000, -12000)
    result = model.process_block(model.words_from_samples(ref), model.words_from_samples(fb),
                                 make_cases.unity_coefficients(), table, 0)
    pairs = result["outputs"]
    aligned = as_complex([model.unpack(word & 0xFFFFFFFF) for word, _, _ in pairs])
    peak = int(np.argmax(np.abs(aligned)))
    edges = [n for n, (_, edge, _) in enumerate(pairs) if edge]
    guard = model.edge_guard(result["delay"])
    check("aligned output, impulse", peak == 500 and abs(aligned[500] - complex(20000, -12000)) <= 64
          and guard in (40, 41) and edges == list(range(model.POINTS - guard, model.POINTS)),
          "delay %.5f, peak at %d of value %s, %d edge pairs from %s" % (
              result["delay"] / 65536, peak, aligned[peak], len(edges), edges[0] if edges else None))


# CASE FILES

def check_cases(directory, table):
    names = sorted(f[:-len("_meta.hex")] for f in os.listdir(directory) if f.endswith("_meta.hex")) \
        if os.path.isdir(directory) else []
    check("case files present", set(names) == set(make_cases.CASES), "cases %s in %s" % (" ".join(names) or "none", directory))
    for name in names:
        try:
            case = model.load_case(name, directory)
            out = model.read_hex(os.path.join(directory, name + "_out.hex"))
            edge = model.read_hex(os.path.join(directory, name + "_edge.hex"))
            meta = model.read_hex(os.path.join(directory, name + "_meta.hex"))
        except OSError as error:
            check("case " + name, False, str(error))
            continue
        blocks = len(case["ref"]) // 512
        got_out, got_edge, got_meta = [], [], []
        for result in model.run_case(case["ref"], case["fb"], case["coef"], table, blocks):
            got_out += [word for word, _, _ in result["outputs"]]
            got_edge += [e for _, e, _ in result["outputs"]]
            got_meta += [result["delay_register"], result["exponent_register"], int(result["den_zero"]), 0]
        sizes = (len(case["fb"]), len(case["coef"]), len(out), len(edge), len(meta))
        ok = sizes == (blocks * 512, 512, blocks * 1024, blocks * 1024, blocks * 4)
        ok = ok and got_out == out and got_edge == edge and got_meta == meta and case["table"] == table
        check("case " + name, ok, "%d blocks replayed against its files" % blocks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--twiddle", help="twiddle table to use instead of the firmware rule")
    parser.add_argument("--cases", default=model.CASES)
    parser.add_argument("--hold-delay", type=float, default=HOLD_DELAY,
                        help="largest delay in samples at which the fit must hold")
    args = parser.parse_args()

    table = model.read_hex(args.twiddle) if args.twiddle else model.twiddle_table()
    check_twiddles(table)
    check_banks()
    check_range_shift()
    check_transforms(table)
    check_cordic()
    check_division()
    check_fit(table, args.hold_delay)
    check_band(table)
    check_uneven(table)
    check_equalize()
    check_alignment(table)
    check_cases(args.cases, table)

    print("%d checks failed" % len(FAILURES) if FAILURES else "all checks passed")
    return 1 if FAILURES else 0


if __name__ == "__main__":
    sys.exit(main())
