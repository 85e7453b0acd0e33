#!/usr/bin/env python3
"""Splice the new wiring of an engineering change's nets into the edited DEF.

The edited DEF holds the changed netlist with the touched nets unrouted and every other net as it
was. The routed DEF comes from the session in which only the touched nets were routed, the others
held as special wiring. Each touched net's entry is taken from the routed DEF, everything else
from the edited one.
"""
import argparse
import sys


def net_entries(lines):
    """Index of each net's entry in the NETS section: name -> (first, last) line numbers."""
    entries = {}
    inside = False
    name = None
    first = None
    for number, line in enumerate(lines):
        text = line.strip()
        if not inside:
            if text.startswith("NETS "):
                inside = True
            continue
        if text.startswith("END NETS"):
            break
        if name is None and text.startswith("- "):
            name = text.split()[1]
            first = number
        if name is not None and text.endswith(";"):
            entries[name] = (first, number)
            name = None
    if not inside:
        sys.exit("splice: no NETS section")
    if name is not None:
        sys.exit(f"splice: entry of {name} does not end")
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="file with one touched net a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    touched = [name for name in open(args.nets).read().split() if name]
    edited = open(args.edited).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    edited_entries = net_entries(edited)
    routed_entries = net_entries(routed)

    replacement = {}
    for name in touched:
        if name not in edited_entries or name not in routed_entries:
            sys.exit(f"splice: net {name} is missing from a DEF")
        first, last = routed_entries[name]
        if not any("ROUTED" in line for line in routed[first:last + 1]):
            sys.exit(f"splice: net {name} has no wiring in the routed DEF")
        replacement[edited_entries[name][0]] = (edited_entries[name][1], routed[first:last + 1])

    output = []
    number = 0
    while number < len(edited):
        if number in replacement:
            last, entry = replacement[number]
            output.extend(entry)
            number = last + 1
        else:
            output.append(edited[number])
            number += 1
    with open(args.out, "w") as handle:
        handle.writelines(output)
    print(f"splice: {len(touched)} nets taken from {args.routed}")


if __name__ == "__main__":
    main()
