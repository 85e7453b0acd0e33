#!/usr/bin/env python3
"""Share of SLVT cells in a gate netlist or DEF; fails above the limit."""

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
CELL = re.compile(r"^[A-Za-z0-9_]+_ASAP7_75t_(SL|SRAM|L|R)$")

# Fill and decap are physical only and are left out of the count.
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+)_ASAP7")


def masters_in_verilog(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in re.finditer(r"(?m)^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", text):
        yield match.group(1)


def masters_in_def(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if section is None:
        raise ValueError("no COMPONENTS section")
    for match in re.finditer(r"-\s+\S+\s+(\S+)", section.group(1)):
        yield match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="gate netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            text = handle.read()
        if args.design.endswith(".def"):
            masters = list(masters_in_def(text))
        else:
            masters = list(masters_in_verilog(text))
    except (OSError, ValueError) as error:
        print(f"vt_share: cannot read {args.design}: {error}", file=sys.stderr)
        return 2

    counts = Counter()
    for master in masters:
        if PHYSICAL.match(master):
            continue
        found = CELL.match(master)
        if found:
            counts[FLAVOURS[found.group(1)]] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"vt_share: no standard cells in {args.design}", file=sys.stderr)
        return 2

    share = 100.0 * counts["SLVT"] / total
    for flavour in ("LVT", "SLVT", "RVT", "SRAM"):
        if counts[flavour]:
            print(f"{flavour:5s} {counts[flavour]:8d}  {100.0 * counts[flavour] / total:5.1f}%")
    verdict = "FAIL" if share > args.limit else "PASS"
    print(f"{verdict}: SLVT share {share:.1f}% of {total} cells, limit {args.limit:g}%")
    return 1 if share > args.limit else 0


if __name__ == "__main__":
    sys.exit(main())
