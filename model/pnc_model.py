#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

import numpy as np

ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

LOG2_LEN = 8

DELAY_MIN = 4 << 14
DELAY_MAX = 1019 << 14
SETTLE_SAMPLES = 256
DEFAULT_SCALE = 0x00FF

REG_CONTROL = 0x001
REG_REF_FREQ = 0x002
REG_SCALE = 0x003


def wrap16(value):
    return ((value + 32768) & 0xFFFF) - 32768


def sat16(value):
    return -32768 if value < -32768 else 32767 if value > 32767 else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_width(value, bits, name):
    limit = 1 << (bits - 1)
    if not -limit <= value < limit:
        raise OverflowError(f"{name} = {value} needs more than {bits} bits")
    return value


# reference phase

def cordic_vector(i, q):
    x = 4 * i
    y = 4 * q
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for k, angle in enumerate(ANGLES):
        if y >= 0:
            x, y, z = x + (y >> k), y - (x >> k), z + angle
        else:
            x, y, z = x - (y >> k), y + (x >> k), z - angle
        check_width(x, 16, "vectoring x")
        check_width(y, 16, "vectoring y")
    return z & 0xFFFF


# rotator

def cordic_rotate(i, q, angle):
    x = 4 * i
    y = 4 * q
    z = wrap16(angle)
    if z >= 16384 or z < -16384:
        x, y, z = -x, -y, wrap16(z - 32768)
    for k, step in enumerate(ANGLES):
        if z >= 0:
            x, y, z = x - (y >> k), y + (x >> k), z - step
        else:
            x, y, z = x + (y >> k), y - (x >> k), z + step
        check_width(x, 16, "rotation x")
        check_width(y, 16, "rotation y")
    return x, y


# interpolator

def farrow(newer, current, older, oldest, fraction, held_carrier):
    def unwrap(difference):
        return held_carrier + wrap16(difference - held_carrier)

    e1 = unwrap(older - oldest)
    e2 = unwrap(current - older)
    e3 = unwrap(newer - current)
    y0 = e3
    y2 = -e2
    y3 = -(e1 + e2)

    c1 = check_width(-2 * y0 + 6 * y2 - y3, 22, "C1")
    c2 = check_width(3 * y0 + 3 * y2, 22, "C2")
    c3 = check_width(-y0 - 3 * y2 + y3, 22, "C3")
    h2 = check_width(((c3 * fraction) >> 14) + c2, 22, "h2")
    h1 = check_width(((h2 * fraction) >> 14) + c1, 22, "h1")
    h0 = check_width((h1 * fraction) >> 14, 22, "h0")
    delta = (h0 * 21845 + 65536) >> 17
    return wrap16(current + delta)


def clamp_delay(raw):
    raw &= 0xFFFFFF
    if raw < DELAY_MIN:
        return DELAY_MIN, True
    if raw > DELAY_MAX:
        return DELAY_MAX, True
    return raw, False


class PhasePath:
    def __init__(self, ref_freq=0):
        self.ref_freq = ref_freq & 0xFFFFFF
        self.count = 0
        self.accumulator = 0
        self.phase = 0
        self.carrier = 0
        self.history = []
        self.delay = DELAY_MIN
        self.pending = None
        self.clamps = 0
        self.delay_int = 0
        self.fraction = 0
        self.held_carrier = 0
        self.sweep = 0
        self.sweep_step = 0

    # A delay offered before sample 256 is held at the port until the hold-off ends, and the
    # port holds one delay only.
    def set_delay(self, raw):
        if self.pending is not None:
            raise ValueError(f"a second window delay offered before sample {SETTLE_SAMPLES}, "
                             "while the first is still held off")
        self.pending, clamped = clamp_delay(raw)
        self.clamps += clamped

    def start_chirp(self):
        self.delay_int = self.delay >> 14
        self.fraction = self.delay & 0x3FFF
        self.held_carrier = wrap16(self.carrier >> 8)
        self.sweep_step = ((self.ref_freq * self.delay) >> 14) & 0xFFFFFF
        self.sweep = 0

    def tap(self, index):
        return self.history[index] if index >= 0 else 0

    def step(self, ref_i, ref_q, beat_i, beat_q):
        n = self.count
        settling = n < SETTLE_SAMPLES
        if self.pending is not None and not settling:
            self.delay = self.pending
            self.pending = None
            self.start_chirp()
        elif n in (0, SETTLE_SAMPLES):
            self.start_chirp()

        # integrator and carrier loop
        angle = cordic_vector(ref_i, ref_q)
        nominal = self.accumulator >> 8
        step = wrap16(angle - nominal)
        phi = wrap16(self.phase + step)
        error = wrap16(step - (self.carrier >> 8))
        self.carrier = (self.carrier + 4 * error) & 0xFFFFFF
        self.accumulator = (self.accumulator + self.ref_freq) & 0xFFFFFF
        self.phase = phi
        self.history.append(phi)

        # delayed phase
        p = n - self.delay_int
        phid = farrow(self.tap(p + 1), self.tap(p), self.tap(p - 1), self.tap(p - 2),
                      self.fraction, self.held_carrier)

        # rotation
        theta = wrap16(phi - phid + (self.sweep >> 8))
        rotated = cordic_rotate(beat_i, beat_q, wrap16(-theta))
        self.sweep = (self.sweep + self.sweep_step) & 0xFFFFFF
        self.count += 1
        return phi, phid, rotated


