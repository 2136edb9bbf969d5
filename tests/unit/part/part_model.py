#!/usr/bin/env python3
"""Reference model and stimulus for the azi_part unit bench."""

import argparse
import random
import re
import sys

CHANNELS = 4
TAPS = 8
WORDS = 256
LAST_TAP_PRI = 510


def read_columns(package):
    text = open(package).read()
    match = re.search(r"MAC_COLUMNS\s*=\s*(\d+)\s*;", text)
    if not match:
        sys.exit(f"no MAC_COLUMNS in {package}")
    return int(match.group(1))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate16(value):
    return max(-32768, min(32767, value))


def result(taps, weights, shift):
    """Expected res_data for eight 24-bit taps and eight signed weights."""
    parts = []
    for high in (12, 0):
        acc = sum(w * to_signed(t >> high, 12) for t, w in zip(taps, weights))
        if shift:
            acc = (acc + (1 << (shift - 1))) >> shift
        parts.append(saturate16(acc) & 0xFFFF)
    return (parts[0] << 16) | parts[1]


class Bench:
    def __init__(self, passes, rng):
        self.passes = passes
        self.rng = rng
        self.cycles = []
        self.shift = 0
        self.next_free = 0
        self.commands = 0
        self.straddled = 0
        self.tight = 0

    def cycle(self, **fields):
        line = dict(rst=1, lb=None, tap=None, shift=self.shift)
        line.update(fields)
        self.cycles.append(line)

    def idle(self, count):
        for _ in range(count):
            self.cycle()

    def reset(self, count):
        for _ in range(count):
            self.cycle(rst=0)
        self.next_free = len(self.cycles)

    def sample(self):
        roll = self.rng.random()
        if roll < 0.05:
            return -2048
        if roll < 0.10:
            return 2047
        return self.rng.randint(-2048, 2047)

    def word(self):
        pris = [((self.sample() & 0xFFF) << 12) | (self.sample() & 0xFFF) for _ in range(2)]
        return pris[0] | (pris[1] << 24)

    def group(self, order="router", stop_after=None):
        """Writes of one line group, in router order or shuffled, with idle gaps."""
        writes = [(channel, addr) for addr in range(WORDS) for channel in range(CHANNELS)]
        if order == "shuffled":
            self.rng.shuffle(writes)
        for index, (channel, addr) in enumerate(writes):
            if stop_after is not None and index == stop_after:
                return
            if addr < 4:
                # corner words: every sample at full scale
                value = 0x800800 if addr < 2 else 0x7FF800
                data = value | (value << 24)
            else:
                data = self.word()
            self.cycle(lb=(channel, addr, data))
            if self.rng.random() < 0.1:
                self.idle(self.rng.randint(1, 3))

    def weights(self):
        kind = self.rng.random()
        if kind < 0.05:
            return [-2048] * TAPS
        if kind < 0.10:
            return [2047] * TAPS
        if kind < 0.30:
            weights = [0] * TAPS
            weights[self.rng.randrange(TAPS)] = 1024
            return weights
        if kind < 0.60:
            return [self.rng.randint(-128, 127) for _ in range(TAPS)]
        return [self.rng.randint(-2048, 2047) for _ in range(TAPS)]

    def pris(self, mode):
        if mode == "even":
            return [2 * self.rng.randint(0, LAST_TAP_PRI // 2) for _ in range(CHANNELS)]
        if mode == "odd":
            return [2 * self.rng.randint(0, LAST_TAP_PRI // 2 - 1) + 1 for _ in range(CHANNELS)]
        if mode == "edges":
            return [self.rng.choice((0, 1, 2, 508, 509, 510)) for _ in range(CHANNELS)]
        if mode == "corner":
            return [0] * CHANNELS
        return [self.rng.randint(0, LAST_TAP_PRI) for _ in range(CHANNELS)]

    def command(self, pris, weights, extra=0):
        """Issue a command at the earliest cycle the spacing rule allows."""
        start = max(len(self.cycles), self.next_free) + extra
        self.idle(start - len(self.cycles))
        straddle = any(n % 2 for n in pris)
        self.cycle(tap=(pris, weights))
        self.next_free = start + max(self.passes, 1 + straddle)
        self.commands += 1
        self.straddled += straddle
        self.tight += extra == 0

    def round(self, count, shift, mode, gaps=0.15, reset_after=None, first_weights=()):
        self.shift = shift
        self.idle(2)
        for index in range(count):
            if index == reset_after:
                self.reset(self.rng.randint(4, 6))
            extra = self.rng.randint(1, 6) if self.rng.random() < gaps else 0
            weights = first_weights[index] if index < len(first_weights) else self.weights()
            self.command(self.pris(mode), weights, extra)
        self.idle(max(len(self.cycles), self.next_free) - len(self.cycles) + 20)


def schedule(passes, rng):
    bench = Bench(passes, rng)
    bench.reset(5)
    bench.group()
    bench.idle(3)

    bench.round(40, 15, "corner", gaps=0.5, first_weights=([-2048] * TAPS, [2047] * TAPS))
    bench.round(300, 10, "mixed")
    bench.round(200, 0, "even", gaps=0.0)
    bench.round(200, 15, "odd", gaps=0.0)
    bench.round(200, 7, "edges")

    # reset with results in flight, then a command in the first cycle after it
    bench.round(120, 11, "mixed", gaps=0.0, reset_after=60)

    # reset in the middle of a load, then a write in the first cycle after it
    bench.group(order="shuffled", stop_after=500)
    bench.reset(4)
    bench.group(order="shuffled")
    bench.idle(2)
    bench.round(300, 12, "mixed", gaps=0.3)
    bench.round(200, 3, "mixed", gaps=0.0)
    return bench


def resolve(bench):
    """Apply the writes in cycle order and compute every command's result.

    A write at the pins in cycle w reaches its bank at the edge ending w + 1,
    so a reset asserted in w or w + 1 drops it.
    """
    banks = [[None] * WORDS for _ in range(CHANNELS)]
    cycles = bench.cycles
    saturated = 0
    for index, line in enumerate(cycles):
        if line["lb"] and line["rst"] and (index + 1 >= len(cycles) or cycles[index + 1]["rst"]):
            channel, addr, data = line["lb"]
            banks[channel][addr] = data
        line["expected"] = 0
        if line["tap"]:
            pris, weights = line["tap"]
            taps = []
            for channel, n in enumerate(pris):
                for pri in (n, n + 1):
                    word = banks[channel][pri // 2]
                    if word is None:
                        sys.exit(f"cycle {index}: channel {channel} word {pri // 2} read before it was written")
                    taps.append((word >> (24 * (pri % 2))) & 0xFFFFFF)
            value = result(taps, weights, line["shift"])
            saturated += (value >> 16) in (0x7FFF, 0x8000)
            line["expected"] = value
    return saturated


def write(bench, path):
    """One line a cycle, in hexadecimal: rst_n lb_valid lb_channel lb_addr
    lb_data tap_valid tap_pri wt_data cfg_shift expected.

    The bench delays wt_data and the expected result of a command by the
    package latencies, so the lines hold no pipeline timing of their own.
    """
    with open(path, "w") as out:
        for line in bench.cycles:
            lb_valid, channel, addr, data = 0, 0, 0, 0
            if line["lb"]:
                lb_valid = 1
                channel, addr, data = line["lb"]
            tap_valid, tap_pri, wt_data = 0, 0, 0
            if line["tap"]:
                tap_valid = 1
                pris, weights = line["tap"]
                tap_pri = sum(n << (9 * c) for c, n in enumerate(pris))
                wt_data = sum((w & 0xFFF) << (12 * i) for i, w in enumerate(weights))
            out.write(f"{line['rst']:x} {lb_valid:x} {channel:x} {addr:02x} {data:012x} "
                      f"{tap_valid:x} {tap_pri:09x} {wt_data:024x} {line['shift']:x} {line['expected']:08x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--package", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--wrong-result", action="store_true",
                        help="flip one bit of one expected result")
    parser.add_argument("--collide", action="store_true",
                        help="put a line-bank write beside a tap command")
    args = parser.parse_args()

    columns = read_columns(args.package)
    if columns not in (2, 4, 8):
        sys.exit(f"MAC_COLUMNS {columns} is not 2, 4 or 8")
    bench = schedule(TAPS // columns, random.Random(args.seed))
    saturated = resolve(bench)

    commands = [line for line in bench.cycles if line["tap"]]
    if args.wrong_result:
        commands[100]["expected"] ^= 1
    if args.collide:
        commands[150]["lb"] = (2, 17, 0)

    write(bench, args.out)
    print(f"model: columns {columns}, cycles {len(bench.cycles)}, commands {bench.commands}, "
          f"straddled {bench.straddled}, at minimum spacing {bench.tight}, saturated {saturated}")


if __name__ == "__main__":
    main()
