#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

import numpy as np

import azi_model as model
import gen_cases
from azi_model import CaseError

HERE = os.path.dirname(os.path.abspath(__file__))
CASES_DIR = gen_cases.CASES_DIR
PACKAGE = os.path.join(gen_cases.ROOT, "rtl", "azi_pkg.sv")
results = []


def check(name):
    def wrap(function):
        results.append((name, function))
        return function
    return wrap


def refused(records):
    block = model.Block()
    try:
        for text in records:
            block.apply(text.split())
    except CaseError:
        return True
    return False


# constants

@check("constants match azi_pkg")
def constants():
    text = open(PACKAGE).read()
    found = {}
    for name, value in re.findall(r"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^;]+);", text):
        value = value.strip()
        if re.fullmatch(r"\d+", value):
            found[name] = int(value)
        elif re.fullmatch(r"\d+'h[0-9A-Fa-f]+", value):
            found[name] = int(value.split("'h")[1], 16)
    names = ["PARTITIONS", "CHANNELS", "TAPS", "SETS", "LINE_PRIS", "LAST_TAP_PRI", "KERNEL_ENTRIES",
             "GROUP_BEATS", "WORDS_PER_BEAT", "PAIRS_PER_BEAT", "TYPE_LINE_GROUP", "TYPE_CONFIG",
             "REG_T0", "REG_SPACING", "REG_COUNT", "REG_SHIFT", "REG_REGULARIZATION", "REG_OFFSET",
             "REG_DRIFT", "REG_KERNEL", "REG_COMMAND", "REG_NONE", "CMD_START", "CMD_SELECT", "CMD_CLEAR"]
    wrong = [n for n in names if found.get(n) != getattr(model, n)]
    assert not wrong, "differ from azi_pkg: %s" % wrong


# formats

