#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

import numpy as np

import pnc_model as model

SAMPLE_RATE = 45e6
LINEWIDTH = 100e3
OVERSAMPLE = 16
REF_FREQ = 0x03F000
BLOCK = 192
FULL_SCALE = 2047


def delay_word(samples):
    return int(round(samples * 16384))


def quantize(values):
    return np.clip(np.floor(values + 0.5), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)


class Laser:
    # Phase noise is drawn on a grid of 1/16 sample, so that a target at a fractional
    # delay sees the phase between two samples and not an interpolated one.
    def __init__(self, rng, count, reach, linewidth=LINEWIDTH, step_noise=None):
        self.origin = reach * OVERSAMPLE
        points = (count + reach) * OVERSAMPLE + 1
        if step_noise is None:
            sigma = math.sqrt(2 * math.pi * linewidth / SAMPLE_RATE / OVERSAMPLE)
            self.fine = np.concatenate(([0.0], np.cumsum(rng.normal(0.0, sigma, points - 1))))
        else:
            steps = rng.uniform(-step_noise, step_noise, count + reach) * 2 * math.pi / 65536
            coarse = np.concatenate(([0.0], np.cumsum(steps)))
            self.fine = np.interp(np.arange(points) / OVERSAMPLE, np.arange(coarse.size), coarse)

    def at(self, time16):
        return self.fine[self.origin + time16]


def make_samples(rng, count, laser, carrier, targets, ref_amplitude=1950.0, ref_noise=2.0,
                 beat_rms=None, beat_noise=0.0, ref_freq=REF_FREQ):
    n = np.arange(count, dtype=np.int64)
    now = laser.at(OVERSAMPLE * n)

    # reference arm, one sample of delay
    nominal = ((n * ref_freq) % (1 << 24)) / float(1 << 24)
    ref_phase = 2 * math.pi * (nominal + carrier) + now - laser.at(OVERSAMPLE * (n - 1))
    ref = ref_amplitude * np.exp(1j * ref_phase)
    ref += ref_noise * (rng.normal(size=count) + 1j * rng.normal(size=count))

    # targets, delay in sixteenths of a sample
    beat = np.zeros(count, dtype=complex)
    for amplitude, delay16, offset in targets:
        sweep = ((n * ref_freq * delay16) % (1 << 28)) / float(1 << 28)
        phase = 2 * math.pi * (sweep + carrier * delay16 / OVERSAMPLE) + offset
        beat += amplitude * np.exp(1j * (phase + now - laser.at(OVERSAMPLE * n - delay16)))
    beat += beat_noise * (rng.normal(size=count) + 1j * rng.normal(size=count))
    if beat_rms is not None:
        beat *= beat_rms / math.sqrt(np.mean(np.abs(beat) ** 2) / 2)

    columns = (quantize(ref.real), quantize(ref.imag), quantize(beat.real), quantize(beat.imag))
    return [tuple(int(c[k]) for c in columns) for k in range(count)]


def scene(rng, window, count=20, spread=30.0):
    # one strong target on the window delay and a spread of weaker ones around it
    center = int(round(window * OVERSAMPLE))
    targets = [(1.0, center, rng.uniform(0, 2 * math.pi))]
    for _ in range(count):
        delay16 = center + int(rng.randint(-int(spread * OVERSAMPLE), int(spread * OVERSAMPLE) + 1))
        targets.append((rng.rayleigh(0.4), delay16, rng.uniform(0, 2 * math.pi)))
    return targets


def deskew_weights(span=32.0, sign=1):
    # quadratic phase whose group delay runs linearly to +-span samples at the band edges
    weights = []
    for m in range(256):
        bin_signed = m - 256 if m >= 128 else m
        phase = sign * math.pi * span * bin_signed * bin_signed / (128 * 256)
        real = math.floor(16384 * math.cos(phase) + 0.5)
        imag = math.floor(16384 * math.sin(phase) + 0.5)
        weights.append(((real & 0xFFFF) << 16) | (imag & 0xFFFF))
    return weights


