#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

GROUPS = [
    ("clock network", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
    ("leakage", "leakage_power_mw"),
    ("total", "power_mw"),
]


def fail(text):
    print(f"power breakdown: {text}", file=sys.stderr)
    sys.exit(1)


def read_run(folder):
    report = os.path.join(folder, "report.json")
    table = os.path.join(folder, "power", "instances.tsv")
    for path in (report, table):
        if not os.path.isfile(path):
            fail(f"no {path}")
    with open(report) as handle:
        figures = json.load(handle).get("figures", {})
    for _, key in GROUPS + [("", "workload_ns")]:
        if key not in figures:
            fail(f"{report} has no figure {key}")
    rows = []
    with open(table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{table}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{table}:{number}: {len(fields)} fields")
            try:
                total = float(fields[5])
            except ValueError:
                fail(f"{table}:{number}: no power in '{fields[5]}'")
            rows.append((fields[0], fields[1], total))
    return figures, rows


def unit_of(instance, cell, flops):
    if re.match(r"clkbuf_|clkload|clk_", instance):
        return "clock tree"
    if instance.startswith("spare_"):
        return "spare cells"
    if "RM_IHPSG13" in cell:
        head = instance.split(".")[0]
        return f"{head} (SRAMs)"
    head = instance.split(".")[0]
    if head.startswith("u_") and "." in instance:
        return head
    if re.match(flops, cell):
        return "registers outside a unit"
    return "logic without a unit name"


def register_of(instance):
    name = re.sub(r"\$.*", "", instance)
    name = re.sub(r"\[\d+\]", "", name)
    return re.sub(r"_reg$", "", name)


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))), rule]
    for row in rows:
        lines.append("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(row))))
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, metavar="LABEL=FOLDER",
                        help="a sign-off output folder with a power check")
    parser.add_argument("--flops", default=r"sg13g2_s?dfr")
    parser.add_argument("--registers", type=int, default=25, help="register groups listed")
    args = parser.parse_args()

    runs = []
    for entry in args.run:
        if "=" not in entry:
            fail(f"--run {entry} is not LABEL=FOLDER")
        label, folder = entry.split("=", 1)
        runs.append((label, *read_run(folder)))
    labels = [label for label, _, _ in runs]

    rows = []
    for name, key in GROUPS:
        rows.append([name] + [f"{figures[key]:.2f}" for _, figures, _ in runs])
    rows.append(["window (us)"] + [f"{figures['workload_ns'] / 1000:.2f}" for _, figures, _ in runs])
    print(table("Power by group (mW)", ["group"] + labels, rows))

    sums = []
    for _, figures, instances in runs:
        units = {}
        registers = {}
        counted = 0.0
        for instance, cell, total in instances:
            unit = unit_of(instance, cell, args.flops)
            units[unit] = units.get(unit, 0.0) + total
            counted += total
            if re.match(args.flops, cell) and not instance.startswith("spare_"):
                register = register_of(instance)
                count, power = registers.get(register, (0, 0.0))
                registers[register] = (count + 1, power + total)
        if abs(counted * 1000 - figures["power_mw"]) > 0.01 * figures["power_mw"] + 0.01:
            fail(f"instances sum to {counted * 1000:.3f} mW against power_mw {figures['power_mw']:.3f}")
        sums.append((units, registers))

    names = sorted({unit for units, _ in sums for unit in units}, key=lambda unit: -sums[0][0].get(unit, 0.0))
    names = [unit for unit in names if any(units.get(unit, 0.0) >= 5e-6 for units, _ in sums)]
    rows = [[unit] + [f"{units.get(unit, 0.0) * 1000:.2f}" for units, _ in sums] for unit in names]
    print(table("Power by unit (mW), from the instance table", ["unit"] + labels, rows))

    registers = sums[0][1]
    ranked = sorted(registers, key=lambda name: -registers[name][1])[:args.registers]
    rows = []
    for name in ranked:
        count, _ = registers[name]
        row = [name, count]
        for _, other in sums:
            power = other.get(name, (0, 0.0))[1]
            row.append(f"{power * 1000:.2f}")
        row.append(f"{registers[name][1] * 1e6 / count:.2f}")
        rows.append(row)
    print(table(f"Register groups of the first run by power (mW), {args.registers} largest",
                ["register", "flops"] + labels + ["uW a flop"], rows))


if __name__ == "__main__":
    main()
