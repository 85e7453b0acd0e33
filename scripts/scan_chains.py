#!/usr/bin/env python3
"""Scan chain table for the shift check, and netlist copies with one chain cut."""

import argparse
import re
import sys

COLUMNS = ["chain", "clock", "flops", "inversions", "first", "last"]
CHAINS = 16
CLOCKS = {"clk", "apb_clk"}
SCAN_FLOP = re.compile(r"^\s*SDF[HL]x\d+_ASAP7_75t_[A-Z]+\s+(\\\S+|\S+)\s*\(", re.MULTILINE)


def fail(message):
    print(f"scan chains: {message}", file=sys.stderr)
    sys.exit(1)


def netlist_name(name):
    """Instance name as the netlist writes it, from the layout's name in the table."""
    plain = name.replace("\\[", "[").replace("\\]", "]")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path}: header is not {' '.join(COLUMNS)}")
    chains = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path} line {number}: {len(fields)} fields")
        row = dict(zip(COLUMNS, fields))
        try:
            for key in ("chain", "flops", "inversions"):
                row[key] = int(row[key])
        except ValueError:
            fail(f"{path} line {number}: not a number")
        if row["chain"] != len(chains):
            fail(f"{path} line {number}: chain {row['chain']} out of order")
        if row["flops"] <= 0 or row["inversions"] < 0:
            fail(f"{path} line {number}: {row['flops']} flops, {row['inversions']} inversions")
        if row["clock"] not in CLOCKS:
            fail(f"{path} line {number}: unknown clock {row['clock']}")
        chains.append(row)
    if len(chains) != CHAINS:
        fail(f"{path}: {len(chains)} chains, expected {CHAINS}")
    return chains


def scan_flops(text):
    return {match.group(1) for match in SCAN_FLOP.finditer(text)}


def write_plusargs(arguments):
    chains = read_table(arguments.chains)
    text = open(arguments.netlist).read()
    flops = scan_flops(text)
    total = sum(row["flops"] for row in chains)
    if total != len(flops):
        fail(f"the table lists {total} flops, the netlist has {len(flops)} scan flops")
    for row in chains:
        for end in ("first", "last"):
            if netlist_name(row[end]) not in flops:
                fail(f"chain {row['chain']}: {end} flop {row[end]} is not a scan flop of the netlist")
    with open(arguments.out, "w") as out:
        for row in chains:
            out.write(f"+chain{row['chain']}_flops={row['flops']}\n")
            out.write(f"+chain{row['chain']}_inversions={row['inversions']}\n")
    print(f"{len(chains)} chains, {total} flops")


def write_cut(arguments):
    chains = read_table(arguments.chains)
    if not 0 <= arguments.chain < len(chains):
        fail(f"no chain {arguments.chain}")
    text = open(arguments.netlist).read()
    name = netlist_name(chains[arguments.chain]["last"])

    # last flop's SI to constant 0
    start = text.find(f" {name} ")
    if start < 0 or text.find(f" {name} ", start + 1) >= 0:
        fail(f"flop {name} not found once in {arguments.netlist}")
    end = text.find(";", start)
    block = text[start:end]
    cut, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", block)
    if count != 1:
        fail(f"flop {name} has {count} SI pins")
    with open(arguments.out, "w") as out:
        out.write(text[:start] + cut + text[end:])
    print(f"chain {arguments.chain} cut: SI of {name} tied low")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    plusargs = commands.add_parser("plusargs", help="chain lengths and inversions as simulator plusargs")
    plusargs.add_argument("--chains", required=True)
    plusargs.add_argument("--netlist", required=True)
    plusargs.add_argument("--out", required=True)
    plusargs.set_defaults(run=write_plusargs)

    cut = commands.add_parser("cut", help="copy of the netlist with one chain cut")
    cut.add_argument("--chains", required=True)
    cut.add_argument("--netlist", required=True)
    cut.add_argument("--chain", type=int, required=True)
    cut.add_argument("--out", required=True)
    cut.set_defaults(run=write_cut)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