# fft engine

def twiddle(exponent, size):
    angle = 2.0 * math.pi * exponent / size
    return (math.floor(16384.0 * math.cos(angle) + 0.5),
            math.floor(-16384.0 * math.sin(angle) + 0.5))


def complex_scale(value, factor):
    vi, vq = value
    wi, wq = factor
    return (sat16((vi * wi - vq * wq + 8192) >> 14),
            sat16((vi * wq + vq * wi + 8192) >> 14))


def level_result(i, q, halve):
    if halve:
        return sat16((i + 1) >> 1), sat16((q + 1) >> 1)
    return sat16(i), sat16(q)


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def forward_pass(samples, scale, log2_len):
    size = 1 << log2_len
    data = [(int(i), int(q)) for i, q in samples]
    if len(data) != size:
        raise ValueError(f"pass of {len(data)} samples, expected {size}")
    level = 0
    span = size
    while span >= 4:
        half = span // 2
        quarter = span // 4
        halve_first = (scale >> level) & 1
        halve_second = (scale >> (level + 1)) & 1
        factors = None
        if span > 4:
            factors = [twiddle(e, span) for e in range(span)]
        for base in range(0, size, span):
            block = data[base:base + span]

            first = [None] * span
            for n in range(half):
                ai, aq = block[n]
                bi, bq = block[n + half]
                first[n] = level_result(ai + bi, aq + bq, halve_first)
                first[n + half] = level_result(ai - bi, aq - bq, halve_first)

            second = [None] * span
            for h in (0, 1):
                offset = h * half
                for n in range(quarter):
                    qi, qq = first[offset + n + quarter]
                    if h:
                        qi, qq = qq, -qi
                    ai, aq = first[offset + n]
                    second[offset + n] = level_result(ai + qi, aq + qq, halve_second)
                    second[offset + n + quarter] = level_result(ai - qi, aq - qq, halve_second)

            if factors:
                for h in (0, 1):
                    for g in (0, 1):
                        for n in range(quarter):
                            index = h * half + g * quarter + n
                            second[index] = complex_scale(second[index], factors[n * (h + 2 * g)])

            data[base:base + span] = second
        level += 2
        span //= 4

    # odd length ends on one radix-2 level
    if span == 2:
        halve = (scale >> level) & 1
        for base in range(0, size, 2):
            ai, aq = data[base]
            bi, bq = data[base + 1]
            data[base] = level_result(ai + bi, aq + bq, halve)
            data[base + 1] = level_result(ai - bi, aq - bq, halve)
    return data


def inverse_pass(samples, scale, log2_len):
    swapped = [(q, i) for i, q in samples]
    return [(q, i) for i, q in forward_pass(swapped, scale, log2_len)]


def natural_order(data, log2_len):
    result = [None] * len(data)
    for position, value in enumerate(data):
        result[bit_reverse(position, log2_len)] = value
    return result


# deskew

