#!/usr/bin/env python3
import math
import os
import sys

POINTS = 1024
STAGES = 10
BUTTERFLIES_PER_STAGE = POINTS // 2

ATAN_TABLE = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]
CORDIC_BITS = 26
UNWRAP_BITS = 26               # the unwrapped phase wraps at 2^26, 512 turns either way
UNWRAP_THRESHOLD = 1           # least magnitude of a bin that moves the unwrap's anchor
LONG_GAP = 128                 # a gap of this many bins from the anchor ends a segment
PREDICT_LIMIT = 2047           # largest slope of a segment fit, in 1/256 sample
GAIN_COMPENSATION = 19898      # round(32768 / K)
QUOTIENT_DIGITS = 33
DELAY_LIMIT = (1 << 31) - 1
EXPONENT_BITS = 6
UNITY_COEFFICIENT = 0x7FFF0000

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPO, "tests", "cases")


# NUMBER HELPERS

def sat16(v):
    return max(-32768, min(32767, v))


def wrap(v, bits):
    v &= (1 << bits) - 1
    return v - (1 << bits) if v >> (bits - 1) else v


def sext16(v):
    return wrap(v, 16)


def to_signed32(v):
    return wrap(v, 32)


def rnd(s):
    return 1 << (s - 1) if s else 0


def msb(v):
    return v.bit_length() - 1


def neg(v):
    return 32767 if v == -32768 else -v


# ADDRESSES AND WORDS

_BITREV = [int(format(k, "010b")[::-1], 2) for k in range(POINTS)]


def bitrev10(k):
    return _BITREV[k & (POINTS - 1)]


def parity10(a):
    return bin(a & (POINTS - 1)).count("1") & 1


def bank_of(a):
    return 2 * ((a >> 9) & 1) + parity10(a)


def row_of(a):
    return (a >> 1) & 0xFF


def pack(c):
    return ((c[0] & 0xFFFF) << 16) | (c[1] & 0xFFFF)


def unpack(word):
    return (sext16(word >> 16), sext16(word))


def to_banks(data):
    """Split 1024 samples by address into four banks of 256 words."""
    banks = [[0] * 256 for _ in range(4)]
    for a, c in enumerate(data):
        banks[bank_of(a)][row_of(a)] = pack(c)
    return banks


def samples_from_words(words):
    data = []
    for w in words:
        data.append(unpack(w & 0xFFFFFFFF))
        data.append(unpack((w >> 32) & 0xFFFFFFFF))
    return data


