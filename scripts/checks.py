#!/usr/bin/env python3
"""Runs the project's landing checks in order and prints one verdict line each."""

import argparse
import subprocess
import sys
import time

# name, command, minutes allowed
CHECKS = [
    ("model", "python3 model/test_model.py", 5),
    ("function", "make signoff-function", 120),
    ("flow", "make place", 90),
    ("iteration-latency", "make check-iteration-latency", 20),
    ("reset-xcheck", "make check-reset-xcheck", 20),
    ("early", "make signoff-early", 30),
    ("floorplan", "make check-floorplan", 5),
    ("route", "make final gds check-route", 90),
    ("clocks", "make check-clocks", 20),
    ("scan-shift", "make check-scan-shift", 30),
    ("equiv", "make check-equiv", 60),
    ("vt-share", "make check-vt", 5),
    ("accumulator-loops", "make check-accumulator-loops", 60),
]


# The project's own checks that follow a whole sign-off run, on the layout that it judged
OWN = ["iteration-latency", "reset-xcheck", "floorplan", "route", "clocks", "scan-shift", "equiv", "vt-share", "accumulator-loops"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="names of the checks to run")
    parser.add_argument("--own", action="store_true", help="the own checks of a whole sign-off run")
    args = parser.parse_args()
    if args.own:
        args.only = OWN

    selected = [c for c in CHECKS if not args.only or c[0] in args.only]
    if args.only:
        unknown = set(args.only) - {c[0] for c in CHECKS}
        if unknown:
            print(f"unknown check: {' '.join(sorted(unknown))}")
            return 2

    passed = 0
    failed = 0
    for name, command, minutes in selected:
        start = time.time()
        print(f"=== {name}: {command}", flush=True)
        try:
            result = subprocess.run(command, shell=True, timeout=minutes * 60)
            ok = result.returncode == 0
            reason = f"exit {result.returncode}"
        except subprocess.TimeoutExpired:
            ok = False
            reason = f"time-out after {minutes} min"
        elapsed = time.time() - start
        if ok:
            passed += 1
            print(f"PASS {name} ({elapsed:.0f} s)", flush=True)
        else:
            failed += 1
            print(f"FAIL {name} ({reason}, {elapsed:.0f} s)", flush=True)

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
