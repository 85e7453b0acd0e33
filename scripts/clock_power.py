#!/usr/bin/env python3
"""Clock group power, total power and leakage of a sign-off run against the limits of the clock tree."""

import argparse
import json
import sys
from pathlib import Path

FIGURES = ("clock_power_mw", "power_mw", "leakage_power_mw")


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Exit status: 0 when the clock group is within its limit, 1 when over, 2 when the report, "
               "its power check or a figure is missing.")
    parser.add_argument("--report", required=True, help="report.json of a whole sign-off run")
    parser.add_argument("--clock-limit", type=float, required=True, help="largest clock group power in mW")
    parser.add_argument("--leakage-before", type=float, default=None, help="leakage of the release before, mW")
    parser.add_argument("--pending", default=None,
                        help="pending list: a row 'clock-power REASON' keeps a miss open; a listed limit that is "
                             "met fails the check")
    args = parser.parse_args()
    reason = None
    if args.pending and Path(args.pending).exists():
        for line in Path(args.pending).read_text().splitlines():
            key, _, text = line.strip().partition(" ")
            if key == "clock-power":
                reason = text.strip()

    report = Path(args.report)
    if not report.exists():
        print(f"CLOCK POWER FAIL: missing {report}")
        return 2
    data = json.loads(report.read_text())
    power = data.get("checks", {}).get("power")
    if not isinstance(power, dict) or power.get("status") != "pass":
        print(f"CLOCK POWER FAIL: {report} has no passed power check")
        return 2
    figures = data.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        print(f"CLOCK POWER FAIL: {report} lacks {', '.join(missing)}")
        return 2

    clock = figures["clock_power_mw"]
    print(f"clock group {clock:.3f} mW (limit {args.clock_limit:.3f}), block {figures['power_mw']:.2f} mW, "
          f"leakage {figures['leakage_power_mw']:.3f} mW"
          + (f" (release before: {args.leakage_before:.2f} mW)" if args.leakage_before is not None else ""))
    if clock > args.clock_limit:
        if reason is not None:
            print(f"CLOCK POWER OPEN: clock group {clock:.3f} mW over {args.clock_limit:.3f} mW (pending: {reason})")
            return 0
        print(f"CLOCK POWER FAIL: clock group {clock:.3f} mW over {args.clock_limit:.3f} mW")
        return 1
    if reason is not None:
        print("CLOCK POWER FAIL: the pending row clock-power lists a limit that is met: remove the row")
        return 1
    print("CLOCK POWER PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
