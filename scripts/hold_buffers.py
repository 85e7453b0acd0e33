#!/usr/bin/env python3
"""Hold cells of a gate netlist by the endpoints they feed; fails above a limit."""

import argparse
import re
import sys
from collections import Counter, defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[().,;{}\[\]:=#]")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
# Repeaters carry a hold cell's delay on to the endpoints, so the walk goes through them.
REPEATER = re.compile(r"^(BUF|HB)[A-Za-z0-9]*_ASAP7")
DELAY_CELL = re.compile(r"^HB\d+xp67_ASAP7")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7")
SRAM = re.compile(r"^fakeram")
CLASSES = ["scan input", "SRAM input", "functional", "mixed"]


class Unreadable(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


class Netlist:
    def __init__(self):
        self.masters = {}
        self.pins = defaultdict(list)
        self.output_ports = set()
        self.buses = {}
        self.alias = {}

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[second] = first


def parse(text):
    tokens = [match.group(0) for match in TOKEN.finditer(strip_comments(text))]
    netlist = Netlist()
    position = 0
    modules = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Unreadable("the file ends inside a statement")
        token = tokens[position]
        if expected is not None and token != expected:
            raise Unreadable(f"'{expected}' expected, '{token}' found (token {position})")
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def skip_statement():
        while take() != ";":
            pass

    def net_refs():
        """Nets of one connection: a name, a bit or a range of one, a constant or a concatenation."""
        token = take()
        if token == "{":
            refs = []
            while True:
                refs += net_refs()
                if take() == "}":
                    return refs
        if token[0].isdigit() or token[0] == "'":
            return []
        if peek() == "[":
            take("[")
            high = int(take())
            low = high
            if peek() == ":":
                take(":")
                low = int(take())
            take("]")
            step = 1 if high >= low else -1
            return [f"{token}[{bit}]" for bit in range(high, low - step, -step)]
        if token in netlist.buses:
            high, low = netlist.buses[token]
            step = 1 if high >= low else -1
            return [f"{token}[{bit}]" for bit in range(high, low - step, -step)]
        return [token]

    while position < len(tokens):
        keyword = take()
        if keyword == "module":
            if modules:
                raise Unreadable("more than one module: give a flat netlist")
            modules += 1
            skip_statement()
        elif keyword == "endmodule":
            if position != len(tokens):
                raise Unreadable("text after endmodule")
            break
        elif keyword in DECLARATIONS:
            bits = None
            if peek() == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                bits = (high, low)
            while True:
                name = take()
                if bits:
                    netlist.buses[name] = bits
                if keyword == "output":
                    if bits:
                        high, low = bits
                        step = 1 if high >= low else -1
                        netlist.output_ports.update(f"{name}[{bit}]" for bit in range(high, low - step, -step))
                    else:
                        netlist.output_ports.add(name)
                if take() == ";":
                    break
        elif keyword == "assign":
            left = net_refs()
            take("=")
            right = net_refs()
            take(";")
            for first, second in zip(left, right):
                netlist.join(first, second)
        else:
            if not modules:
                raise Unreadable(f"'{keyword}' before any module")
            instance = take()
            if instance == "#" or peek() == "#":
                raise Unreadable(f"parameters on {keyword} are not expected in a gate netlist")
            take("(")
            netlist.masters[instance] = keyword
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                refs = [] if peek() == ")" else net_refs()
                take(")")
                for net in refs:
                    netlist.pins[net].append((instance, pin))
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
    else:
        raise Unreadable("no endmodule")
    if not modules or not netlist.masters:
        raise Unreadable("no module with instances")

    merged = defaultdict(list)
    for net, pins in netlist.pins.items():
        merged[netlist.find(net)] += pins
    netlist.pins = merged
    netlist.output_ports = {netlist.find(port) for port in netlist.output_ports}
    return netlist


def parse_def(text):
    netlist = Netlist()
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, flags=re.S | re.M)
    if components is None or nets is None:
        raise Unreadable("no COMPONENTS or NETS section")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), flags=re.M):
        netlist.masters[match.group(1)] = match.group(2)
    outputs = set()
    pins = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, flags=re.S | re.M)
    if pins:
        for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)[^;]*?DIRECTION\s+OUTPUT", pins.group(1), flags=re.M):
            outputs.add(match.group(1))
    for statement in nets.group(1).split(";"):
        head = statement.split("+", 1)[0]
        name = re.match(r"\s*-\s+(\S+)", head)
        if name is None:
            if head.strip():
                raise Unreadable(f"unparsed net statement: {head.strip()[:80]}")
            continue
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance == "PIN":
                if pin in outputs:
                    netlist.output_ports.add(name.group(1))
            elif instance not in netlist.masters:
                raise Unreadable(f"net {name.group(1)} names an unknown component {instance}")
            else:
                netlist.pins[name.group(1)].append((instance, pin))
    if not netlist.masters:
        raise Unreadable("no components")
    return netlist


