#!/usr/bin/env python3
"""How far each view of one release lies from the other's: LEF text, and every Liberty value by pin and arc."""
import argparse
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def liberty_values(path):
    """First entry of every table (the smallest slew and load) and every plain number, by pin and arc."""
    values = {}
    stack = []
    for raw in Path(path).read_text().splitlines():
        line = raw.strip()
        opened = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
        if opened:
            kind, name = opened.group(1), opened.group(2).strip()
            if kind in ("library", "lu_table_template", "power_lut_template", "type", "operating_conditions"):
                name = ""
            stack.append(f"{kind}({name})" if kind in ("pin", "bus", "cell") else kind)
            continue
        if line.startswith("}"):
            if stack:
                stack.pop()
            continue
        named = re.match(r"(timing_type|related_pin)\s*:\s*\"?([^\";]*)\"?\s*;", line)
        if named and stack:
            stack[-1] += f" {named.group(2)}"
            continue
        if "lu_table_template" in stack or "power_lut_template" in stack or not stack:
            continue
        attribute = re.match(r"(\w+)\s*[:(]\s*(.*?)\)?\s*;?\s*\\?$", line)
        if attribute and attribute.group(1) not in ("index_1", "index_2", "index_3"):
            numbers = NUMBER.findall(attribute.group(2))
            if numbers:
                key = "/".join(stack[1:] + [attribute.group(1)])
                values.setdefault(key, float(numbers[0]))
    return values


def compare_liberty(before, after):
    old = liberty_values(before)
    new = liberty_values(after)
    lines = []
    missing = set(old) ^ set(new)
    if missing:
        lines.append(f"  present in one release only: {len(missing)} values, such as {sorted(missing)[0]}")
    worst = {}
    for key in set(old) & set(new):
        difference = new[key] - old[key]
        if difference == 0:
            continue
        pin = re.search(r"pin\(([^)]*)\)", key)
        pin = pin.group(1) if pin else "(cell)"
        if pin not in worst or abs(difference) > abs(worst[pin][0]):
            worst[pin] = (difference, key, old[key], new[key])
    for pin, (difference, key, first, second) in sorted(worst.items(), key=lambda item: -abs(item[1][0])):
        arc = key.split("pin(" + pin + ")/", 1)[-1] if "pin(" in key else key
        lines.append(f"  {pin}: {difference:+.2f} ({first:.2f} to {second:.2f}) at {arc}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="folder of the earlier release's views")
    parser.add_argument("--after", required=True, help="folder of the later release's views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = []
    lef = f"{args.design}.lef"
    for name in [lef]:
        before = Path(args.before) / name
        after = Path(args.after) / name
        if not before.exists() or not after.exists():
            sys.exit(f"compare_views: missing {name}")
        same = before.read_text() == after.read_text()
        report.append(f"{name}: {'equal' if same else 'differs'}")
    libraries = sorted(path.name for path in Path(args.after).glob(f"{args.design}_*.lib"))
    if not libraries:
        sys.exit("compare_views: no Liberty files")
    for name in libraries:
        before = Path(args.before) / name
        if not before.exists():
            sys.exit(f"compare_views: missing {before}")
        lines = compare_liberty(before, Path(args.after) / name)
        report.append(f"{name}: {'equal values' if not lines else f'{len(lines)} pins differ, largest change of each pin below'}")
        report.extend(lines)
    Path(args.out).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
