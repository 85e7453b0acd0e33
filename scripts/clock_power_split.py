#!/usr/bin/env python3
"""Power of the clock trees by part, from a sign-off run's instance power and the tree's structure."""

import argparse
import csv
import json
import sys
from collections import defaultdict
from pathlib import Path

MW = 1e3
# A buffer with one load and less wire than this drives neither fanout nor distance: it only delays.
BALANCE_WIRE_UM = 30.0
PARTS = ("leaf buffers", "upper buffers, fanout", "upper buffers, distance", "balance-only buffers", "gates")


class Unreadable(Exception):
    pass


def read_tsv(path, needed):
    path = Path(path)
    if not path.exists():
        raise Unreadable(f"missing {path}")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise Unreadable(f"{path}: no rows")
    missing = [column for column in needed if column not in rows[0]]
    if missing:
        raise Unreadable(f"{path}: no column {', '.join(missing)}")
    return rows


def part_of(cell):
    if cell["master"].startswith("ICG"):
        return "gates"
    if int(cell["registers"]) + int(cell["srams"]) > 0:
        return "leaf buffers"
    if int(cell["loads"]) > 1:
        return "upper buffers, fanout"
    if float(cell["wire_um"]) >= BALANCE_WIRE_UM:
        return "upper buffers, distance"
    return "balance-only buffers"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="cells.tsv of the tree report")
    parser.add_argument("--instances", required=True, help="instances.tsv of the sign-off power run")
    parser.add_argument("--report", required=True, help="report.json of the same sign-off run")
    args = parser.parse_args()

    try:
        cells = read_tsv(args.cells, ("clock", "name", "master", "loads", "registers", "srams", "wire_um",
                                      "pin_cap_ff", "wire_cap_ff"))
        instances = read_tsv(args.instances, ("instance", "internal_w", "switching_w", "leakage_w", "total_w"))
        report = Path(args.report)
        if not report.exists():
            raise Unreadable(f"missing {report}")
        figures = json.loads(report.read_text()).get("figures", {})
        if "clock_power_mw" not in figures:
            raise Unreadable(f"{report}: no clock_power_mw figure")
        clock_group = float(figures["clock_power_mw"])
    except (Unreadable, ValueError) as error:
        print(f"CLOCK POWER SPLIT FAIL: {error}")
        return 1

    power = {row["instance"].replace("\\", ""): row for row in instances}
    sums = defaultdict(lambda: defaultdict(float))
    missing = []
    for cell in cells:
        name = cell["name"].replace("\\", "")
        if name not in power:
            missing.append(name)
            continue
        row = power[name]
        part = part_of(cell)
        pin_cap = float(cell["pin_cap_ff"])
        wire_cap = float(cell["wire_cap_ff"])
        switching = float(row["switching_w"]) * MW
        share = pin_cap / (pin_cap + wire_cap) if pin_cap + wire_cap > 0 else 0.0
        entry = sums[(cell["clock"], part)]
        entry["count"] += 1
        entry["internal"] += float(row["internal_w"]) * MW
        entry["leakage"] += float(row["leakage_w"]) * MW
        entry["pins"] += switching * share
        entry["wires"] += switching * (1 - share)
        entry["total"] += float(row["total_w"]) * MW
    if missing:
        print(f"CLOCK POWER SPLIT FAIL: {len(missing)} tree cells without power, first {missing[0]}")
        return 1

    print(f"{'clock':8} {'part':26} {'cells':>6} {'internal':>9} {'pins':>8} {'wires':>8} {'leakage':>8} {'total':>8}")
    grand = 0.0
    for clock in ("clk", "apb_clk"):
        for part in PARTS:
            entry = sums.get((clock, part))
            if not entry:
                continue
            grand += entry["total"]
            print(f"{clock:8} {part:26} {int(entry['count']):6d} {entry['internal']:9.3f} {entry['pins']:8.3f} "
                  f"{entry['wires']:8.3f} {entry['leakage']:8.3f} {entry['total']:8.3f}")
    print(f"sum of the tree cells {grand:.3f} mW; the power report's clock group {clock_group:.3f} mW")
    print("Power in mW at the sign-off run's corner. pins and wires split each cell's switching power by the pin "
          "and wire capacitance of the net that it drives.")
    upper = sum(entry["total"] for (clock, part), entry in sums.items()
                if part in ("upper buffers, fanout", "upper buffers, distance", "balance-only buffers"))
    print(f"buffers above the leaves and balance-only: {upper:.3f} mW; "
          f"target {clock_group:.3f} - {upper:.3f} / 2 = {clock_group - upper / 2:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