def endpoint_classes(netlist, hold_cells):
    """Classes of the endpoints behind each hold cell, walking through repeaters."""
    driven = {}
    for net, pins in netlist.pins.items():
        for instance, pin in pins:
            if pin == "Y" and REPEATER.match(netlist.masters[instance]):
                driven[instance] = net

    memo = {}

    def classes_of(net, seen):
        if net in memo:
            return memo[net]
        if net in seen:
            return set()
        seen.add(net)
        found = set()
        if net in netlist.output_ports:
            found.add("functional")
        for instance, pin in netlist.pins.get(net, []):
            master = netlist.masters[instance]
            if pin == "Y" and instance in driven and driven[instance] == net:
                continue
            if REPEATER.match(master) and pin == "A" and instance in driven:
                found |= classes_of(driven[instance], seen)
            elif SCAN_FLOP.match(master) and pin == "SI":
                found.add("scan input")
            elif SRAM.match(master):
                found.add("SRAM input")
            else:
                found.add("functional")
        memo[net] = found
        return found

    result = {}
    for instance in hold_cells:
        if instance not in driven:
            raise Unreadable(f"hold cell {instance} ({netlist.masters[instance]}) drives no net from Y")
        found = classes_of(driven[instance], set())
        if len(found) == 1:
            result[instance] = next(iter(found))
        elif found:
            result[instance] = "mixed"
        else:
            result[instance] = "functional"
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate netlist (.v) or DEF (.def) of the layout")
    parser.add_argument("--limit", type=int, required=True, help="most hold cells that pass")
    args = parser.parse_args()

    try:
        try:
            with open(args.netlist) as handle:
                text = handle.read()
        except OSError as error:
            raise Unreadable(str(error)) from None
        netlist = parse_def(text) if args.netlist.endswith(".def") else parse(text)
        hold_cells = sorted(name for name, master in netlist.masters.items()
                            if name.startswith("hold") or DELAY_CELL.match(master))
        classes = endpoint_classes(netlist, hold_cells)
    except Unreadable as problem:
        print(f"hold buffers: cannot read {args.netlist}: {problem}")
        print(f"HOLD BUFFERS FAIL unread (limit {args.limit})")
        return 2

    by_class = Counter(classes.values())
    by_master = defaultdict(Counter)
    for instance, kind in classes.items():
        by_master[kind][netlist.masters[instance]] += 1
    masters = sorted({netlist.masters[instance] for instance in hold_cells})

    header = ["endpoints", "cells"] + masters
    rows = [[kind, str(by_class[kind])] + [str(by_master[kind][master]) for master in masters] for kind in CLASSES]
    rows.append(["total", str(len(hold_cells))] + [str(sum(by_master[kind][master] for kind in CLASSES)) for master in masters])
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.rjust(width) if column else cell.ljust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))))
    print(f"{len(netlist.masters)} instances in {args.netlist}")

    count = len(hold_cells)
    verdict = "PASS" if count <= args.limit else "FAIL"
    print(f"HOLD BUFFERS {verdict} {count} (limit {args.limit})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
