#!/usr/bin/env python3
"""Runs the project's landing checks side by side and prints one verdict line each."""

import argparse
import os
import signal
import subprocess
import sys
import threading
import time

# name, command, minutes allowed
CHECKS = [
    ("model", "python3 model/test_model.py", 5),
    ("function-bench", "make signoff-function-bench", 30),
    ("function-mutants", "make signoff-function-mutants", 90),
    ("function-coverage", "make signoff-function-coverage", 90),
    ("flow", "make place", 90),
    ("iteration-latency", "make check-iteration-latency", 20),
    ("cfg-copy", "make check-cfg-copy", 10),
    ("gate-idle", "make check-gate-idle", 10),
    ("unit-cov", "bash tools/unit_cov.sh", 10),
    ("unit-ctrl", "bash tools/unit_ctrl.sh", 10),
    ("unit-events", "bash tools/unit_events.sh", 10),
    ("reset-xcheck", "make check-reset-xcheck", 20),
    ("early", "make signoff-early", 30),
    ("floorplan", "make check-floorplan", 5),
    ("route", "make final gds check-route", 90),
    ("clocks", "make check-clocks", 20),
    ("views", "make views check-views", 20),
    ("scan-shift", "make check-scan-shift", 30),
    ("equiv", "make check-equiv", 60),
    ("vt-share", "make check-vt", 5),
    ("hold-buffers", "make check-hold-buffers", 5),
    # the synthesized netlist is all it reads, so it runs beside the layout lane once synthesis is done,
    # through the script itself: a second make there could rewrite the stage stamps at the same time
    ("accumulator-loops", "bash tools/own_accumulator_loops.sh", 60),
    # reads the whole sign-off run, so only among the checks that follow one
    ("clock-power", "make check-clock-power", 5),
]

# Lanes run side by side, each on the cores that its commands pin: the layout flow on 8, mutants on 4,
# coverage on 1 to 2 and the short RTL checks on 2. Within a lane the checks run in this order.
# Every make target of the layout lane rewrites the same stage stamps, so two of them must never run at once.
LANES = [
    ["flow", "early", "floorplan", "route", "clocks", "views", "scan-shift", "equiv", "vt-share", "hold-buffers",
     "clock-power"],
    ["function-coverage"],
    ["function-mutants"],
    ["model", "function-bench", "iteration-latency", "cfg-copy", "gate-idle", "unit-cov", "unit-ctrl",
     "unit-events", "reset-xcheck", "accumulator-loops"],
]

# checks that read what another lane builds
NEEDS = {"reset-xcheck": ["flow"], "accumulator-loops": ["flow"]}

GROUPS = {"function": ["function-bench", "function-mutants", "function-coverage"]}

# checks that read a whole sign-off run, which the landing checks do not make
AFTER_SIGNOFF = ["clock-power"]

# The project's own checks that follow a whole sign-off run, on the layout that it judged
OWN = ["iteration-latency", "cfg-copy", "gate-idle", "reset-xcheck", "floorplan", "route", "clocks", "views", "scan-shift",
       "equiv", "vt-share", "hold-buffers", "accumulator-loops", "clock-power"]

print_lock = threading.Lock()
running = set()


def say(line):
    with print_lock:
        print(line, flush=True)


def run_check(name, command, minutes):
    """Runs one check with its output prefixed by its name, and returns (passed, reason, seconds)."""
    start = time.time()
    say(f"=== {name}: {command}")
    process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               start_new_session=True)
    running.add(process)

    def relay():
        for raw in process.stdout:
            say(f"{name}| {raw.decode(errors='replace').rstrip()}")

    reader = threading.Thread(target=relay, daemon=True)
    reader.start()

    # A time-out kills the check's whole process group, so no tool outlives its check.
    try:
        status = process.wait(timeout=minutes * 60)
        reason = f"exit {status}"
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        status = None
        reason = f"time-out after {minutes} min"
    running.discard(process)
    reader.join(timeout=60)

    return status == 0, reason, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="names of the checks to run, or the group function")
    parser.add_argument("--own", action="store_true", help="the own checks of a whole sign-off run")
    args = parser.parse_args()
    if args.own:
        args.only = OWN

    names = [c[0] for c in CHECKS]
    if args.only:
        wanted = set()
        for name in args.only:
            wanted.update(GROUPS.get(name, [name]))
        unknown = wanted - set(names)
        if unknown:
            print(f"unknown check: {' '.join(sorted(unknown))}")
            return 2
    else:
        wanted = set(names) - set(AFTER_SIGNOFF)

    unplaced = set(names) - {name for lane in LANES for name in lane}
    if unplaced:
        print(f"checks in no lane: {' '.join(sorted(unplaced))}")
        return 2

    commands = {c[0]: c[1:] for c in CHECKS}
    done = {name: threading.Event() for name in wanted}
    results = {}

    def run_lane(lane):
        for name in lane:
            if name not in wanted:
                continue
            for need in NEEDS.get(name, []):
                if need in done:
                    done[need].wait()
            try:
                results[name] = run_check(name, *commands[name])
            except Exception as error:
                results[name] = (False, f"not run: {error}", 0.0)
            passed, reason, seconds = results[name]
            if passed:
                say(f"PASS {name} ({seconds:.0f} s)")
            else:
                say(f"FAIL {name} ({reason}, {seconds:.0f} s)")
            done[name].set()

    # An interrupt or a SIGTERM from the CI runner takes the running checks down with it, since each
    # runs in a session of its own and would not see the terminal's signal.
    def stop(signum, frame):
        raise KeyboardInterrupt

    signal.signal(signal.SIGTERM, stop)
    start = time.time()
    threads = [threading.Thread(target=run_lane, args=(lane,), daemon=True) for lane in LANES]
    try:
        for thread in threads:
            thread.start()
        for thread in threads:
            thread.join()
    except KeyboardInterrupt:
        for process in list(running):
            try:
                os.killpg(process.pid, signal.SIGKILL)
            except ProcessLookupError:
                pass
        print("interrupted")
        return 130

    # times in the order of CHECKS
    say(f"--- times, {time.time() - start:.0f} s in all")
    for name in names:
        if name in results:
            passed, reason, seconds = results[name]
            say(f"    {name:<20} {seconds:6.0f} s  {'pass' if passed else 'fail'}")

    passed = sum(1 for result in results.values() if result[0])
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
