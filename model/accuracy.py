#!/usr/bin/env python3
import sys

import numpy as np

import azi_model as model
import gen_cases
import solver

# The rounding of the weights to Q2.10 alone gives an output error whose rms
# follows from the samples (floor below). The solver's own arithmetic may at
# most double it.
FLOOR_FACTOR = 2.0


def kernel_double(entries, distance):
    steps = abs(distance) * 64.0
    if steps >= model.KERNEL_ENTRIES:
        return 0.0
    index = int(steps)
    fraction = steps - index
    value = model.signed(entries[index] >> 16, 16)
    slope = model.signed(entries[index], 16)
    return (value + fraction * slope) / 16384.0


def weights_double(settings, entries, j):
    position = model.signed(settings["t0"] + j * settings["spacing"], 32) / 65536.0
    taps = []
    for c, (n, clamped, x) in enumerate(solver.geometry(settings, j)):
        centre = position - x / 65536.0
        taps += [n + centre, n + 1 + centre]
    gram = np.array([[kernel_double(entries, a - b) for b in taps] for a in taps])
    gram += np.eye(model.TAPS) * settings["regularization"] / 16384.0
    right = np.array([kernel_double(entries, position - p) for p in taps])
    return np.linalg.solve(gram, right)


def compare(name, values, seed):
    settings = model.reset_settings()
    for address, value in gen_cases.geometry(**values):
        field = model.Block.settings_field(address)
        if isinstance(field, tuple):
            settings[field[0]][field[1]] = model.signed(value, 32)
        elif field in ("t0", "spacing"):
            settings[field] = model.signed(value, 32)
        else:
            settings[field] = value
    entries = gen_cases.kernel_table()
    weights, clamp_flag, pivot_flag = solver.solve_table(settings, entries)
    samples = gen_cases.line_samples(np.random.RandomState(seed))
    beats, _ = model.round_outputs(settings, weights, samples)
    data = np.array(samples, dtype=np.float64)

    errors = []
    levels = []
    floor = []
    weight_error = 0.0
    for j, value in enumerate(beats):
        exact = weights_double(settings, entries, j)
        weight_error = max(weight_error, float(np.abs(np.array(weights[j]) / 1024.0 - exact).max()))
        taps = [n for n, _, _ in solver.geometry(settings, j)]
        for p in range(model.PARTITIONS):
            picked = np.array([data[p, c, taps[c] + k] for c in range(4) for k in range(2)])
            ideal = exact @ picked * 1024.0 / (1 << settings["shift"])
            lane = (value >> (32 * p)) & 0xFFFFFFFF
            got = np.array([model.signed(lane >> 16, 16), model.signed(lane, 16)])
            errors += list(got - ideal)
            levels += list(ideal)
            floor += list((picked ** 2).sum(axis=0) / 12.0 / 4.0 ** settings["shift"] + 1.0 / 12.0)
    errors = np.array(errors)
    rms = float(np.sqrt(np.mean(errors ** 2)))
    worst = float(np.abs(errors).max())
    level = float(np.sqrt(np.mean(np.array(levels) ** 2)))
    floor = float(np.sqrt(np.mean(floor)))
    flags = ",".join(f for f, on in (("clamp", clamp_flag), ("pivot", pivot_flag)) if on) or "-"
    print("| %-9s | %4d | %8.5f | %7.3f | %7.3f | %7.3f | %7.1f | %6.1f | %-5s |"
          % (name, len(beats), weight_error, floor, rms, worst, level, 20 * np.log10(level / rms), flags))
    return rms <= FLOOR_FACTOR * floor and not clamp_flag and not pivot_flag


def main():
    geometries = [
        ("normal", gen_cases.NORMAL),
        ("workload", gen_cases.WORKLOAD),
        ("wide", gen_cases.with_changes(gen_cases.NORMAL, t0=4.12, spacing=0.9897, count=512, shift=8,
                                        offsets=(0.0, 0.31, 0.55, 0.83))),
        ("narrow", gen_cases.with_changes(gen_cases.NORMAL, count=256, offsets=(0.0, 0.15, 0.4, 0.6),
                                          regularization=0.05)),
    ]
    print("| geometry  | sets | max dw   | floor   | rms err | max err | rms out | SNR dB | flags |")
    passed = 0
    for seed, (name, values) in enumerate(geometries, start=20):
        passed += compare(name, values, seed)
    failed = len(geometries) - passed
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
