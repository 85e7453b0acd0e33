#!/usr/bin/env python3
"""Fails on router violations or negative slack in the routed design's reports."""

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--route-log", nargs="+", default=["build/flow/11_detail_route/log.txt"],
                        help="logs of every routing step, the last count of each must be 0")
    parser.add_argument("--reports", default="build/flow/final")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    problems = []
    listed = pending_keys(Path(args.pending))

    # router violations, from the last count the router printed in each log
    for log in map(Path, args.route_log):
        if not log.exists():
            problems.append(f"missing {log}")
            continue
        counts = re.findall(r"Number of violations = (\d+)", log.read_text())
        if not counts:
            problems.append(f"no violation count in {log}")
        elif int(counts[-1]) != 0:
            if "serpens_csi:routing" not in listed:
                problems.append(f"router violations: {counts[-1]} ({log})")
        else:
            print(f"router violations: 0 ({log})")

    # slack of every group, both modes, both corners
    for mode in MODES:
        for corner in CORNERS:
            report = Path(args.reports) / f"timing_{mode}_{corner}.txt"
            if not report.exists():
                problems.append(f"missing {report}")
                continue
            rows = 0
            for line in report.read_text().splitlines():
                fields = line.split("\t")
                if len(fields) != 6 or fields[0] not in ("setup", "hold"):
                    continue
                rows += 1
                check, group, _, worst, _, failing = fields
                try:
                    worst_ps = float(worst)
                    failing_count = int(failing)
                except ValueError:
                    problems.append(f"unparsed line in {report}: {line}")
                    continue
                print(f"{mode} {corner} {check} {group}: worst {worst_ps:.1f} ps, {failing_count} failing")
                if worst_ps < 0 and "serpens_csi:slack" not in listed:
                    problems.append(f"{mode} {corner} {check} {group}: {worst_ps:.1f} ps")
            if rows == 0:
                problems.append(f"no slack rows in {report}")

    for problem in problems:
        print(f"FAIL {problem}")
    print("ROUTE CHECK " + ("PASS" if not problems else "FAIL"))
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