@check("word order: five banks a beat, at most two words a partition")
def word_order():
    for beat in range(model.GROUP_BEATS - 1):
        words = range(5 * beat, 5 * beat + 5)
        banks = {(w % 4, (w // 4) % 4) for w in words}
        assert len(banks) == 5, beat
        partitions = [w % 4 for w in words]
        assert max(partitions.count(p) for p in range(4)) <= 2, beat
    assert 5 * (model.GROUP_BEATS - 1) + 1 == model.GROUP_WORDS


@check("line group packing round trip")
def packing():
    rng = np.random.RandomState(11)
    samples = gen_cases.line_samples(rng, amplitude=3000.0)
    block = model.Block()
    beats = [model.header_beat(model.TYPE_LINE_GROUP)] + model.group_payload(samples)
    for index, data in enumerate(beats):
        block.route(int(index == len(beats) - 1), data)
    banks, _ = block.group_complete
    assert banks == samples
    assert beats[-1] >> 48 == 0


@check("output rounding and saturation")
def rounding():
    assert model.scale(1536, 10) == 2
    assert model.scale(1535, 10) == 1
    assert model.scale(-1536, 10) == -1
    assert model.scale(-1537, 10) == -2
    assert model.scale(40000, 0) == 32767
    assert model.scale(-40000, 0) == -32768
    assert model.scale(-32768 * 8 - 4, 3) == -32768
    assert model.scale(32767 * 8 + 3, 3) == 32767
    assert model.scale(32767 * 8 + 4, 3) == 32767


@check("round outputs against a second implementation")
def outputs():
    rng = np.random.RandomState(12)
    samples = gen_cases.line_samples(rng, amplitude=1500.0)
    settings = model.reset_settings()
    settings.update(t0=3 << 16, spacing=(1 << 16) - 700, count=64, shift=7,
                    offset=[0, 17000, 33000, 50000], drift=[0, 40, -30, 10])
    weights = [[int(v) for v in rng.randint(-2048, 2048, size=8)] for _ in range(model.SETS)]
    beats, _ = model.round_outputs(settings, weights, samples)
    data = np.array(samples, dtype=np.int64)
    for j, value in enumerate(beats):
        taps = [n for n, _, _ in model.solver.geometry(settings, j)]
        for p in range(4):
            picked = np.array([data[p, c, taps[c] + k] for c in range(4) for k in range(2)])
            acc = (np.array(weights[j]) @ picked).tolist()
            expect = [max(-32768, min(32767, (a + 64) >> 7)) for a in acc]
            lane = (value >> (32 * p)) & 0xFFFFFFFF
            assert model.signed(lane >> 16, 16) == expect[0], (j, p)
            assert model.signed(lane, 16) == expect[1], (j, p)


# timing independence

@check("K right after a malformed packet is refused")
def racy_check():
    bad = "B 1 %064x" % (0x0003 << 240)
    assert refused([bad, "K err_packet 1"])
    assert not refused([bad, "S err_packet 1", "K err_packet 1"])


@check("an idle wait settles the stream only when it is long enough")
def idle_wait():
    bad = "B 1 %064x" % (0x0003 << 240)
    assert not refused([bad, "D 100", "K err_packet 1"])
    assert refused([bad, "D 20", "K err_packet 1"])
    group = "B 0 %064x" % (model.TYPE_LINE_GROUP << 240)
    assert refused([group, bad, "D 1000", "K err_packet 1"])


@check("write long after a start without a wait is refused")
def solver_budget():
    kernel = model.config_payload([(model.REG_KERNEL + e, 0x40000000) for e in range(256)])
    records = ["B 0 %064x" % (model.TYPE_CONFIG << 240)]
    records += ["B %d %064x" % (int(i == len(kernel) - 1), data) for i, data in enumerate(kernel)]
    start = model.config_payload([(model.REG_COMMAND, 1)])
    records += ["B 0 %064x" % (model.TYPE_CONFIG << 240), "B 1 %064x" % start[0]]
    late = ["G 20000", "B 0 %064x" % (model.TYPE_CONFIG << 240), "B 1 %064x" % start[0]]
    assert refused(records + late)
    assert not refused(records + ["S table_ready 1"] + late[1:])


@check("ingest reset right after a configuration packet is refused")
def ingest_window():
    clear = model.config_payload([(model.REG_COMMAND, 4)])
    records = ["B 1 %064x" % (0x0003 << 240), "S err_packet 1"]
    records += ["B 0 %064x" % (model.TYPE_CONFIG << 240), "B 1 %064x" % clear[0]]
    assert refused(records + ["R ingest 8"])
    assert not refused(records + ["S err_packet 0", "R ingest 8"])


# rules of the interface

def settled_case(name):
    case = gen_cases.Case(name, 21)
    case.kernel()
    case.config(gen_cases.geometry(**gen_cases.with_changes(gen_cases.NORMAL, count=512))
                + [case.command("start")])
    case.wait("table_ready", 1)
    return case


@check("a select frees the other table, even a ready one")
def select_frees():
    case = settled_case("select")
    case.config([(model.REG_SHIFT, 5), case.command("start")])
    case.wait("solving", 0)
    assert [table.state for table in case.block.tables] == ["ready", "ready"]
    case.config([case.command("select")])
    assert [table.state for table in case.block.tables] == ["free", "active"]
    case.config([(model.REG_SHIFT, 6)])
    case.check("err_refused", 0)
    assert case.block.banks[0]["shift"] == 6


@check("the rest of a packet cut by a core reset is dropped without a flag")
def cut_packet():
    case = settled_case("cut")
    beats = case.group_beats()
    case.send(beats[:40])
    case.reset("core")
    case.send(beats[40:], last_index=len(beats) - 41)
    case.config([case.command("start")])
    case.check("err_packet", 0)


@check("a table ready under a remembered select can be waited for")
def ready_pulse():
    case = settled_case("pulse")
    case.config([case.command("select"), (model.REG_SHIFT, 4), case.command("start"), case.command("select")])
    case.wait("table_ready", 1)
    assert case.block.tables[1].state == "active"


@check("an ingest reset discards a held write only when the hold is sure")
def held_write():
    def build(wait):
        case = settled_case("held")
        case.config([case.command("select"), (model.REG_SHIFT, 5), case.command("start")])
        case.wait("table_ready", 1)
        case.group()
        case.config([case.command("select"), (model.REG_SHIFT, 3), case.command("start")])
        if wait:
            case.wait("wait", 1)
        case.add("R ingest 8")
        return case
    block = build(True).block
    assert block.banks[0]["shift"] == gen_cases.NORMAL["shift"]
    assert block.solver_table is None and block.select_pending is False
    assert block.tables[1].state == "active"
    try:
        build(False)
    except CaseError:
        return
    raise AssertionError("an ingest reset after a hold that may have ended was accepted")


# case files

@check("stored cases equal a fresh generation and replay")
def stored_cases():
    command = [sys.executable, os.path.join(HERE, "gen_cases.py"), "--check", "--out", CASES_DIR]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr


@check("a corrupted expected file is detected")
def corrupted():
    with tempfile.TemporaryDirectory() as folder:
        for name in os.listdir(CASES_DIR):
            shutil.copy(os.path.join(CASES_DIR, name), folder)
        path = os.path.join(folder, "smoke.expect")
        lines = open(path).read().split("\n")
        index = next(i for i, line in enumerate(lines) if line.startswith("O "))
        digit = lines[index][-1]
        lines[index] = lines[index][:-1] + ("0" if digit != "0" else "1")
        open(path, "w").write("\n".join(lines))
        command = [sys.executable, os.path.join(HERE, "gen_cases.py"), "--check", "--out", folder, "smoke"]
        result = subprocess.run(command, capture_output=True, text=True)
        assert result.returncode != 0, "a changed beat went unnoticed"
        assert "replay of the case differs" in result.stdout, result.stdout


def main():
    global CASES_DIR
    parser = argparse.ArgumentParser(description="Self-check of the reference model and the stored cases.")
    parser.add_argument("--cases", default=CASES_DIR, help="folder of the case files")
    CASES_DIR = parser.parse_args().cases
    failed = 0
    for name, function in results:
        try:
            function()
            print("ok   %s" % name)
        except Exception as error:
            failed += 1
            print("FAIL %s: %s: %s" % (name, type(error).__name__, error))
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
