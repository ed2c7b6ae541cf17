#!/usr/bin/env python3
import argparse
import math
import sys

import numpy as np

import make_cases as cases
import pnc_model as model


def residual_deg(offset, window, linewidth, count, seed, lead=1024):
    rng = np.random.RandomState(seed)
    window16 = int(round(window * cases.OVERSAMPLE))
    offset16 = offset * cases.OVERSAMPLE
    count += lead
    laser = cases.Laser(rng, count, 1100, linewidth=linewidth)
    carrier = rng.uniform(-0.5, 0.5)

    # one noise-free target, reference quantized but without additive noise
    samples = cases.make_samples(rng, count, laser, carrier, [(1800.0, window16 + offset16, 0.0)],
                                 ref_noise=0.0)

    # The delay is sent once the carrier loop has settled and the history is full. Sent at
    # sample 0 it would hold a carrier step of 0, which unwraps wrongly near half a turn.
    path = model.PhasePath(cases.REF_FREQ)
    rotated = []
    for n, sample in enumerate(samples):
        if n == lead:
            path.set_delay(cases.delay_word(window))
        rotated.append(complex(*path.step(*sample)[2]))
    rotated = np.array(rotated)

    # Take off the target's own beat left after the sweep ramp, which is range and not error.
    target_freq = cases.REF_FREQ * (window16 + offset16) / cases.OVERSAMPLE / (1 << 24)
    ramp = target_freq - path.sweep_step / (1 << 24)
    n = np.arange(lead, count)
    phase = np.angle(rotated[lead:]) - 2 * math.pi * ramp * n
    error = np.angle(np.exp(1j * phase) / np.mean(np.exp(1j * phase)))
    return np.degrees(error)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--linewidth", type=float, default=cases.LINEWIDTH, help="Hz")
    parser.add_argument("--window", type=float, default=600.3125, help="samples")
    parser.add_argument("--samples", type=int, default=12288)
    parser.add_argument("--seeds", type=int, default=8)
    args = parser.parse_args()

    for offset in (0, 16, 32):
        errors = np.concatenate([residual_deg(offset, args.window, args.linewidth, args.samples, 100 + seed)
                                 for seed in range(args.seeds)])
        print(f"FIGURE residual_{offset}_deg {math.sqrt(np.mean(errors ** 2)):.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