def noise_case(seed, count, delays, deskew=True, breaks=(), windows=None):
    rng = np.random.RandomState(seed)
    laser = Laser(rng, count, 1100)

    # These cases send their first delay before sample 0, where the held carrier step is 0.
    # Keep the carrier step well inside half a turn so that the tap differences unwrap.
    carrier = rng.uniform(-0.4, 0.4)
    targets = []
    for window in windows or [delays[0][1]]:
        targets += scene(rng, window)
    samples = make_samples(rng, count, laser, carrier, targets, beat_rms=650.0, beat_noise=0.15)
    return dict(samples=samples, delays=[(index, delay_word(d)) for index, d in delays],
                breaks=list(breaks), deskew=deskew)


def carrier_case(seed, step_units):
    rng = np.random.RandomState(seed)
    count = 10 * BLOCK
    windows = ((384, 200.5), (1152, 700.5))
    laser = Laser(rng, count, 1100, step_noise=200)
    targets = [(900.0, int(window * OVERSAMPLE), 0.0) for _, window in windows]
    samples = make_samples(rng, count, laser, step_units / 65536, targets, beat_noise=30.0)
    return dict(samples=samples, delays=[(index, delay_word(d)) for index, d in windows],
                breaks=[], deskew=False)


def build_cases():
    cases = {}
    cases["workload"] = noise_case(1, 12 * BLOCK, [(0, 600.3125)])
    cases["backpressure"] = noise_case(2, 16 * BLOCK, [(0, 600.3125)])
    cases["drain"] = noise_case(3, 4 * BLOCK, [(0, 150.25)], deskew=False)
    cases["carrier90"] = carrier_case(4, 16400)
    cases["carrier179"] = carrier_case(5, 32586)
    cases["delays"] = noise_case(6, 12 * BLOCK, [(0, 4.0), (400, 1019.0), (790, 2.0), (1170, 1023.75),
                                                 (1555, 300.75)], windows=[300.75, 1019.0])

    # the break falls half way into block 5, which is dropped
    cases["cadence"] = noise_case(7, 11 * BLOCK + 96, [(0, 400.5)], breaks=[5 * BLOCK + 96])

    cases["weights"] = noise_case(8, 12 * BLOCK, [(0, 600.3125)])
    cases["weights"]["alternate"] = deskew_weights(sign=-1)
    cases["registers"] = dict(samples=[], delays=[], breaks=[], deskew=False, registers_only=True)
    return cases


def write_mem(path, values, digits):
    lines = [f"{len(values):0{digits}x}"]
    lines += [f"{value & ((1 << (4 * digits)) - 1):0{digits}x}" for value in values]
    path.write_text("\n".join(lines) + "\n")


def write_case(folder, case):
    folder.mkdir(parents=True, exist_ok=True)
    weights = deskew_weights() if case["deskew"] else []
    registers = []
    if not case.get("registers_only"):
        registers = [(model.REG_REF_FREQ, REF_FREQ), (model.REG_SCALE, model.DEFAULT_SCALE),
                     (model.REG_CONTROL, int(case["deskew"]))]

    options = dict(delays=case["delays"], breaks=case["breaks"], ref_freq=REF_FREQ,
                   scale=model.DEFAULT_SCALE, enable=case["deskew"])
    output, trace, _ = model.run(case["samples"], weights=weights, **options)
    alternate = []
    if "alternate" in case:
        alternate, _, _ = model.run(case["samples"], weights=case["alternate"], **options)
        write_mem(folder / "weights_alt.mem", case["alternate"], 8)

    write_mem(folder / "regs.mem", [(address << 32) | data for address, data in registers], 16)
    write_mem(folder / "weights.mem", weights, 8)
    write_mem(folder / "samples.mem",
              [((ri & 0xFFF) << 36) | ((rq & 0xFFF) << 24) | ((bi & 0xFFF) << 12) | (bq & 0xFFF)
               for ri, rq, bi, bq in case["samples"]], 12)
    write_mem(folder / "delays.mem", [(index << 32) | word for index, word in case["delays"]], 16)
    write_mem(folder / "breaks.mem", case["breaks"], 8)
    write_mem(folder / "expect.mem", [model.pack_iq(*s) for s in output], 8)
    write_mem(folder / "expect_alt.mem", [model.pack_iq(*s) for s in alternate], 8)
    write_mem(folder / "trace.mem", [model.pack_trace(*t) for t in trace], 16)
    return len(case["samples"]), len(output)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", action="append", default=[])
    args = parser.parse_args()

    for name, case in build_cases().items():
        if args.only and name not in args.only:
            continue
        samples, outputs = write_case(Path(args.out) / name, case)
        print(f"{name}: {samples} samples, {outputs} outputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
