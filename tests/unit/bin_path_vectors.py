import argparse
import cmath
import math
import pathlib
import random
import sys
from fractions import Fraction

ROOT = pathlib.Path(__file__).resolve().parents[2]
BINS = 1024
FREQUENCY_ORDER = list(range(512, 1024)) + list(range(512))
FULL_SCALE = 32767
TOLERANCE = 0.01               # samples

# reset before a case, as the bench applies it
NO_RESET = 0
RESET_BEFORE = 1
RESET_IN_SPECTRUM = 2
RESET_IN_EQUALIZE = 3


def frequency(k):
    return k - BINS if k >= 512 else k


def pack(value):
    re, im = value
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def word32(value):
    return value & 0xFFFF_FFFF


def clamp16(v):
    return max(-32768, min(32767, int(round(v))))


def noise(scale):
    return (random.randint(-scale - 1, scale), random.randint(-scale - 1, scale))


# SPECTRUM INPUTS
def random_bins(scale):
    ref = [noise(scale) for _ in range(BINS)]
    fb = [noise(scale) for _ in range(BINS)]
    return ref, fb


def delayed_copy(tau, scale, noise_scale):
    ref = [noise(scale) for _ in range(BINS)]
    fb = []
    for k in range(BINS):
        turned = complex(*ref[k]) * cmath.exp(-2j * math.pi * frequency(k) * tau / BINS)
        extra = noise(noise_scale)
        fb.append((clamp16(turned.real + extra[0]), clamp16(turned.imag + extra[1])))
    return ref, fb


def band_copy(tau, turn, in_band, sigma=8000):
    # Noise in the bins where in_band(f) holds and zero elsewhere, and its
    # delayed copy turned by a receiver phase of turn turns.
    ref = []
    fb = []
    for k in range(BINS):
        f = frequency(k)
        if not in_band(f):
            ref.append((0, 0))
            fb.append((0, 0))
            continue
        value = complex(random.gauss(0, sigma), random.gauss(0, sigma))
        turned = value * cmath.exp(2j * math.pi * (turn - f * tau / BINS))
        ref.append((clamp16(value.real), clamp16(value.imag)))
        fb.append((clamp16(turned.real), clamp16(turned.imag)))
    return ref, fb


def isolated_bins(tau, turn, band, steps, last_band):
    # A band, single strong bins at the given distances after its upper
    # edge and after each other, then a second band. A single bin within
    # the gap solve's reach stops it.
    places = []
    place = band[1]
    for step in steps:
        place += step
        places.append(place)
    ref, fb = band_copy(tau, turn, lambda f: band[0] <= f <= band[1] or last_band[0] <= f <= last_band[1])
    for place in places:
        k = place % BINS
        value = 20000 * cmath.exp(2j * math.pi * random.random())
        turned = value * cmath.exp(2j * math.pi * (turn - place * tau / BINS))
        ref[k] = (clamp16(value.real), clamp16(value.imag))
        fb[k] = (clamp16(turned.real), clamp16(turned.imag))
    return ref, fb


def constant_bins(value):
    return [value] * BINS, [value] * BINS


def single_bin(k, ref_value, fb_value):
    ref = [(0, 0)] * BINS
    fb = [(0, 0)] * BINS
    ref[k] = ref_value
    fb[k] = fb_value
    return ref, fb


def bin_vector(model, fb_value):
    re, im = fb_value
    return model.cordic_vector((re * FULL_SCALE) >> 9, (im * FULL_SCALE) >> 9)


def two_bins(model, k, step, amplitude=30000):
    # Two neighbours in frequency order, the reference real and full scale,
    # so the slope N / D is exactly the phase step between them and D is the
    # product of the two weights. Vectoring phases are always even, since
    # ten of the angle table's entries are odd.
    ref = [(0, 0)] * BINS
    fb = [(0, 0)] * BINS
    first = FREQUENCY_ORDER[k]
    second = FREQUENCY_ORDER[k + 1]
    ref[first] = (FULL_SCALE, 0)
    ref[second] = (FULL_SCALE, 0)
    fb[first] = (amplitude, 0)
    weight, phase = bin_vector(model, fb[first])
    wanted = (phase + step) & 0xFFFF
    for offset in range(-400, 401):
        angle = (wanted + offset / 40) * 2 * math.pi / 65536
        for size in range(amplitude - 3, amplitude + 4):
            candidate = (round(size * math.cos(angle)), round(size * math.sin(angle)))
            if bin_vector(model, candidate) == (weight, wanted):
                fb[second] = candidate
                return ref, fb
    raise RuntimeError(f"no bin with phase step {step}")


