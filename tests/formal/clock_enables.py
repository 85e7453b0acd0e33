#!/usr/bin/env python3
"""Clock gates of a flat Yosys JSON netlist as clock enables, after dffunmap."""

import argparse
import json
import sys

GATE_CELL = "ICGx2_ASAP7_75t_L"


def one(value):
    return format(value, "032b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        netlist = json.load(handle)

    tops = [name for name, module in netlist["modules"].items()
            if int(module.get("attributes", {}).get("top", "0"), 2)]
    if len(tops) != 1:
        sys.exit(f"expected one top module, found {tops}")
    module = netlist["modules"][tops[0]]
    cells = module["cells"]

    next_bit = 1 + max((bit for net in module["netnames"].values() for bit in net["bits"]
                        if isinstance(bit, int)), default=1)

    def new_bit():
        nonlocal next_bit
        next_bit += 1
        return next_bit - 1

    def add_gate(kind, a, b):
        if a == "0" or b == "0":
            return ("0" if kind == "$and" else (b if a == "0" else a))
        if a == "1" or b == "1":
            return ("1" if kind == "$or" else (b if a == "1" else a))
        output = new_bit()
        cells[f"$clock_enable${output}"] = {
            "hide_name": 1,
            "type": kind,
            "parameters": {"A_SIGNED": one(0), "A_WIDTH": one(1), "B_SIGNED": one(0),
                           "B_WIDTH": one(1), "Y_WIDTH": one(1)},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [a], "B": [b], "Y": [output]},
        }
        return output

    # gates by their output
    gates = {}
    for name, cell in cells.items():
        if cell["type"] == GATE_CELL:
            pins = cell["connections"]
            gates[pins["GCLK"][0]] = (name, pins["CLK"][0], pins["ENA"][0], pins["SE"][0])

    enable_of = {}

    def resolve(clock):
        if clock not in gates:
            return clock, "1"
        if clock not in enable_of:
            _, source, enable, test_enable = gates[clock]
            root, upstream = resolve(source)
            enable_of[clock] = (root, add_gate("$and", upstream, add_gate("$or", enable, test_enable)))
        return enable_of[clock]

    # registers behind a gate
    # The cell's latch is transparent while CLK is low, so GCLK rises at an
    # edge exactly when ENA | SE was high before it, which is what a flop
    # enable samples at that edge. Gates in series multiply their enables.
    moved = 0
    for name, cell in list(cells.items()):
        pins = cell["connections"]
        if cell["type"] == GATE_CELL:
            continue
        if cell["type"] == "$dff" and pins["CLK"][0] in gates:
            if not int(cell["parameters"]["CLK_POLARITY"], 2):
                sys.exit(f"{name}: falling edge on a gated clock")
            root, enable = resolve(pins["CLK"][0])
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = one(1)
            cell["port_directions"]["EN"] = "input"
            pins["CLK"] = [root]
            pins["EN"] = [enable]
            moved += 1
            continue
        for port, bits in pins.items():
            if cell["port_directions"].get(port) == "input" and any(bit in gates for bit in bits):
                sys.exit(f"{name} ({cell['type']}) takes a gated clock on {port}")

    for port, data in module["ports"].items():
        if any(bit in gates for bit in data["bits"]):
            sys.exit(f"port {port} carries a gated clock")

    for clock, (name, *_rest) in gates.items():
        del cells[name]

    with open(arguments.target, "w") as handle:
        json.dump(netlist, handle)

    print(f"{len(gates)} clock gates, {moved} registers moved onto clock enables")


if __name__ == "__main__":
    main()
