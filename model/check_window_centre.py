#!/usr/bin/env python3
import argparse
import sys

import numpy as np

import make_cases as cases
import pnc_model as model

# a reference beat of 1/1024 turn a sample puts a target at delay D in bin D/4
REF_FREQ = 1 << 14
WINDOWS = (300.0, 600.0)
CHIRP = 1536
LEAD = 1024


def peak_bins(no_sweep):
    rng = np.random.RandomState(7)
    count = LEAD + CHIRP * len(WINDOWS)
    laser = cases.Laser(rng, count, 1100, linewidth=cases.LINEWIDTH)
    carrier = 0.137

    # one target on each chirp's window delay, spliced chirp by chirp
    samples = []
    for index, window in enumerate(WINDOWS):
        delay16 = int(round(window * cases.OVERSAMPLE))
        chirp = cases.make_samples(rng, count, laser, carrier, [(1800.0, delay16, 0.0)],
                                   ref_noise=0.0, ref_freq=REF_FREQ)
        start = 0 if index == 0 else LEAD + CHIRP * index
        samples.extend(chirp[start:LEAD + CHIRP * (index + 1)])

    # The bad input models the plan without the sweep ramp.
    path = model.PhasePath(REF_FREQ)
    if no_sweep:
        start_chirp = path.start_chirp

        def without_sweep():
            start_chirp()
            path.sweep_step = 0
        path.start_chirp = without_sweep

    rotated = []
    for n, sample in enumerate(samples):
        offset = n - LEAD
        if offset >= 0 and offset % CHIRP == 0:
            path.set_delay(cases.delay_word(WINDOWS[offset // CHIRP]))
        rotated.append(complex(*path.step(*sample)[2]))

    bins = []
    for index in range(len(WINDOWS)):
        first = LEAD + CHIRP * index + 512
        spectrum = np.abs(np.fft.fft(np.array(rotated[first:first + 256])))
        bins.append(int(np.argmax(spectrum)))
    return bins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--no-sweep", action="store_true", help="leave the sweep ramp out")
    args = parser.parse_args()

    bins = peak_bins(args.no_sweep)
    failed = False
    for window, found in zip(WINDOWS, bins):
        centred = found in (0, 1, 255)
        failed |= not centred
        print(f"window {window:.1f}: target in bin {found} ({'centred' if centred else 'off centre'})")
    print("CHECK FAIL" if failed else "CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
