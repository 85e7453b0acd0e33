#!/usr/bin/env python3
"""Clock energy of a flop and of a clock gate from the TT Liberty, and the rule for gating a register group.

A group pays for its own gate where the flop clock energy it saves in its idle cycles clearly
exceeds what the gate costs: the gate's clock pins in every cycle its unit clock runs, and a
leaf buffer of the tree behind it in every cycle. With --duty the rule is applied to the load
duties that tools/own_group_duty.sh measured.
"""

import argparse
import csv
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBRARY = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib")
FLOP = "SDFHx1_ASAP7_75t_L"
GATE = "ICGx2_ASAP7_75t_L"


def group_body(text, start):
    """The text of the group whose opening brace is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced group")


def named_group(text, kind, name):
    found = re.search(r"\b%s \(%s\) \{" % (kind, re.escape(name)), text)
    if not found:
        raise ValueError(f"no {kind} {name}")
    return group_body(text, found.end() - 1)


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if axis[index] <= point <= axis[index + 1]:
            share = (point - axis[index]) / (axis[index + 1] - axis[index])
            return values[index] + share * (values[index + 1] - values[index])
    raise ValueError(f"{point} outside {axis}")


def table_value(table, slew, load):
    """Energy of one transition from a scalar, slew or slew-by-load table."""
    first = re.search(r'index_1 \("([^"]*)"\)', table)
    second = re.search(r'index_2 \("([^"]*)"\)', table)
    values = re.search(r"values \((.*?)\);", table, re.S).group(1)
    rows = [[float(item) for item in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
    if not first:
        return rows[0][0]
    slews = [float(item) for item in first.group(1).split(",")]
    if not second:
        return interpolate(slews, rows[0], slew)
    loads = [float(item) for item in second.group(1).split(",")]
    return interpolate(slews, [interpolate(loads, row, load) for row in rows], slew)


def pin_energies(cell, pin, slew, load):
    """(when, rise + fall energy) of each internal power condition of a pin, VDD and VSS summed."""
    energies = {}
    body = named_group(cell, "pin", pin)
    for found in re.finditer(r"internal_power \(\) \{", body):
        group = group_body(body, found.end() - 1)
        when = re.search(r'when : "([^"]*)"', group)
        total = 0.0
        for kind in ("rise_power", "fall_power"):
            table = re.search(kind + r" \(\w+\) \{", group)
            total += table_value(group_body(group, table.end() - 1), slew, load)
        key = when.group(1) if when else ""
        energies[key] = energies.get(key, 0.0) + total
    return energies


def energies(library, slew, load):
    text = open(library).read()
    flop = pin_energies(named_group(text, "cell", FLOP), "CLK", slew, load)
    gate = named_group(text, "cell", GATE)
    gate_clock = pin_energies(gate, "CLK", slew, load)
    gate_output = pin_energies(gate, "GCLK", slew, load)

    # A flop that holds in functional mode has SE low and D equal to Q, which is !QN.
    held = []
    for when, energy in flop.items():
        literals = dict((name, not negated) for negated, name in re.findall(r"(!?)(\w+)", when))
        if not literals.get("SE", False) and literals["D"] != literals["QN"]:
            held.append(energy)
    return {
        "flop": sum(held) / len(held),
        "gate_open": gate_clock["(ENA * !GCLK) + (!ENA * SE * !GCLK)"] + gate_output["(ENA) + (!ENA * SE)"],
        "gate_shut": gate_clock["(!ENA * !SE * !GCLK)"],
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--library", default=LIBRARY)
    parser.add_argument("--slew", type=float, default=20.0, help="clock slew at the pins, ps")
    parser.add_argument("--load", type=float, default=5.76, help="load on the gate output, fF")
    parser.add_argument("--period", type=float, default=0.678168, help="clock period, ns")
    # Release 1.0's sign-off power gives its 460 leaf buffers 5.34 mW at the workload's activity.
    parser.add_argument("--leaf", type=float, default=11.6, help="power of one clock leaf buffer, uW")
    parser.add_argument("--margin", type=float, default=2.5, help="saving over cost that a gate must reach")
    parser.add_argument("--duty", help="load duties from tools/own_group_duty.sh")
    args = parser.parse_args()

    figures = energies(args.library, args.slew, args.load)
    frequency = 1e3 / args.period
    flop_uw = figures["flop"] * frequency * 1e-3
    print(f"clock energy at {args.slew:g} ps, TT, VDD and VSS summed ({os.path.basename(args.library)}):")
    print(f"  {FLOP} CLK, holding            {figures['flop']:.3f} fJ a cycle, {flop_uw:.3f} uW at {frequency:.2f} MHz")
    print(f"  {GATE} CLK and GCLK, open   {figures['gate_open']:.3f} fJ a cycle")
    print(f"  {GATE} CLK, shut            {figures['gate_shut']:.3f} fJ a cycle")
    gate_uw = figures["gate_open"] * frequency * 1e-3
    cost = gate_uw + args.leaf
    print(f"  cost of a gate at most {gate_uw:.2f} uW plus a leaf buffer {args.leaf:g} uW, {cost:.2f} uW")
    break_even = cost / flop_uw
    print(f"  a group breaks even at {break_even:.1f} bits times idle share, "
          f"and a gate pays {args.margin:g} times at {args.margin * break_even:.1f}")
    if not args.duty:
        return 0

    # Idle share: cycles of the run in which the unit clock runs and the part does not load. A group
    # of several parts is given with a gate for each part and with one gate for all.
    print()
    print(f"{'group':44s} {'bits':>5s} {'gates':>5s} {'unit':>6s} {'duty':>6s} {'idle':>6s} "
          f"{'bits*idle':>9s} {'saved uW':>9s} {'cost uW':>8s} {'ratio':>6s}  gate")
    rows = list(csv.DictReader(open(args.duty), delimiter="\t"))
    if not rows:
        print(f"no group in {args.duty}")
        return 1
    for row in rows:
        bits, parts = int(row["bits"]), int(row["parts"])
        cycles, edges = int(row["cycles"]), int(row["edges"])
        choices = [(f"{row['instance']}.{row['group']}", parts, int(row["part_loads"]))]
        if parts > 1:
            choices.append((f"{row['instance']}.{row['group']} (one gate)", 1, int(row["any"])))
        for name, gates, loads in choices:
            unit = edges / cycles
            duty = loads / (edges * gates) if edges else 0.0
            open_share = loads / (cycles * gates)
            idle = unit - open_share
            gate_bits = bits / gates
            saved = gate_bits * idle * flop_uw
            gate_cost = (open_share * figures["gate_open"] + idle * figures["gate_shut"]) * frequency * 1e-3 \
                + args.leaf
            ratio = saved / gate_cost
            verdict = "yes" if ratio >= args.margin else "no"
            print(f"{name:44s} {bits:5d} {gates:5d} {unit:6.3f} {duty:6.3f} {idle:6.3f} "
                  f"{gate_bits * idle:9.1f} {saved:9.1f} {gate_cost:8.1f} {ratio:6.1f}  {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
