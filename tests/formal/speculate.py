#!/usr/bin/env python3
"""Speculative reduction of a gold/mutant miter in a flat Yosys JSON netlist."""

import argparse
import json
import sys


def one(value, width=32):
    return format(value, f"0{width}b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--miter", required=True, help="file name of the miter source")
    parser.add_argument("--exclude", nargs="*", default=[], help="registers that may differ")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        netlist = json.load(handle)

    tops = [name for name, module in netlist["modules"].items()
            if int(module.get("attributes", {}).get("top", "0"), 2)]
    if len(tops) != 1:
        sys.exit(f"expected one top module, found {tops}")
    module = netlist["modules"][tops[0]]
    cells = module["cells"]
    nets = module["netnames"]

    register_bits = set()
    for cell in cells.values():
        if cell["type"] in ("$dff", "$dffe"):
            register_bits.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))

    names_of = {}
    for name, net in nets.items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names_of.setdefault(bit, []).append((name, index))

    def excluded(path):
        return any(path == item or path.startswith(item + "[") or path.startswith(item + ".")
                   for item in arguments.exclude)

    # mutant register bits and their originals
    shared = {}
    kept = set()
    for bit in register_bits:
        mutant_names = [(name, index) for name, index in names_of.get(bit, []) if name.startswith("mutant.")]
        if not mutant_names:
            continue
        if any(excluded(name[len("mutant."):]) for name, _ in mutant_names):
            kept.add(bit)
            continue
        for name, index in mutant_names:
            gold = nets.get("gold." + name[len("mutant."):])
            if gold and len(gold["bits"]) == len(nets[name]["bits"]) and gold["bits"][index] in register_bits:
                shared[bit] = gold["bits"][index]
                break

    # the mutant copy reads the original's registers
    # Cells of the miter itself keep reading the mutant's registers, so that
    # its helper assertions still compare the two copies.
    for name, cell in cells.items():
        if arguments.miter in cell.get("attributes", {}).get("src", ""):
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                cell["connections"][port] = [shared.get(bit, bit) for bit in bits]

    # speculated_equal, with its first-cycle assumption
    # While every shared pair is equal, the reduced and the full miter run the
    # same trace, so this assertion is what makes a proof of the reduced one
    # hold for the full one.
    first = nets.get("first")
    if not first or len(first["bits"]) != 1:
        sys.exit("the miter has no one-bit register named first")
    next_bit = 1 + max((bit for net in nets.values() for bit in net["bits"] if isinstance(bit, int)), default=1)
    equal_bit, later_bit = next_bit, next_bit + 1
    pairs = sorted(shared.items())
    width = len(pairs)
    cells["$speculated$eq"] = {
        "hide_name": 1, "type": "$eq",
        "parameters": {"A_SIGNED": one(0), "A_WIDTH": one(width), "B_SIGNED": one(0),
                       "B_WIDTH": one(width), "Y_WIDTH": one(1)},
        "attributes": {},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": [gold for _, gold in pairs], "B": [mutant for mutant, _ in pairs],
                        "Y": [equal_bit]},
    }
    cells["$speculated$later"] = {
        "hide_name": 1, "type": "$not",
        "parameters": {"A_SIGNED": one(0), "A_WIDTH": one(1), "Y_WIDTH": one(1)},
        "attributes": {},
        "port_directions": {"A": "input", "Y": "output"},
        "connections": {"A": first["bits"], "Y": [later_bit]},
    }
    for name, flavor, enable in (("speculated_equal", "assert", later_bit),
                                 ("$speculated$first", "assume", first["bits"][0])):
        cells[name] = {
            "hide_name": 0 if flavor == "assert" else 1, "type": "$check",
            "parameters": {"ARGS_WIDTH": one(0), "FLAVOR": flavor, "FORMAT": "", "PRIORITY": one(0),
                           "TRG_ENABLE": one(0), "TRG_POLARITY": "", "TRG_WIDTH": one(0)},
            "attributes": {},
            "port_directions": {"A": "input", "ARGS": "input", "EN": "input", "TRG": "input"},
            "connections": {"A": [equal_bit], "ARGS": [], "EN": [enable], "TRG": []},
        }
    nets["speculated_pairs_equal"] = {"hide_name": 0, "bits": [equal_bit], "attributes": {}}

    with open(arguments.target, "w") as handle:
        json.dump(netlist, handle)

    print(f"{width} mutant register bits read from the original, {len(kept)} kept apart")


if __name__ == "__main__":
    main()