def power_of_two_weight(model):
    # Amplitude whose weight is exactly 8192, so that D = 2^26 and the
    # numerator's mantissa alone sets the ratio.
    for amplitude in range(19000, 21000):
        if bin_vector(model, (amplitude, 0))[0] == 8192:
            return amplitude
    raise RuntimeError("no amplitude with weight 8192")


# EQUALIZE INPUTS
def random_coefficients(scale):
    return [pack(noise(scale)) for _ in range(BINS // 2)]


def identity_coefficients():
    return [pack((FULL_SCALE, 0))] * (BINS // 2)


def full_scale_inputs():
    corners = [(32767, 32767), (-32768, -32768), (32767, -32768), (-32768, 32767), (32767, 0), (0, -32768)]
    fb = [random.choice(corners) for _ in range(BINS)]
    coefficients = [pack(random.choice(corners)) for _ in range(BINS // 2)]
    return fb, coefficients


# CASES
def build_cases(model):
    cases = []

    def add(name, spectrum, equalize, reset=NO_RESET, measure=None):
        cases.append(dict(name=name, spectrum=spectrum, equalize=equalize, reset=reset, measure=measure))

    def noisy_equalize(scale, coefficient_scale):
        return [noise(scale) for _ in range(BINS)], random_coefficients(coefficient_scale)

    add("random bins, full scale", random_bins(FULL_SCALE), noisy_equalize(FULL_SCALE, FULL_SCALE), reset=RESET_BEFORE)
    add("delay 3.25", delayed_copy(3.25, 30000, 200), noisy_equalize(FULL_SCALE, 23000))
    add("no weight, D = 0", constant_bins((0, 0)), noisy_equalize(20000, FULL_SCALE))
    add("delay -7.6", delayed_copy(-7.6, 30000, 200), ([noise(FULL_SCALE) for _ in range(BINS)], identity_coefficients()))
    add("one bin, D = 0", single_bin(77, (12000, -5000), (-3000, 9000)), noisy_equalize(FULL_SCALE, 16000))
    add("constant bins, N = 0", constant_bins((21000, -13000)), noisy_equalize(FULL_SCALE, FULL_SCALE))
    add("delay 100.3, small bins", delayed_copy(100.3, 300, 3), noisy_equalize(1000, FULL_SCALE))
    add("delay -300.7, reset in equalize", delayed_copy(-300.7, FULL_SCALE, 0), noisy_equalize(FULL_SCALE, FULL_SCALE), reset=RESET_IN_EQUALIZE)
    add("delay 0.00002", delayed_copy(0.00002, 30000, 0), noisy_equalize(FULL_SCALE, FULL_SCALE))
    add("delay 0.000004", delayed_copy(0.000004, 30000, 0), noisy_equalize(FULL_SCALE, FULL_SCALE))
    exact = power_of_two_weight(model)
    add("ratio 1, step 1024", two_bins(model, 300, 1024, exact), noisy_equalize(FULL_SCALE, FULL_SCALE))
    add("ratio 1, step -1024", two_bins(model, 301, -1024, exact), noisy_equalize(FULL_SCALE, FULL_SCALE))
    add("ratio above 1, step 4098", two_bins(model, 12, 4098, exact), noisy_equalize(FULL_SCALE, FULL_SCALE))
    add("ratio above 1, step -4098", two_bins(model, 700, -4098, exact), noisy_equalize(FULL_SCALE, FULL_SCALE))
    add("ratio below 2, step 8190", two_bins(model, 511, 8190, exact), noisy_equalize(FULL_SCALE, FULL_SCALE))
    add("ratio below 2, step -8190", two_bins(model, 1000, -8190, exact), noisy_equalize(FULL_SCALE, FULL_SCALE))
    add("ratio below 1, step 8190", two_bins(model, 40, 8190), noisy_equalize(FULL_SCALE, FULL_SCALE))
    add("ratio below 1, step -8190", two_bins(model, 900, -8190), noisy_equalize(FULL_SCALE, FULL_SCALE))
    add("largest step, 32766", two_bins(model, 0, 32766), full_scale_inputs())
    add("largest step, -32766", two_bins(model, 1022, -32766), noisy_equalize(FULL_SCALE, FULL_SCALE))
    add("full-scale bins and coefficients", constant_bins((-32768, -32768)), full_scale_inputs())
    add("reset during spectrum pass", delayed_copy(41.5, 25000, 1000), full_scale_inputs(), reset=RESET_IN_SPECTRUM)
    add("random bins, mixed scale", ([noise(random.choice([3, 300, FULL_SCALE])) for _ in range(BINS)],
                                     [noise(random.choice([3, 300, FULL_SCALE])) for _ in range(BINS)]),
        noisy_equalize(FULL_SCALE, FULL_SCALE))

    # Gaps of 128 empty bins or more, at delays that move the phase by more
    # than half a turn across the gap.
    add("across the block end, 0.75", band_copy(0.75, 0.75, lambda f: abs(f) > 400), noisy_equalize(FULL_SCALE, FULL_SCALE),
        measure=0.75)
    add("two carriers, 1.25", band_copy(1.25, 0.75, lambda f: 241 <= abs(f) <= 359), noisy_equalize(FULL_SCALE, FULL_SCALE),
        measure=1.25)
    add("two carriers, -1.5", band_copy(-1.5, 0.25, lambda f: 241 <= abs(f) <= 359), noisy_equalize(FULL_SCALE, FULL_SCALE),
        measure=-1.5)
    add("single bins in gap solves, 2.5", isolated_bins(2.5, 0.5, (-480, -330), (20, 45, 70, 84, 88), (257, 470)),
        noisy_equalize(FULL_SCALE, FULL_SCALE), measure=2.5)
    return cases


def mantissa_ratio(numerator, denominator):
    a = abs(numerator)
    return Fraction(a, 1 << (a.bit_length() - 1)) / Fraction(denominator, 1 << (denominator.bit_length() - 1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    sys.path.insert(0, str(ROOT / "model"))
    import aligner_model as model

    random.seed(arguments.seed)
    cases = build_cases(model)

    delay = 0
    full_scale = 0
    lines = [f"{len(cases):x}"]
    print(f"{'case':>4}  {'name':<30} {'N':>4} {'ratio':>8} {'sh':>4} {'delay':>14}")
    for index, case in enumerate(cases):
        ref, fb = case["spectrum"]
        eq_fb, coefficients = case["equalize"]
        if case["reset"] != NO_RESET:
            delay = 0

        result = model.fit(ref, fb)
        den_zero = result["delay"] is None

        # A gap case that misses its delay has slipped a turn in the unwrap.
        if case["measure"] is not None:
            measured = None if den_zero else result["delay"] / 65536
            if measured is None or abs(measured - case["measure"]) > TOLERANCE:
                raise SystemExit(f"case {index} ({case['name']}) measures {measured} samples")
        if not den_zero:
            delay = result["delay"]
        written = model.equalize(eq_fb, delay, coefficients)
        full_scale += sum(1 for value in written for part in value if abs(part) >= 32767)

        sign = "0" if result["N"] == 0 else ("+" if result["N"] > 0 else "-")
        ratio = "-" if result["N"] == 0 or result["D"] == 0 else f"{float(mantissa_ratio(result['N'], result['D'])):.5f}"
        shift = "-" if result["sh"] is None else result["sh"]
        shown = "unchanged" if den_zero else f"{delay / 65536:.5f}"
        print(f"{index:>4}  {case['name']:<30} {sign:>4} {ratio:>8} {shift:>4} {shown:>14}")

        lines.append(f"{case['reset']:x} {int(den_zero):x} {word32(delay):08x}")
        for k in FREQUENCY_ORDER:
            lines.append(f"{pack(ref[k]):08x} {pack(fb[k]):08x}")
        for k in range(BINS):
            lines.append(f"{pack(eq_fb[k]):08x} {coefficients[k >> 1]:08x} {pack(written[k]):08x}")

    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"{len(cases)} cases, {full_scale} components written back at full scale")


if __name__ == "__main__":
    main()
