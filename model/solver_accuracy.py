#!/usr/bin/env python3
import argparse
import sys

import numpy as np

import solver

# A weight may differ from the double-precision solve of the same kernel
# table by at most this many steps of Q2.10 in a normal geometry.
LIMIT_STEPS = 2.0


def kernel_value(distance, bandwidth, beta=5.0):
    distance = abs(distance)
    if distance >= 4.0:
        return 0.0
    window = np.i0(beta * np.sqrt(1.0 - (distance / 4.0) ** 2)) / np.i0(beta)
    return float(np.sinc(bandwidth * distance) * window)


def kernel_table(bandwidth):
    values = [int(round(kernel_value(e / 64.0, bandwidth) * 16384)) for e in range(solver.KERNEL_ENTRIES + 1)]
    entries = []
    for e in range(solver.KERNEL_ENTRIES):
        slope = values[e + 1] - values[e]
        entries.append(((values[e] & 0xFFFF) << 16) | (slope & 0xFFFF))
    return entries


def kernel_double(entries, distance):
    steps = min(abs(distance) * 64.0, 256.0 - 1.0 / 1024.0)
    index = int(steps)
    value = solver.signed(entries[index] >> 16, 16)
    slope = solver.signed(entries[index], 16)
    return (value + (steps - index) * slope) / 16384.0


def weights_double(settings, entries, j):
    channels = solver.geometry(settings, j)
    distances = [d / 65536.0 for d in solver.tap_distances(channels)]
    gram = np.array([[kernel_double(entries, a - b) for b in distances] for a in distances])
    gram += np.eye(solver.TAPS) * (settings["regularization"] / 16384.0)
    right = np.array([kernel_double(entries, a) for a in distances])
    return np.linalg.solve(gram, right)


def q16(value):
    return int(round(value * 65536)) & 0xFFFFFFFF


def settings_of(t0, spacing, regularization, offsets, drifts=(0.0, 0.0, 0.0, 0.0)):
    return {
        "t0": q16(t0),
        "spacing": q16(spacing),
        "count": 512,
        "shift": 0,
        "regularization": int(round(regularization * 16384)),
        "offset": [q16(o) for o in offsets],
        "drift": [int(round(d * (1 << 24))) & 0xFFFFFFFF for d in drifts],
    }


# normal geometries: phase centres spread over about one PRI, output spacing
# near one PRI, no tap near a line end
GEOMETRIES = [
    ("uniform", dict(t0=2.13, spacing=0.9931, regularization=0.01, offsets=(0.0, 0.25, 0.5, 0.75))),
    ("uneven", dict(t0=3.37, spacing=0.9931, regularization=0.01, offsets=(0.0, 0.26, 0.51, 0.77),
                    drifts=(0.0, 3e-6, -2e-6, 5e-6))),
    ("bunched", dict(t0=1.71, spacing=0.9874, regularization=0.01, offsets=(0.0, 0.18, 0.55, 0.64))),
    ("light-reg", dict(t0=1.5, spacing=0.9969, regularization=0.002, offsets=(0.0, 0.24, 0.52, 0.74))),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sets", type=int, default=solver.SETS)
    parser.add_argument("--bandwidth", type=float, default=3.0)
    arguments = parser.parse_args()

    entries = kernel_table(arguments.bandwidth)
    passed = True
    print("| geometry  | sets | worst (steps) | rms (steps) | flags |")
    for name, values in GEOMETRIES:
        settings = settings_of(**values)
        errors = []
        flags = set()
        for j in range(arguments.sets):
            weights, clamped, pivot = solver.solve_set(settings, entries, j)
            exact = weights_double(settings, entries, j)
            errors += list(np.array(weights) - exact * 1024.0)
            if clamped:
                flags.add("clamp")
            if pivot:
                flags.add("pivot")
        errors = np.abs(np.array(errors))
        worst = float(errors.max())
        rms = float(np.sqrt(np.mean(errors ** 2)))
        print("| %-9s | %4d | %13.3f | %11.3f | %-5s |" % (name, arguments.sets, worst, rms, ",".join(sorted(flags)) or "-"))
        passed &= worst <= LIMIT_STEPS and not flags
    print("ACCURACY %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