def words_from_samples(data):
    return [(pack(data[2 * w + 1]) << 32) | pack(data[2 * w]) for w in range(len(data) // 2)]


# TWIDDLES

def twiddle_table():
    table = []
    for k in range(256):
        angle = 2 * math.pi * k / POINTS
        c = min(round(32768 * math.cos(angle)), 32767)
        s = round(32768 * math.sin(angle))
        table.append(pack((c, s)))
    return table


def expand_twiddle(n, inverse, table):
    c, s = unpack(table[n & 255])
    if n < 256:
        return (c, s) if inverse else (c, neg(s))
    return (neg(s), c) if inverse else (neg(s), neg(c))


# BUTTERFLY AND TRANSFORM

def butterfly(a, b, n, shift, inverse, table):
    half = rnd(shift)
    top = (sat16((a[0] + b[0] + half) >> shift), sat16((a[1] + b[1] + half) >> shift))
    dr = a[0] - b[0]
    di = a[1] - b[1]

    if n == 0 or n == 256:
        if n == 256:
            dr, di = (-di, dr) if inverse else (di, -dr)
        bottom = (sat16((dr + half) >> shift), sat16((di + half) >> shift))
        return top, bottom

    wr, wi = expand_twiddle(n, inverse, table)
    pr = dr * wr - di * wi
    pi = dr * wi + di * wr
    bias = 1 << (14 + shift)
    bottom = (sat16((pr + bias) >> (15 + shift)), sat16((pi + bias) >> (15 + shift)))
    return top, bottom


def stage_addresses(t, j):
    """Logical top and bottom address and twiddle index of butterfly j in stage t."""
    h = 512 >> t
    top = (j >> (9 - t)) * 2 * h + (j & (h - 1))
    return top, top + h, (j & (h - 1)) << t


def range_shift(values):
    """Shift of the next stage from the components written in a pass."""
    r1 = False
    for v in values:
        for x in (v if isinstance(v, tuple) else (v,)):
            if x >= 1 << 14 or x < -(1 << 14):
                return 2
            if x >= 1 << 13 or x < -(1 << 13):
                r1 = True
    return 1 if r1 else 0


def transform(data, exponent, shift, inverse, table, trace=None):
    """Ten stages in place on samples by address; trace collects each stage."""
    data = list(data)
    for t in range(STAGES):
        exponent += shift
        for j in range(BUTTERFLIES_PER_STAGE):
            top, bottom, n = stage_addresses(t, j)
            if inverse:
                top = bitrev10(top)
                bottom = bitrev10(bottom)
            data[top], data[bottom] = butterfly(data[top], data[bottom], n, shift, inverse, table)
        next_shift = range_shift(data)
        if trace is not None:
            trace.append({"stage": t, "shift": shift, "exponent": exponent, "data": list(data)})
        shift = next_shift
    return data, exponent, shift


# CORDIC

def cordic_vector(x0, y0):
    if x0 < 0:
        x, y, z = -x0, -y0, 0x8000
    else:
        x, y, z = x0, y0, 0

    for i, angle in enumerate(ATAN_TABLE):
        if y < 0:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        x = wrap(x, CORDIC_BITS)
        y = wrap(y, CORDIC_BITS)
        z &= 0xFFFF

    return (x >> 8) & 0xFFFF, z


def cordic_rotate(x0, y0, z):
    z &= 0xFFFF
    x, y = x0, y0
    if ((z >> 15) ^ (z >> 14)) & 1:
        x, y, z = -x, -y, (z + 0x8000) & 0xFFFF

    for i, angle in enumerate(ATAN_TABLE):
        if sext16(z) >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        x = wrap(x, CORDIC_BITS)
        y = wrap(y, CORDIC_BITS)
        z &= 0xFFFF

    return x, y


# FIT AND DIVISION

def frequency_order():
    """Bins of the spectrum pass as (f, k), f = -512 to 511."""
    return [(f, f % POINTS) for f in range(-POINTS // 2, POINTS // 2)]


def cross_spectrum(r, fb):
    return (fb[0] * r[0] + fb[1] * r[1], fb[1] * r[0] - fb[0] * r[1])


def quotient(numerator, divisor, digits=QUOTIENT_DIGITS):
    """Restoring radix-2 recurrence, numerator below divisor."""
    remainder = numerator
    q = 0
    for _ in range(digits):
        remainder <<= 1
        q <<= 1
        if remainder >= divisor:
            remainder -= divisor
            q |= 1
    return q


def solve(N, D):
    """Normalization and division of the fit, as a dict of its registers."""
    if D == 0:
        return {"Dm": None, "Nm": None, "q": None, "sh": None, "delay": None}

    Dm = D << (31 - msb(D)) if msb(D) <= 31 else D >> (msb(D) - 31)
    if N == 0:
        return {"Dm": Dm, "Nm": 0, "q": 0, "sh": 0, "delay": 0}

    magnitude = abs(N)
    Nm = magnitude << (30 - msb(magnitude)) if msb(magnitude) <= 30 else magnitude >> (msb(magnitude) - 30)
    q = quotient(Nm, Dm)
    sh = msb(magnitude) - msb(D) - 22
    mag = q << sh if sh >= 0 else q >> -sh
    mag = min(mag, DELAY_LIMIT)
    return {"Dm": Dm, "Nm": Nm, "q": q, "sh": sh, "delay": -mag if N > 0 else mag}


def divide(N, D):
    return solve(N, D)["delay"]


def predicted_step(delay, distance):
    """Phase change over distance bins at the slope of a fit with the given delay."""
    slope = max(-PREDICT_LIMIT, min(PREDICT_LIMIT, (delay + 128) >> 8))
    return (-slope * distance + 2) >> 2


def fit_of(sums):
    """Delay and denominator of the fit over one set of sums (S0, S1, S2, Sp, S1p)."""
    S0, S1, S2, Sp, S1p = sums
    D = S0 * S2 - S1 * S1
    return solve(S0 * S1p - S1 * Sp, D)["delay"], D


def fit(ref_bins, fb_bins):
    """Regression of unwrapped phase on frequency; lists are in frequency order."""
    cross, magnitude, phase, unwrapped = [], [], [], []
    segment = [0] * 5              # sums over the bins since the last long gap
    before = [0] * 5               # sums over the bins before it
    best = (None, 0)               # delay and D of the segment fit with the largest D so far
    gap = None                     # distance and phase step of the long gap before the segment
    anchor_f = anchor_u = anchor_p = 0

    def turns(gap, delay):
        # The step across the gap at the slope of the fit, taken modulo a
        # turn only in its error, against the step modulo a turn.
        distance, delta = gap
        predicted = 0 if delay is None else predicted_step(delay, distance)
        return (predicted + sext16(delta - predicted) - sext16(delta)) >> 16

    def close_segment(segment, before, best, gap):
        # The step across the long gap before the segment is decided by the
        # fit with the larger D: the segment's own, or the best segment fit
        # before the gap. The bins before the gap move by that many turns.
        delay, D = fit_of(segment)
        if gap is not None:
            chosen = delay if D > best[1] else best[0]
            n = turns(gap, chosen if max(D, best[1]) > 0 else None)
            before[3] -= (n << 16) * before[0]
            before[4] -= (n << 16) * before[1]
        for i in range(5):
            before[i] += segment[i]
        return (delay, D) if D > best[1] else best

    for f, k in frequency_order():
        c = cross_spectrum(ref_bins[k], fb_bins[k])
        m, p = cordic_vector(c[0] >> 9, c[1] >> 9)
        # Each bin steps from the anchor, the last bin with signal (m >= 1),
        # or from bin -512, modulo a turn.
        if phase:
            distance = f - anchor_f
            if distance == LONG_GAP:
                # A long gap: the segment is complete.
                best = close_segment(segment, before, best, gap)
                segment = [0] * 5
                gap = None
            u = wrap(anchor_u + sext16(p - anchor_p), UNWRAP_BITS)
        else:
            distance = 0
            u = sext16(p)
        if not phase or m >= UNWRAP_THRESHOLD:
            if distance >= LONG_GAP:
                gap = (distance, (p - anchor_p) & 0xFFFF)
            anchor_f, anchor_u, anchor_p = f, u, p

        cross.append(c)
        magnitude.append(m)
        phase.append(p)
        unwrapped.append(u)

        w = m
        segment[0] += w
        segment[1] += w * f
        segment[2] += w * f * f
        segment[3] += w * u
        segment[4] += w * f * u

    if gap is not None:
        close_segment(segment, before, best, gap)
    else:
        for i in range(5):
            before[i] += segment[i]
    S0, S1, S2, Sp, S1p = before
    N = S0 * S1p - S1 * Sp
    D = S0 * S2 - S1 * S1
    result = {"S0": S0, "S1": S1, "S2": S2, "Sp": Sp, "S1p": S1p, "N": N, "D": D}
    result.update(solve(N, D))
    result.update({"cross": cross, "magnitude": magnitude, "phase": phase, "unwrapped": unwrapped})
    return result


# EQUALIZE PASS

def phase_ramp(f, delay):
    return ((64 * f * to_signed32(delay) + (1 << 15)) >> 16) & 0xFFFF


def halve(v):
    return (v * GAIN_COMPENSATION + (1 << 23)) >> 24


def equalize(fb_bins, delay, coef_words, trace=None):
    """Phase ramp, rotation and coefficient on bins in natural order."""
    result = []
    for k in range(POINTS):
        f = k - POINTS if k >= POINTS // 2 else k
        z = phase_ramp(f, delay)
        xr, yr = cordic_rotate(fb_bins[k][0] << 8, fb_bins[k][1] << 8, z)
        gr, gi = halve(xr), halve(yr)
        cr, ci = unpack(coef_words[k >> 1])
        er = gr * cr - gi * ci
        ei = gr * ci + gi * cr
        e = (sat16((er + (1 << 14)) >> 15), sat16((ei + (1 << 14)) >> 15))
        result.append(e)
        if trace is not None:
            trace.append({"k": k, "f": f, "z": z, "xr": xr, "yr": yr, "g": (gr, gi), "coef": (cr, ci), "e": e})
    return result


# OUTPUT

def rescale(v, exponent):
    sh = exponent - 10
    if sh >= 0:
        return sat16(v << sh)
    return (v + (1 << (-sh - 1))) >> -sh


def edge_guard(delay):
    return (abs(to_signed32(delay)) >> 16) + 4


def is_edge(n, delay):
    guard = edge_guard(delay)
    if to_signed32(delay) >= 0:
        return n >= POINTS - guard
    return n < guard


def output(ref_data, fb_data, e_ref, e_fb, delay):
    pairs = []
    for n in range(POINTS):
        r = (rescale(ref_data[n][0], e_ref), rescale(ref_data[n][1], e_ref))
        b = (rescale(fb_data[n][0], e_fb), rescale(fb_data[n][1], e_fb))
        pairs.append(((pack(r) << 32) | pack(b), int(is_edge(n, delay)), int(n == POINTS - 1)))
    return pairs


# BLOCK

def process_block(ref_words, fb_words, coef_words, table, delay):
    """One block pair from capture to output; delay is the DELAY register before the block."""
    ref_capture = samples_from_words(ref_words)
    fb_capture = samples_from_words(fb_words)

    ref_forward, fb_forward = [], []
    ref_spec, e_ref, s_ref = transform(ref_capture, 0, range_shift(ref_capture), False, table, ref_forward)
    fb_spec, e_fb, _ = transform(fb_capture, 0, range_shift(fb_capture), False, table, fb_forward)

    ref_bins = [ref_spec[bitrev10(k)] for k in range(POINTS)]
    fb_bins = [fb_spec[bitrev10(k)] for k in range(POINTS)]
    solution = fit(ref_bins, fb_bins)
    den_zero = solution["delay"] is None
    if not den_zero:
        delay = solution["delay"]
    delay = to_signed32(delay)

    eq_trace = []
    equalized = equalize(fb_bins, delay, coef_words, eq_trace)
    e_fb += 1
    s_fb = range_shift(equalized)
    fb_eq_spec = list(fb_spec)
    for k in range(POINTS):
        fb_eq_spec[bitrev10(k)] = equalized[k]

    ref_inverse, fb_inverse = [], []
    ref_result, e_ref, _ = transform(ref_spec, e_ref, s_ref, True, table, ref_inverse)
    fb_result, e_fb, _ = transform(fb_eq_spec, e_fb, s_fb, True, table, fb_inverse)

    return {
        "outputs": output(ref_result, fb_result, e_ref, e_fb, delay),
        "delay": delay,
        "e_ref": e_ref,
        "e_fb": e_fb,
        "den_zero": den_zero,
        "delay_register": delay & 0xFFFFFFFF,
        "exponent_register": ((e_fb & 0x3F) << 8) | (e_ref & 0x3F),
        "ref_capture": ref_capture,
        "fb_capture": fb_capture,
        "ref_forward": ref_forward,
        "fb_forward": fb_forward,
        "ref_bins": ref_bins,
        "fb_bins": fb_bins,
        "fit": solution,
        "equalize": eq_trace,
        "equalized": equalized,
        "fb_eq_spectrum": fb_eq_spec,
        "ref_inverse": ref_inverse,
        "fb_inverse": fb_inverse,
        "ref_result": ref_result,
        "fb_result": fb_result,
    }


def run_case(ref_words, fb_words, coef_words, table, blocks, upto=None):
    """Blocks of a case in sequence from reset; yields each block's result."""
    delay = 0
    for b in range(blocks if upto is None else upto + 1):
        words = slice(b * 512, (b + 1) * 512)
        result = process_block(ref_words[words], fb_words[words], coef_words, table, delay)
        delay = result["delay"]
        yield result


# HEX FILES

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def load_case(name, directory=CASES):
    def part(suffix):
        return read_hex(os.path.join(directory, "%s_%s.hex" % (name, suffix)))

    return {
        "table": read_hex(os.path.join(directory, "twiddle.hex")),
        "coef": part("coef"),
        "ref": part("ref"),
        "fb": part("fb"),
    }


# DUMP

def signed_hex(v, bits):
    return format(v & ((1 << bits) - 1), "0%dx" % ((bits + 3) // 4))


def write_banks(path, data):
    banks = to_banks(data)
    with open(path, "w") as handle:
        handle.write("// row  bank0    bank1    bank2    bank3\n")
        for row in range(256):
            handle.write("%02x   %s\n" % (row, " ".join("%08x" % banks[b][row] for b in range(4))))


def dump(name, block, outdir, directory=CASES):
    case = load_case(name, directory)
    blocks = len(case["ref"]) // 512
    if block >= blocks:
        raise SystemExit("case %s has %d blocks" % (name, blocks))

    delay_before = 0
    for b, result in enumerate(run_case(case["ref"], case["fb"], case["coef"], case["table"], blocks, block)):
        if b < block:
            delay_before = result["delay"]
    os.makedirs(outdir, exist_ok=True)

    def path(file_name):
        return os.path.join(outdir, file_name)

    # Banks
    for signal in ("ref", "fb"):
        write_banks(path("%s_capture.txt" % signal), result["%s_capture" % signal])
        for direction in ("forward", "inverse"):
            for snapshot in result["%s_%s" % (signal, direction)]:
                write_banks(path("%s_%s_stage%d.txt" % (signal, direction, snapshot["stage"])), snapshot["data"])
    write_banks(path("fb_equalized.txt"), result["fb_eq_spectrum"])

    # Spectrum pass
    solution = result["fit"]
    with open(path("spectrum.txt"), "w") as handle:
        handle.write("// f    k   addr ref      fb       cross_re  cross_im  x0      y0      m    p    u\n")
        for i, (f, k) in enumerate(frequency_order()):
            c = solution["cross"][i]
            handle.write("%4d %03x %03x  %08x %08x %s %s %s %s %04x %04x %s\n" % (
                f, k, bitrev10(k), pack(result["ref_bins"][k]), pack(result["fb_bins"][k]),
                signed_hex(c[0], 36), signed_hex(c[1], 36),
                signed_hex(c[0] >> 9, CORDIC_BITS), signed_hex(c[1] >> 9, CORDIC_BITS),
                solution["magnitude"][i], solution["phase"][i], signed_hex(solution["unwrapped"][i], UNWRAP_BITS)))

    with open(path("fit.txt"), "w") as handle:
        for key in ("S0", "S1", "S2", "Sp", "S1p", "N", "D", "Dm", "Nm", "q", "sh"):
            v = solution[key]
            if v is None:
                handle.write("%-5s none\n" % key)
            else:
                handle.write("%-5s %s0x%x  %d\n" % (key, "-" if v < 0 else "", abs(v), v))
        new = solution["delay"]
        handle.write("delay %s\n" % ("none, register unchanged" if new is None else "%08x  %.6f samples" % (new & 0xFFFFFFFF, new / 65536)))

    # Equalize pass
    with open(path("equalize.txt"), "w") as handle:
        handle.write("// k   addr f     z    fb       xr      yr      g_re g_im coef     result\n")
        for entry in result["equalize"]:
            k = entry["k"]
            handle.write("%03x %03x %5d %04x %08x %s %s %s %s %08x %08x\n" % (
                k, bitrev10(k), entry["f"], entry["z"], pack(result["fb_bins"][k]),
                signed_hex(entry["xr"], CORDIC_BITS), signed_hex(entry["yr"], CORDIC_BITS),
                signed_hex(entry["g"][0], 16), signed_hex(entry["g"][1], 16),
                pack(entry["coef"]), pack(entry["e"])))

    # Output
    with open(path("outputs.txt"), "w") as handle:
        handle.write("// n   out_data         edge last\n")
        for n, (word, edge, last) in enumerate(result["outputs"]):
            handle.write("%03x %016x %d %d\n" % (n, word, edge, last))

    with open(path("summary.txt"), "w") as handle:
        handle.write("case %s block %d\n" % (name, block))
        handle.write("delay before  %08x\n" % (delay_before & 0xFFFFFFFF))
        handle.write("delay after   %08x  %.6f samples\n" % (result["delay_register"], result["delay"] / 65536))
        handle.write("den_zero      %d\n" % result["den_zero"])
        handle.write("exponent      %04x  (ref %d, fb %d)\n" % (result["exponent_register"], result["e_ref"], result["e_fb"]))
        for signal in ("ref", "fb"):
            for direction in ("forward", "inverse"):
                stages = result["%s_%s" % (signal, direction)]
                handle.write("%-3s %-7s shift %s  exponent %s\n" % (
                    signal, direction,
                    " ".join(str(s["shift"]) for s in stages),
                    " ".join("%2d" % s["exponent"] for s in stages)))


def main(argv):
    if len(argv) == 5 and argv[1] == "dump":
        dump(argv[2], int(argv[3]), argv[4])
        return 0
    sys.stderr.write("usage: %s dump CASE BLOCK OUTDIR\n" % argv[0])
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
