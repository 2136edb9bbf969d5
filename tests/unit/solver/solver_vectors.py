#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import solver
import solver_accuracy


def settings_of(t0, spacing, regularization, offsets, drifts=(0.0, 0.0, 0.0, 0.0)):
    return solver_accuracy.settings_of(t0, spacing, regularization, offsets, drifts)


def random_kernel(rng):
    # values and slopes anywhere in range, so that pivots go negative and
    # weights saturate
    return [rng.getrandbits(32) for _ in range(solver.KERNEL_ENTRIES)]


def cases(seed):
    rng = random.Random(seed)
    kernel = solver_accuracy.kernel_table(3.0)
    yield "normal", settings_of(3.37, 0.9931, 0.01, (0.0, 0.26, 0.51, 0.77), (0.0, 3e-6, -2e-6, 5e-6)), kernel
    # channels 0 and 1 have the same phase centres, so R has two pairs of
    # equal rows
    yield "coincident", settings_of(10.3, 0.9931, 0.0, (0.0, 1.0, 0.5, 0.75)), kernel
    # t - o is -0.5 at the first output of channel 0 and 511.5 at its last
    yield "line-ends", settings_of(-0.5, 512.0 / 511.0, 0.01, (0.0, 0.25, 0.5, 0.75)), kernel
    # far outside the line, large drifts, and the largest regularization
    yield "far", settings_of(-300.25, 2.5, 3.99, (0.0, -40.0, 100.5, 7.125), (0.9, -1.5, 0.0, 20.0)), kernel
    # any kernel, over taps inside the line
    inside = settings_of(rng.uniform(1, 20), rng.uniform(0.5, 0.95), rng.uniform(0.0, 0.1),
                         [rng.uniform(-1.0, 2.0) for _ in range(4)],
                         [rng.uniform(-1e-3, 1e-3) for _ in range(4)])
    yield "random-kernel", inside, random_kernel(rng)
    # any register value
    values = {
        "t0": rng.getrandbits(32),
        "spacing": rng.getrandbits(32),
        "count": 512,
        "shift": 0,
        "regularization": rng.getrandbits(16),
        "offset": [rng.getrandbits(32) for _ in range(4)],
        "drift": [rng.getrandbits(32) for _ in range(4)],
    }
    yield "random-registers", values, random_kernel(rng)
    jitter = settings_of(rng.uniform(2, 10), rng.uniform(0.5, 1.0), 0.0,
                         [rng.uniform(-0.2, 1.2) for _ in range(4)],
                         [rng.uniform(-1e-3, 1e-3) for _ in range(4)])
    yield "random-geometry", jitter, kernel


def write(path, seed, wrong):
    with open(path, "w") as out:
        for name, settings, kernel in cases(seed):
            out.write("C %s\n" % name)
            fields = [settings["t0"], settings["spacing"], settings["regularization"]]
            fields += list(settings["offset"]) + list(settings["drift"])
            out.write("S %s\n" % " ".join("%08x" % (v & 0xFFFFFFFF) for v in fields))
            out.write("K %s\n" % " ".join("%08x" % v for v in kernel))
            for j in range(solver.SETS):
                weights, clamped, pivot = solver.solve_set(settings, kernel, j)
                packed = solver.pack_set(weights)
                if wrong and name == "normal" and j == 200:
                    packed ^= 1 << 40
                out.write("W %03x %024x %d %d\n" % (j, packed, int(clamped), int(pivot)))
            out.write("E\n")
        out.write("Q\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--wrong", action="store_true", help="change one expected weight")
    arguments = parser.parse_args()
    write(arguments.out, arguments.seed, arguments.wrong)
    return 0


if __name__ == "__main__":
    sys.exit(main())
