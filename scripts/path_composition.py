#!/usr/bin/env python3
"""Composition of expanded setup paths (report_checks -format full_clock_expanded -fields {input_pins ...})."""
import argparse
import re
import sys

ROW = re.compile(r"^\s*(?P<fanout>\d+)?\s+(?:(?P<cap>[-\d.]+)\s+)?(?:(?P<slew>[-\d.]+)\s+)?(?P<delay>-?[\d.]+)\s+(?P<time>-?[\d.]+)\s+(?P<edge>[v^])\s+(?P<pin>\S+)(?:\s+\((?P<cell>[^)]+)\))?")
LINE = re.compile(r"^\s+(?P<value>-?[\d.]+)\s+(?P<time>-?[\d.]+)\s+(?:[v^]\s+)?(?P<what>clock uncertainty|clock reconvergence pessimism|library setup time|output external delay|input external delay|clock clk \(rise edge\))")


def parse(path):
    text = open(path).read()
    label = re.search(r"^class: (.*)$", text, re.M)
    slack = re.search(r"^\s+(-?[\d.]+)\s+slack", text, re.M)
    if not label or not slack:
        raise ValueError(f"{path}: no class or slack line")
    sections = text.split("data arrival time")
    if len(sections) < 2:
        raise ValueError(f"{path}: no data arrival time")
    launch, capture = sections[0], sections[1]
    start = re.search(r"^Startpoint: (\S+)", text, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", text, re.M).group(1)
    clock_pins = {f"{start}/CLK", f"{start}/clk", f"{end}/CLK", f"{end}/clk"}
    result = {"class": label.group(1), "slack": float(slack.group(1)), "period": 0.0,
              "launch": None, "capture": None, "crpr": 0.0, "uncertainty": 0.0, "setup": 0.0,
              "input_delay": 0.0, "output_delay": 0.0, "clock_to_q": 0.0, "cells": 0.0, "wires": 0.0, "stages": 0}
    in_data = False
    for line in launch.splitlines():
        match = ROW.match(line)
        extra = LINE.match(line)
        if extra and extra.group("what") == "input external delay":
            result["input_delay"] = float(extra.group("value"))
            in_data = True
            continue
        if not match:
            continue
        pin = match.group("pin")
        delay = float(match.group("delay"))
        if not in_data:
            if pin in clock_pins:
                result["launch"] = float(match.group("time"))
                in_data = True
            continue
        if pin.endswith("(in)") or match.group("pin") in ("clk",):
            continue
        if match.group("fanout"):
            if result["clock_to_q"] == 0.0 and result["launch"] is not None and result["stages"] == 0:
                result["clock_to_q"] = delay
            else:
                result["cells"] += delay
            result["stages"] += 1
        else:
            result["wires"] += delay
    for line in capture.splitlines():
        match = ROW.match(line)
        extra = LINE.match(line)
        if extra:
            what = extra.group("what")
            value = float(extra.group("value"))
            if what.startswith("clock clk"):
                result["period"] = value if result["period"] == 0.0 else result["period"]
            elif what == "clock uncertainty":
                result["uncertainty"] = value
            elif what == "clock reconvergence pessimism":
                result["crpr"] = value
            elif what == "library setup time":
                result["setup"] = value
            elif what == "output external delay":
                result["output_delay"] = value
            continue
        if match and match.group("pin") in clock_pins and result["capture"] is None:
            result["capture"] = float(match.group("time")) - result["period"]
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()
    print(f"{'class':34s} {'slack':>6s} {'launch':>7s} {'capture':>7s} {'crpr':>5s} {'unc':>5s} {'setup':>6s} "
          f"{'in/out':>6s} {'clk-q':>6s} {'cells':>6s} {'wires':>6s} {'stages':>6s}")
    for report in args.reports:
        try:
            row = parse(report)
        except ValueError as error:
            sys.exit(str(error))
        launch = f"{row['launch']:.1f}" if row["launch"] is not None else "port"
        capture = f"{row['capture']:.1f}" if row["capture"] is not None else "port"
        port = row["input_delay"] or row["output_delay"]
        print(f"{row['class']:34s} {row['slack']:6.1f} {launch:>7s} {capture:>7s} {row['crpr']:5.1f} "
              f"{row['uncertainty']:5.1f} {row['setup']:6.1f} {port:6.1f} {row['clock_to_q']:6.1f} "
              f"{row['cells']:6.1f} {row['wires']:6.1f} {row['stages']:6d}")


if __name__ == "__main__":
    main()
