#!/usr/bin/env python3
"""Power of a sign-off run by SRAM use and idling, unit, class and hold cell."""

import argparse
import gzip
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

MW = 1e3
PJ = 1e-12
RELATIVE_TOLERANCE = 1e-4
PROBE_TOLERANCE_PCT = 5.0
CLASSES = ("sequential", "clock", "combinational")
REPEATER = re.compile(r"^((BUF|HB)[A-Za-z0-9]*_ASAP7|assign$)")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7")
NO_POWER = re.compile(r"^(FILLER|TAPCELL|DECAP)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[.(){},]")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
CELL_HEADER = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
PIN_HEADER = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)")
TYPE_HEADER = re.compile(r"^\s*type\s*\(\s*\"?(\w+)\"?\s*\)")
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)")
BIT_WIDTH = re.compile(r"^\s*bit_width\s*:\s*(\d+)")
BUS_TYPE = re.compile(r"^\s*bus_type\s*:\s*\"?(\w+)")
STORAGE = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(")
MEMORY = re.compile(r"^\s*memory\s*\(")
INTERNAL_POWER = re.compile(r"^\s*internal_power\s*\(")
NUMBER = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")


class Unreadable(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    return path


def open_text(path):
    path = need(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def plain(name):
    return name.replace("\\", "")


def close(a, b):
    return abs(a - b) <= RELATIVE_TOLERANCE * max(abs(a), abs(b)) + 1e-12


def percent(ours, theirs):
    if theirs == 0:
        return 0.0 if ours == 0 else float("inf")
    return 100.0 * (ours - theirs) / theirs


# sign-off run


def read_figures(run):
    figures = json.loads(need(run / "report.json").read_text()).get("figures", {})
    for key in ("power_mw", "sequential_power_mw", "combinational_power_mw", "clock_power_mw",
                "macro_power_mw", "workload_ns"):
        if key not in figures:
            raise Unreadable(f"{run}/report.json has no figure {key}")
    return figures


def liberty_files(power_dir):
    script = need(power_dir / "power.tcl").read_text()
    found = re.search(r"set ::so::libs \[list (.*?)\]\n", script)
    if not found:
        raise Unreadable(f"{power_dir}/power.tcl names no Liberty files")
    return [Path(name) for name in re.findall(r'"([^"]+)"', found.group(1))]


def clock_ports(power_dir):
    ports = re.findall(r"create_clock .*\[get_ports \{?([^}\]\s]+)\}?\]", need(power_dir / "mode.sdc").read_text())
    if not ports:
        raise Unreadable(f"{power_dir}/mode.sdc creates no clock on a port")
    return ports


def read_instances(path):
    rows = []
    with open_text(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Unreadable(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                rows.append((fields[0], fields[1], *map(float, fields[2:6])))
            except (ValueError, IndexError):
                raise Unreadable(f"{path}:{number}: unreadable row") from None
    if not rows:
        raise Unreadable(f"{path}: no instances")
    return rows


def read_activity(path, prefixes):
    activity = {}
    with open_text(path) as lines:
        for line in lines:
            found = ACTIVITY.match(line.rstrip("\n"))
            if found:
                name = plain(found.group(1))
                if name.startswith(prefixes):
                    activity[name] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        raise Unreadable(f"{path}: no activity of a macro pin")
    return activity


def read_groups(path):
    if not path.is_file():
        return None
    groups = {}
    for line in open_text(path):
        if line.startswith("GROUP "):
            _, kind, name = line.rstrip("\n").split(" ", 2)
            groups.setdefault(name, set()).add(kind)
    return groups


def read_probe(path):
    probe = {}
    with open_text(path) as counts:
        header = counts.readline().rstrip("\n").split("\t")
        for number, line in enumerate(counts, start=2):
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            try:
                probe[fields["macro"]] = {key: float(value) for key, value in fields.items() if key != "macro"}
            except (KeyError, ValueError):
                raise Unreadable(f"{path}:{number}: unreadable row") from None
    return probe


def read_leads(path):
    leads = {}
    if path is None:
        return leads
    lines = need(path).read_text().splitlines()
    header = lines[0].split("\t") if lines else []
    if header[:4] != ["sram", "balanced_ps", "fed_ps", "lead_ps"]:
        raise Unreadable(f"{path}: unexpected header {header}")
    for line in lines[1:]:
        fields = line.split("\t")
        leads[plain(fields[0])] = float(fields[3])
    return leads


# Liberty


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.buses = {}
        self.sequential = False
        self.clock_gate = False
        self.memory = False
        self.energy = {}


def mean_values(text):
    numbers = [float(value) for value in NUMBER.findall(text)]
    return sum(numbers) / len(numbers) if numbers else 0.0


def read_liberty(paths):
    cells = {"assign": Cell("assign")}
    cells["assign"].pins = {"A": "input", "Y": "output"}
    for path in paths:
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        power_depth = None
        power_text = []
        depth = 0
        widths = {}
        type_name = None
        with open_text(path) as text:
            for line in text:
                found = CELL_HEADER.match(line)
                if found:
                    cell = cells.setdefault(found.group(1), Cell(found.group(1)))
                    cell_depth = depth
                    pin = None
                found = TYPE_HEADER.match(line)
                if found:
                    type_name = found.group(1)
                found = BIT_WIDTH.match(line)
                if found and type_name:
                    widths[type_name] = int(found.group(1))

                if cell is not None:
                    found = PIN_HEADER.match(line)
                    if found:
                        pin = found.group(2)
                        pin_depth = depth
                        if found.group(1) == "bus":
                            cell.buses[pin] = 0
                    found = DIRECTION.match(line)
                    if found and pin:
                        cell.pins.setdefault(pin, found.group(1))
                    found = BUS_TYPE.match(line)
                    if found and pin in cell.buses:
                        cell.buses[pin] = widths.get(found.group(1), 0)
                    cell.sequential |= bool(STORAGE.match(line))
                    cell.clock_gate |= "clock_gating_integrated_cell" in line
                    cell.memory |= bool(MEMORY.match(line))
                    if INTERNAL_POWER.match(line) and pin:
                        power_depth = depth
                        power_text = []
                    elif power_depth is not None:
                        power_text.append(line)

                depth += line.count("{") - line.count("}")

                # Energies are kept for macros only, whose tables hold one value per edge.
                if power_depth is not None and depth <= power_depth:
                    tables = re.findall(r"values\s*\(([^)]*)\)", "".join(power_text))
                    if tables and cell.memory:
                        cell.energy.setdefault(pin, []).append(sum(map(mean_values, tables)) / len(tables))
                    power_depth = None
                if pin and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


# gate netlist


class Netlist:
    def __init__(self):
        self.inputs = set()
        self.outputs = set()
        self.cell = {}
        self.pins = {}
        self.driver = {}
        self.sinks = defaultdict(list)

    def connect(self, cells):
        for instance, pins in self.pins.items():
            cell = cells.get(self.cell[instance])
            for pin, net in pins.items():
                if cell is not None and cell.pins.get(pin.split("[")[0]) == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.sinks[net].append((instance, pin))
        for port in self.inputs:
            self.driver[port] = (None, port)
        for port in self.outputs:
            self.sinks[port].append((None, port))

    def outputs_of(self, cells, instance):
        cell = cells.get(self.cell[instance])
        if cell is None:
            return []
        return [net for pin, net in self.pins[instance].items() if cell.pins.get(pin.split("[")[0]) == "output"]

    def inputs_of(self, cells, instance):
        cell = cells.get(self.cell[instance])
        if cell is None:
            return []
        return [net for pin, net in self.pins[instance].items() if cell.pins.get(pin.split("[")[0]) == "input"]


def port_bits(statement):
    found = re.match(r"(input|output|inout)\s*(?:wire\s*)?(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
    if not found:
        raise Unreadable(f"unreadable port declaration '{statement[:60]}'")
    bits = []
    for name in (plain(name.strip()) for name in found.group(4).split(",")):
        if found.group(2) is None:
            bits.append(name)
        else:
            high, low = int(found.group(2)), int(found.group(3))
            step = 1 if high >= low else -1
            bits += [f"{name}[{index}]" for index in range(low, high + step, step)]
    return found.group(1), bits


def connections(tokens, statement):
    pins = {}
    position = 3
    while position < len(tokens):
        if tokens[position] != ".":
            position += 1
            continue
        if position + 2 >= len(tokens) or tokens[position + 2] != "(":
            raise Unreadable(f"unreadable connection in '{statement[:60]}'")
        pin = tokens[position + 1]
        position += 3
        nets = []
        level = 0
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token == "(":
                level += 1
            elif token == ")":
                if level == 0:
                    break
                level -= 1
            elif token not in ("{", "}", ","):
                nets.append(plain(re.sub(r"\s+", "", token)))

        # A concatenation lists the most significant bit first.
        if len(nets) == 1:
            pins[pin] = nets[0]
        else:
            for index, net in enumerate(nets):
                pins[f"{pin}[{len(nets) - 1 - index}]"] = net
    return pins


def read_netlist(path, cells):
    text = need(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    netlist = Netlist()
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head == "module":
            modules += 1
        elif head in ("wire", "tri", "supply0", "supply1"):
            continue
        elif head in ("input", "output", "inout"):
            direction, bits = port_bits(statement)
            (netlist.inputs if direction == "input" else netlist.outputs).update(bits)
        elif head == "assign":
            found = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not found:
                raise Unreadable(f"{path}: unreadable assign '{statement[:60]}'")
            name = f"assign {plain(found.group(1))}"
            netlist.cell[name] = "assign"
            netlist.pins[name] = {"A": plain(found.group(2)), "Y": plain(found.group(1))}
        else:
            tokens = TOKEN.findall(statement)
            if len(tokens) < 3 or tokens[2] != "(":
                raise Unreadable(f"{path}: unreadable statement '{statement[:60]}'")
            instance = plain(tokens[1])
            netlist.cell[instance] = tokens[0]
            netlist.pins[instance] = connections(tokens, statement)
    if modules != 1:
        raise Unreadable(f"{path}: {modules} modules, expected one flat module")
    netlist.connect(cells)
    return netlist


def clock_nets(netlist, cells, sources):
    nets = set(sources)
    queue = list(sources)
    while queue:
        net = queue.pop()
        for instance, pin in netlist.sinks.get(net, []):
            if instance is None:
                continue
            cell = cells.get(netlist.cell[instance])
            if cell is None or cell.memory:
                continue
            if cell.sequential and not (cell.clock_gate and pin == "CLK"):
                continue
            for out_net in netlist.outputs_of(cells, instance):
                if out_net not in nets:
                    nets.add(out_net)
                    queue.append(out_net)
    return nets


# SRAM macros


def macro_rows(rows, cells, activity, probe, macro_mw, seconds, period_ns):
    result = []
    for instance, cell_name, internal, switching, leakage, total in rows:
        cell = cells[cell_name]
        if not cell.memory:
            continue
        if instance not in probe:
            raise Unreadable(f"the probe counts have no row for {instance}")
        if cell_name not in macro_mw:
            raise Unreadable(f"the limits give no power.macro_mw for {cell_name}")
        counts = probe[instance]

        def rate(pin):
            return activity.get(f"{instance}.{pin}", (0.0, 0.0))

        def bits(pin):
            width = cell.buses.get(pin, 0)
            return [f"{pin}[{index}]" for index in range(width)] if width else [pin]

        def energy(pin):
            values = cell.energy.get(pin, [])
            return sum(values) / len(values) * PJ if values else 0.0

        def share_low(name):
            high, low = counts[f"{name}_high"], counts[f"{name}_low"]
            return low / (high + low) if high + low else 0.0

        # clock pin
        clock_w = rate("clk")[0] * energy("clk")
        clock_low = clock_w * share_low("edges")

        # input pins, as the power run counted them
        scalar = {}
        bus = {}
        for pin in ("ce_in", "we_in", "addr_in", "wd_in"):
            power = sum(rate(bit)[0] for bit in bits(pin)) * energy(pin)
            (bus if pin in cell.buses else scalar)[pin] = power
        if close(internal, clock_w + sum(scalar.values())):
            counted = scalar
        elif close(internal, clock_w + sum(scalar.values()) + sum(bus.values())):
            counted = {**scalar, **bus}
        else:
            raise Unreadable(f"{instance}: internal power {internal * MW:.6f} mW is neither clock and scalar pins "
                             f"({(clock_w + sum(scalar.values())) * MW:.6f}) nor clock and all pins "
                             f"({(clock_w + sum(scalar.values()) + sum(bus.values())) * MW:.6f})")
        input_w = sum(counted.values())
        input_low = sum(power * share_low(pin.removesuffix("_in")) for pin, power in counted.items())

        # rd_out, whose nets' switching is the macro's
        # A change of an rd bit to or from X toggles that bit in a two-state run as often as not.
        rd_high = counts["rd_high"] + 0.5 * counts["rd_unknown_high"]
        rd_low = counts["rd_low"] + 0.5 * counts["rd_unknown_low"]
        rd_low_w = switching * (rd_low / (rd_high + rd_low) if rd_high + rd_low else 0.0)

        fixed = macro_mw[cell_name] / MW
        result.append({
            "instance": instance, "cell": cell_name,
            "clock_high": clock_w - clock_low, "clock_low": clock_low,
            "input_high": input_w - input_low, "input_low": input_low,
            "rd_high": switching - rd_low_w, "rd_low": rd_low_w,
            "leakage": leakage, "fixed": fixed,
            "total": clock_w + input_w + switching + leakage + fixed,
            "signoff_total": total + fixed,
            "bus_left_out": sum(power for pin, power in bus.items() if pin not in counted),
            "cross": cross_check(counts, rate, bits, seconds, period_ns),
        })
    return result


def cross_check(counts, rate, bits, seconds, period_ns):
    cycles = seconds * 1e9 / period_ns
    rows = []

    def exact(name, ours, theirs):
        rows.append((name, ours, theirs, ours, ours))

    exact("clk rising edges", counts["edges_high"] + counts["edges_low"], rate("clk")[0] * seconds / 2)
    exact("cycles with ce high", counts["edges_high"], rate("ce_in")[1] * cycles)
    for pin in ("ce_in", "we_in", "addr_in", "wd_in"):
        name = pin.removesuffix("_in")
        exact(f"{pin} toggles", counts[f"{name}_high"] + counts[f"{name}_low"],
              sum(rate(bit)[0] for bit in bits(pin)) * seconds)

    known = counts["rd_high"] + counts["rd_low"]
    unknown = counts["rd_unknown_high"] + counts["rd_unknown_low"]
    rows.append(("rd_out toggles", known + 0.5 * unknown, sum(rate(bit)[0] for bit in bits("rd_out")) * seconds,
                 known, known + unknown))
    return rows


def agrees(ours, theirs, low, high):
    if low != high:
        return low * (1 - PROBE_TOLERANCE_PCT / 100) <= theirs <= high * (1 + PROBE_TOLERANCE_PCT / 100)
    if theirs < 100:
        return abs(ours - theirs) <= 2
    return abs(percent(ours, theirs)) <= PROBE_TOLERANCE_PCT


# standard cells


def unit_of(instance):
    if "." in instance:
        head = instance.split(".", 1)[0]
        return "u_gate_*" if head.startswith("u_gate_") else head
    if instance.startswith("_"):
        return "_*_"
    found = re.match(r"[A-Za-z]+", instance)
    return found.group(0) if found else instance


def classify(rows, cells, netlist, sources, groups):
    clock = clock_nets(netlist, cells, sources)
    kinds = {}
    for instance, cell_name, *_ in rows:
        cell = cells.get(cell_name)
        if cell is None or cell.memory:
            continue
        outputs = netlist.outputs_of(cells, instance) if instance in netlist.cell else []
        if outputs and all(net in clock for net in outputs):
            kinds[instance] = "clock"
        elif cell.sequential:
            kinds[instance] = "sequential"
        else:
            kinds[instance] = "combinational"
    differ = []
    if groups is not None:
        for instance, kind in kinds.items():
            theirs = groups.get(instance, set())
            signoff = "clock" if "clock" in theirs else "sequential" if "sequential" in theirs else "combinational"
            if signoff != kind:
                differ.append((instance, kind, signoff))
    return kinds, differ


def hold_classes(rows, cells, netlist):
    classes = {}
    for instance, *_ in rows:
        if not instance.startswith("hold"):
            continue
        ends = set()
        seen = set()
        queue = netlist.outputs_of(cells, instance)
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for sink, pin in netlist.sinks.get(net, []):
                sink_cell = None if sink is None else netlist.cell[sink]
                if sink is None:
                    ends.add("output port")
                elif REPEATER.match(sink_cell):
                    queue += netlist.outputs_of(cells, sink)
                elif sink_cell in cells and cells[sink_cell].memory:
                    ends.add("SRAM input")
                elif SCAN_FLOP.match(sink_cell) and pin == "SI":
                    ends.add("scan input")
                else:
                    ends.add("functional")
        classes[instance] = ends.pop() if len(ends) == 1 else "mixed" if ends else "no sink"
    return classes


def macro_clocks(netlist, cells, leads):
    rows = []
    for instance, cell_name in sorted(netlist.cell.items()):
        if cell_name not in cells or not cells[cell_name].memory:
            continue

        # down from the gate
        net = netlist.pins[instance].get("clk")
        below = 0
        gate = None
        while net is not None:
            driver = netlist.driver.get(net, (None, None))[0]
            if driver is None:
                break
            if getattr(cells.get(netlist.cell[driver]), "clock_gate", False):
                gate = driver
                break
            below += 1
            inputs = netlist.inputs_of(cells, driver)
            net = inputs[0] if len(inputs) == 1 else None

        # up to the clock port
        tap = netlist.pins[gate].get("CLK") if gate else None
        levels = 0
        net = tap
        while net is not None:
            driver = netlist.driver.get(net, (None, None))[0]
            if driver is None:
                break
            levels += 1
            inputs = netlist.inputs_of(cells, driver)
            net = inputs[0] if len(inputs) == 1 else None
        rows.append((instance, gate or "none", below, tap or "none", levels, leads.get(instance)))
    return rows


# report


def table(header, rows, formats):
    text = [[str(item) if style is None else style.format(item) for item, style in zip(row, formats)]
            for row in rows]
    widths = [max([len(name)] + [len(row[index]) for row in text]) for index, name in enumerate(header)]

    def line(items):
        return "  ".join(item.ljust(width) if index == 0 else item.rjust(width)
                         for index, (item, width) in enumerate(zip(items, widths)))

    return "\n".join([line(header)] + [line(row) for row in text])


def split(args):
    run = args.run
    power_dir = run / "power"
    figures = read_figures(run)
    label = args.label or f"sign-off run {run.name}"
    seconds = figures["workload_ns"] * 1e-9
    command = need(run / "activity" / "run.log.cmd").read_text()
    found = re.search(r"\+period_ns=(\S+)", command)
    if not found:
        raise Unreadable(f"{run}/activity/run.log.cmd gives no +period_ns")
    period_ns = float(found.group(1))

    cells = read_liberty(liberty_files(power_dir))
    rows = read_instances(power_dir / "instances.tsv")
    unknown = sorted({cell for _, cell, *_ in rows if cell not in cells and not NO_POWER.match(cell)})
    if unknown:
        raise Unreadable(f"no Liberty cell for {', '.join(unknown[:5])}")
    rows = [row for row in rows if row[1] in cells]
    limits = tomllib.loads(need(args.limits).read_text())
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    probe = read_probe(args.probe)
    macros = tuple(f"{instance}." for instance, cell, *_ in rows if cells[cell].memory)
    activity = read_activity(run / "activity" / "activity.tcl", macros)
    consistent = True
    out = []

    # a. SRAM macros
    srams = macro_rows(rows, cells, activity, probe, macro_mw, seconds, period_ns)
    keys = ("clock_high", "clock_low", "input_high", "input_low", "rd_high", "rd_low", "leakage", "fixed", "total")
    body = [[item["instance"]] + [item[key] * MW for key in keys] for item in srams]
    body.append([f"all {len(srams)}"] + [sum(item[key] for item in srams) * MW for key in keys])
    out.append(f"SRAM macros, {label}, mW over the workload of {figures['workload_ns']:.2f} ns")
    out.append(table(["macro", "clk_ce_hi", "clk_ce_lo", "pins_ce_hi", "pins_ce_lo", "rd_ce_hi", "rd_ce_lo",
                      "leakage", "macro_mw", "total"], body, [None] + ["{:.4f}"] * 9))
    idle = sum(item["clock_low"] + item["input_low"] + item["rd_low"] for item in srams) * MW
    worst = max(abs(item["total"] - item["signoff_total"]) for item in srams) * MW
    macro_total = sum(item["total"] for item in srams) * MW
    reconciled = close(macro_total, figures["macro_power_mw"]) and worst < 1e-6
    consistent &= reconciled
    out.append(f"against power/instances.tsv and the limits' macro_mw: worst macro {worst:.1e} mW off, all "
               f"{macro_total:.3f} mW against report.json's {figures['macro_power_mw']:.3f} mW "
               f"({'equal' if reconciled else 'NOT EQUAL'})")
    left_out = sum(item["bus_left_out"] for item in srams) * MW
    if left_out:
        out.append(f"the power run gave the addr_in and wd_in buses no internal power; by Liberty they would add "
                   f"{left_out:.3f} mW")
    out.append(f"idle (ce low): clock {sum(item['clock_low'] for item in srams) * MW:.3f}, pins "
               f"{sum(item['input_low'] for item in srams) * MW:.4f}, rd_out "
               f"{sum(item['rd_low'] for item in srams) * MW:.4f}, all {idle:.3f} mW")
    out.append("")

    # probe against the run's activity
    out.append(f"probe against the activity of {label}; for rd_out the probe gives its known toggles and half "
               f"its changes to or from X, and the range that those changes allow")
    body = []
    disagreements = 0
    for item in srams:
        for name, ours, theirs, low, high in item["cross"]:
            good = agrees(ours, theirs, low, high)
            disagreements += not good
            span = "" if low == high else f"{low:.0f} to {high:.0f}"
            body.append([item["instance"], name, ours, theirs, percent(ours, theirs), span, "" if good else "NO"])
    out.append(table(["macro", "count", "probe", "sign-off", "diff_%", "range", "agrees"], body,
                     [None, None, "{:.0f}", "{:.1f}", "{:+.2f}", None, None]))
    ran = {counts["time_ns"] for counts in probe.values()}
    if any(abs(time - figures["workload_ns"]) > 1e-3 * figures["workload_ns"] for time in ran):
        out.append(f"the probe ran {sorted(ran)} ns and the workload {figures['workload_ns']} ns")
        consistent = False
    consistent &= disagreements == 0
    out.append(f"{disagreements} counts disagree (by more than {PROBE_TOLERANCE_PCT:g} %, by more than 2 below "
               f"100, or for rd_out outside the range)")
    out.append("")

    # b. standard cells
    netlist_path = args.netlist or run / "layout" / "final.v"
    netlist = read_netlist(netlist_path, cells)
    groups = read_groups(power_dir / "clocks.log")
    kinds, differ = classify(rows, cells, netlist, clock_ports(power_dir), groups)
    units = defaultdict(lambda: defaultdict(float))
    cell_count = defaultdict(int)
    leakage = defaultdict(float)
    for instance, cell_name, internal, switching, leak, total in rows:
        if instance in kinds:
            unit = unit_of(instance)
            units[unit][kinds[instance]] += total
            cell_count[unit] += 1
            leakage[kinds[instance]] += leak
    order = sorted(units, key=lambda unit: -sum(units[unit].values()))
    body = [[unit, cell_count[unit]] + [units[unit][kind] * MW for kind in CLASSES] + [sum(units[unit].values()) * MW]
            for unit in order if sum(units[unit].values()) > 0]
    totals = {kind: sum(units[unit][kind] for unit in units) * MW for kind in CLASSES}
    body.append(["all", sum(cell_count.values())] + [totals[kind] for kind in CLASSES] + [sum(totals.values())])
    out.append(f"standard cells by unit and class, {label}, mW (units without power left out)")
    out.append(table(["unit", "cells", *CLASSES, "total"], body, [None, "{:d}"] + ["{:.4f}"] * 4))
    matched = all(round(totals[kind], 3) == round(figures[f"{kind}_power_mw"], 3) for kind in CLASSES)
    consistent &= matched
    out.append("report.json: " + ", ".join(f"{kind} {figures[f'{kind}_power_mw']:.3f}" for kind in CLASSES)
               + f" mW ({'equal' if matched else 'NOT EQUAL'}); leakage in them "
               + ", ".join(f"{leakage[kind] * MW:.3f}" for kind in CLASSES) + " mW")
    if groups is None:
        out.append("power/clocks.log is missing, so the classes are not compared with the sign-off's groups")
    else:
        out.append(f"classes here against the groups of power/clocks.log: {len(differ)} instances differ")
        out += [f"  {instance}: {kind} here, {signoff} at sign-off" for instance, kind, signoff in differ[:10]]
    out.append("")

    # c. hold cells
    holds = hold_classes(rows, cells, netlist)
    by_class = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for instance, cell_name, internal, switching, leak, total in rows:
        if instance in holds:
            entry = by_class[holds[instance]]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leak
    body = [[kind, entry[0]] + [value * MW for value in entry[1:]] + [sum(entry[1:]) * MW]
            for kind, entry in sorted(by_class.items(), key=lambda pair: -pair[1][0])]
    body.append(["all", sum(entry[0] for entry in by_class.values())]
                + [sum(entry[index] for entry in by_class.values()) * MW for index in (1, 2, 3)]
                + [sum(sum(entry[1:]) for entry in by_class.values()) * MW])
    out.append(f"hold cells (hold*) by the endpoints they reach through buffers, {label}, mW")
    out.append(table(["endpoints", "cells", "internal", "switching", "leakage", "total"], body,
                     [None, "{:d}"] + ["{:.4f}"] * 4))
    out.append("")

    # macro clocks
    body = [[instance, gate, below, tap, levels, "" if lead is None else f"{lead:.1f}"]
            for instance, gate, below, tap, levels, lead in macro_clocks(netlist, cells, read_leads(args.sram_clocks))]
    out.append(f"SRAM clocks in {netlist_path}")
    out.append(table(["macro", "gate", "buffers_below", "tree_net_tapped", "levels_above", "lead_ps"], body,
                     [None, None, "{:d}", None, "{:d}", None]))
    out.append("")

    # d. target
    fixed = sum(item["fixed"] for item in srams) * MW
    sram_leakage = sum(item["leakage"] for item in srams) * MW
    active = sum(item["clock_high"] + item["input_high"] + item["rd_high"] for item in srams) * MW
    held = (leakage["sequential"] + leakage["clock"]) * MW
    floor = fixed + sram_leakage + active + figures["combinational_power_mw"] + held
    total = figures["power_mw"]
    rule = total - 0.9 * idle - 0.25 * (figures["sequential_power_mw"] + figures["clock_power_mw"])
    target = 60.0 if floor <= 60.0 else rule
    out.append(f"target, from {label}")
    out.append(table(["term", "mW"], [
        ["total", total],
        ["SRAM macro_mw of the limits", fixed],
        ["SRAM leakage", sram_leakage],
        ["SRAM in cycles with ce high", active],
        ["SRAM in cycles with ce low (idle)", idle],
        ["sequential", figures["sequential_power_mw"]],
        ["clock", figures["clock_power_mw"]],
        ["combinational", figures["combinational_power_mw"]],
        ["leakage of sequential and clock cells", held],
        ["floor: total less idle SRAM and all switching of sequential and clock cells", floor],
        ["rule: total - 0.9 x idle - 0.25 x (sequential + clock)", rule],
    ], [None, "{:.3f}"]))
    out.append(f"60 mW is {'within' if floor <= 60.0 else 'out of'} reach, so the target is {target:.1f} mW")
    if args.baseline:
        baseline = json.loads(need(args.baseline).read_text())
        verdict = "meets" if total <= baseline["target_mw"] else "misses"
        out.append(f"{total:.3f} mW {verdict} the target of {baseline['target_mw']:.1f} mW set by {baseline['label']}")

    print("\n".join(out))
    return {
        "label": label, "consistent": bool(consistent), "power_mw": total, "idle_mw": idle,
        "floor_mw": floor, "rule_mw": rule, "target_mw": target,
        "classes_mw": totals,
        "macros": {item["instance"]: {key: item[key] * MW for key in keys} for item in srams},
        "units": {unit: {kind: value * MW for kind, value in units[unit].items()} for unit in units},
        "holds": {kind: {"cells": entry[0], "internal_mw": entry[1] * MW, "switching_mw": entry[2] * MW}
                  for kind, entry in by_class.items()},
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off run folder, with report.json, power/ and activity/")
    parser.add_argument("--probe", type=Path, required=True, help="counts.tsv of the SRAM probe on the same RTL")
    parser.add_argument("--limits", type=Path, default=Path("signoff/serpens_csi.limits.toml"))
    parser.add_argument("--netlist", type=Path, help="final netlist (default: the run's layout/final.v)")
    parser.add_argument("--sram-clocks", type=Path, help="sram_clocks.txt of the clock tree stage")
    parser.add_argument("--label", help="name of the run in the headings")
    parser.add_argument("--baseline", type=Path, help="figures of an earlier split, whose target is judged")
    parser.add_argument("--json", type=Path, help="write the figures here")
    args = parser.parse_args()

    try:
        summary = split(args)
    except Unreadable as problem:
        print(f"POWER SPLIT FAIL {problem}")
        return 1
    if args.json:
        args.json.write_text(json.dumps(summary, indent=1) + "\n")
    print(f"POWER SPLIT {'PASS' if summary['consistent'] else 'FAIL'} {summary['power_mw']:.3f} mW")
    return 0 if summary["consistent"] else 1


if __name__ == "__main__":
    sys.exit(main())