class Deskew:
    def __init__(self, log2_len=LOG2_LEN, scale=DEFAULT_SCALE, enable=False, weights=None):
        if log2_len not in (7, 8):
            raise ValueError("LOG2_LEN must be 7 or 8")
        self.log2_len = log2_len
        self.size = 1 << log2_len
        self.overlap = self.size // 4
        self.new = self.size - self.overlap
        self.first_kept = self.size // 8
        self.scale_forward = scale & 0xFF
        self.scale_inverse = (scale >> 8) & 0xFF
        self.enable = enable
        self.weights = weights
        if enable and (weights is None or len(weights) < self.size):
            raise ValueError("deskew enabled without a full weight set")

    def block(self, samples):
        spectrum = natural_order(forward_pass(samples, self.scale_forward, self.log2_len), self.log2_len)
        if self.enable:
            spectrum = [complex_scale(value, self.weights[m]) for m, value in enumerate(spectrum)]
        result = natural_order(inverse_pass(spectrum, self.scale_inverse, self.log2_len), self.log2_len)
        return result[self.first_kept:self.first_kept + self.new]

    def stream(self, rotated):
        output = []
        for k in range(len(rotated) // self.new):
            start = self.new * k - self.overlap
            samples = [rotated[s] if s >= 0 else (0, 0) for s in range(start, start + self.size)]
            output.extend(self.block(samples))
        return output


def weight_pair(word):
    return signed(word >> 16, 16), signed(word, 16)


def run(samples, delays=(), breaks=(), ref_freq=0, scale=DEFAULT_SCALE, enable=False,
        weights=None, log2_len=LOG2_LEN):
    path = PhasePath(ref_freq)
    delay_at = dict(delays)
    break_at = set(breaks)
    streams = [[]]
    trace = []
    for n, (ref_i, ref_q, beat_i, beat_q) in enumerate(samples):
        if n in delay_at:
            path.set_delay(delay_at[n])
        if n in break_at and streams[-1]:
            streams.append([])
        phi, phid, rotated = path.step(ref_i, ref_q, beat_i, beat_q)
        trace.append((phi, phid, rotated))
        streams[-1].append(rotated)

    pairs = [weight_pair(w) for w in weights] if weights else None
    deskew = Deskew(log2_len, scale, enable, pairs)
    output = []
    for stream in streams:
        output.extend(deskew.stream(stream))
    return output, trace, path


# case files

def read_mem(path):
    text = "\n".join(line.split("//")[0] for line in Path(path).read_text().splitlines())
    words = [int(token, 16) for token in text.split()]
    if not words or words[0] != len(words) - 1:
        raise ValueError(f"{path}: count word does not match the entries")
    return words[1:]


def pack_iq(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def pack_trace(phi, phid, rotated):
    return ((phi & 0xFFFF) << 48) | ((phid & 0xFFFF) << 32) | pack_iq(*rotated)


def run_case_folder(folder, log2_len=LOG2_LEN):
    folder = Path(folder)
    settings = {REG_REF_FREQ: 0, REG_SCALE: DEFAULT_SCALE, REG_CONTROL: 0}
    for word in read_mem(folder / "regs.mem"):
        settings[word >> 32] = word & 0xFFFFFFFF
    samples = [(signed(w >> 36, 12), signed(w >> 24, 12), signed(w >> 12, 12), signed(w, 12))
               for w in read_mem(folder / "samples.mem")]
    delays = [(w >> 32, w & 0xFFFFFF) for w in read_mem(folder / "delays.mem")]
    breaks = read_mem(folder / "breaks.mem")
    options = dict(delays=delays, breaks=breaks, ref_freq=settings[REG_REF_FREQ] & 0xFFFFFF,
                   scale=settings[REG_SCALE] & 0xFFFF, enable=bool(settings[REG_CONTROL] & 1),
                   log2_len=log2_len)

    failures = []
    output, trace, _ = run(samples, weights=read_mem(folder / "weights.mem"), **options)
    if [pack_iq(*s) for s in output] != read_mem(folder / "expect.mem"):
        failures.append("expect.mem")
    if [pack_trace(*t) for t in trace] != read_mem(folder / "trace.mem"):
        failures.append("trace.mem")
    alternate = read_mem(folder / "expect_alt.mem")
    if alternate:
        output, _, _ = run(samples, weights=read_mem(folder / "weights_alt.mem"), **options)
        if [pack_iq(*s) for s in output] != alternate:
            failures.append("expect_alt.mem")
    return failures


# self-test

def selftest(corrupt=False):
    rng = np.random.RandomState(7)
    failures = 0

    # fft against numpy, scale all ones
    for log2_len in (8, 7):
        size = 1 << log2_len
        worst_forward = 0.0
        worst_inverse = 0.0
        for _ in range(12):
            x = rng.randint(-1500, 1501, size=(size, 2))
            samples = [tuple(v) for v in x]
            reference = x[:, 0] + 1j * x[:, 1]
            if corrupt:
                reference = reference.copy()
                reference[3] += 2000 + 2000j
            expect = np.fft.fft(reference) / size
            got = natural_order(forward_pass(samples, 0xFF, log2_len), log2_len)
            got = np.array([complex(i, q) for i, q in got])
            worst_forward = max(worst_forward, np.max(np.abs(got - expect)))
            expect = np.fft.ifft(reference)
            got = natural_order(inverse_pass(samples, 0xFF, log2_len), log2_len)
            got = np.array([complex(i, q) for i, q in got])
            worst_inverse = max(worst_inverse, np.max(np.abs(got - expect)))
        for name, worst in (("forward", worst_forward), ("inverse", worst_inverse)):
            verdict = "ok" if worst <= 4.0 else "MISMATCH"
            failures += verdict != "ok"
            print(f"fft {size} {name}: largest error {worst:.2f} LSB {verdict}")

    # vectoring cordic against atan2
    # The shifts truncate, so the angle error grows as the input shrinks. Hold it to the
    # angle that 1.5 LSB of displacement of the input sample would give.
    worst = 0.0
    for _ in range(5000):
        i, q = (int(v) for v in rng.randint(-2048, 2048, size=2))
        magnitude = math.hypot(i, q)
        if magnitude < 512:
            continue
        expect = math.atan2(q, i) * 65536 / (2 * math.pi)
        if corrupt and i > 0 and q > 0:
            expect += 40
        error = abs(wrap16(round(cordic_vector(i, q) - expect)))
        worst = max(worst, error * magnitude * 2 * math.pi / 65536)
    verdict = "ok" if worst <= 1.5 else "MISMATCH"
    failures += verdict != "ok"
    print(f"vectoring cordic: largest error {worst:.2f} LSB of input displacement {verdict}")

    # rotating cordic against a complex product
    gain = 4.0 * math.prod(math.sqrt(1.0 + 4.0 ** -k) for k in range(len(ANGLES)))
    worst = 0.0
    for _ in range(5000):
        i, q = (int(v) for v in rng.randint(-2048, 2048, size=2))
        angle = int(rng.randint(-32768, 32768))
        x, y = cordic_rotate(i, q, angle)
        expect = complex(i, q) * gain * np.exp(2j * math.pi * angle / 65536)
        worst = max(worst, abs(complex(x, y) - expect))
    verdict = "ok" if worst <= 12 else "MISMATCH"
    failures += verdict != "ok"
    print(f"rotating cordic: largest error {worst:.1f} LSB {verdict}")

    # interpolator on a ramp that steps by almost half a turn
    worst = 0.0
    for step in (16400, 32586, -32586, 1200):
        for fraction in (0, 4096, 8192, 12288, 16383):
            taps = [wrap16(step * k) for k in range(4)]
            phid = farrow(taps[3], taps[2], taps[1], taps[0], fraction, wrap16(step))
            expect = taps[2] - step * fraction / 16384
            worst = max(worst, abs(wrap16(round(phid - expect))))
    verdict = "ok" if worst <= 2 else "MISMATCH"
    failures += verdict != "ok"
    print(f"interpolator on a carrier ramp: largest error {worst:.0f} units {verdict}")

    # hold-off on a noisy carrier ramp near half a turn
    # A delay of 200.5 offered at reset must wait for sample 256 and take a settled carrier
    # step, around which every tap difference unwraps the same way. The loop may settle on
    # either side of half a turn, and the midpoint between two taps follows that side. With
    # the step of 0 that a chirp holds at reset, some differences would unwrap the other way.
    # Before sample 256 the delay is 4.0.
    carrier = 32650
    ref_freq = 0x03F000
    steps = carrier + rng.randint(-200, 201, size=SETTLE_SAMPLES + 64)
    path = PhasePath(ref_freq)
    path.set_delay(int(200.5 * 16384))
    worst = 0
    for n, step in enumerate(steps):
        turns = ((n * ref_freq) % (1 << 24)) / (1 << 24) + step / 65536
        ref_i = int(round(1950 * math.cos(2 * math.pi * turns)))
        ref_q = int(round(1950 * math.sin(2 * math.pi * turns)))
        _, phid, _ = path.step(ref_i, ref_q, 0, 0)
        if n < SETTLE_SAMPLES:
            expect = path.tap(n - 4)
        else:
            side = path.held_carrier + wrap16(carrier - path.held_carrier)
            newer, older = path.tap(n - 200), path.tap(n - 201)
            expect = newer - (side + wrap16(newer - older - side)) / 2
        if corrupt and n == SETTLE_SAMPLES:
            expect += 400
        worst = max(worst, abs(wrap16(round(phid - expect))))
    verdict = "ok" if worst <= 100 else "MISMATCH"
    failures += verdict != "ok"
    print(f"delay held off to sample {SETTLE_SAMPLES} on a carrier near half a turn: "
          f"largest error {worst} units {verdict}")

    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--selftest-bad", action="store_true",
                        help="run the self-test against deliberately corrupted references")
    parser.add_argument("--case", action="append", default=[],
                        help="rerun a case folder and compare it with its expected files")
    parser.add_argument("--log2-len", type=int, default=LOG2_LEN, choices=(7, 8))
    args = parser.parse_args()

    failures = 0
    if args.selftest or args.selftest_bad:
        failures += selftest(corrupt=args.selftest_bad)
        print("SELFTEST", "FAIL" if failures else "PASS")
    for folder in args.case:
        mismatches = run_case_folder(folder, args.log2_len)
        failures += bool(mismatches)
        print(f"CASE {Path(folder).name}", "FAIL " + " ".join(mismatches) if mismatches else "PASS")
    if not (args.selftest or args.selftest_bad or args.case):
        parser.print_help()
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
