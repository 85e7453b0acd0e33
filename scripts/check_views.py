"""Checks the hand-off views of serpens_csi against each other, the die and the pin plan."""

import argparse
import fnmatch
import hashlib
import os
import re
import shutil
import sys
from pathlib import Path

CORNERS = ["ss", "tt", "ff"]
CLOCKS = ["clk", "apb_clk"]

# Clock of each synchronous port in the functional mode. The resets are asynchronous in operation,
# but the functional constraints budget both against their own domain's clock (half a period for
# rst_n, 5 ns for apb_rst_n), so their models must carry those checks as well.
DOMAINS = [
    ("est_*", "clk"),
    ("rpt_*", "clk"),
    ("rst_n", "clk"),
    ("apb_*", "apb_clk"),
    ("irq", "apb_clk"),
]

# Each scan chain runs on one clock, either of the two, and scan_in[i] and scan_out[i] share it
SCAN_PORTS = ["scan_in[*]", "scan_out[*]"]

# Inputs that no arc of a functional model may touch
UNTIMED_REASON_CASE = "held at 0 by case analysis in the functional mode"
UNTIMED_REASON_ADDRESS = "registers are word-aligned, so the two low address bits are never read"
UNTIMED_REASON_DATA = "a write-data bit that falls in no register field"
UNTIMED_INPUTS = {
    "scan_mode": UNTIMED_REASON_CASE,
    "scan_en": UNTIMED_REASON_CASE,
    "apb_paddr[0]": UNTIMED_REASON_ADDRESS,
    "apb_paddr[1]": UNTIMED_REASON_ADDRESS,
    **{f"apb_pwdata[{bit}]": UNTIMED_REASON_DATA for bit in (6, 7, 11, 12, 13, 14, 15, 21, 22, 23, 31)},
}

CHECK_TYPES = {"setup_rising", "hold_rising"}
OUTPUT_TYPES = {"rising_edge"}
CLOCK_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


class ParseError(Exception):
    pass


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = []

    def item(self, name, problems, detail):
        if problems:
            self.failed.append(name)
            print(f"FAIL {name}: {len(problems)} problem(s)")
            for problem in problems[:8]:
                print(f"     {problem}")
            if len(problems) > 8:
                print(f"     and {len(problems) - 8} more")
        else:
            self.passed += 1
            print(f"pass {name}: {detail}")


def bit_names(name, width, ranged):
    return [f"{name}[{bit}]" for bit in range(width)] if ranged else [name]


# Readers

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^([A-Z_][A-Z0-9_]*)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_def_die(path):
    units = None
    for line in open(path):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            if units is None or len(words) != 10:
                raise ParseError(f"{path}: DIEAREA before UNITS, or not one rectangle: {line.strip()}")
            return [float(words[index]) / units for index in (2, 3, 6, 7)]
        elif words[:1] == ["COMPONENTS"]:
            break
    raise ParseError(f"{path}: no DIEAREA ahead of COMPONENTS")


def read_netlist_ports(path, design):
    """Ports of the top module, as {name: (direction, width, ranged)}, from the module's header alone."""
    ports = {}
    listed = None
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            text = line.strip()
            if listed is None:
                match = re.match(rf"^module {re.escape(design)} \((.*)$", text)
                if match:
                    listed = []
                    text = match.group(1)
                elif text.startswith("module "):
                    raise ParseError(f"{path}:{number}: module other than {design} ahead of it")
                else:
                    continue
            if isinstance(listed, list):
                closing = text.endswith(");")
                listed += [name.strip() for name in text.rstrip(");").split(",") if name.strip()]
                if closing:
                    listed = set(listed)
                continue
            if not text:
                if ports:
                    break
                continue
            match = re.match(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);$", text)
            if not match:
                if ports and text.startswith("wire "):
                    break
                raise ParseError(f"{path}:{number}: not a port declaration: {text}")
            direction, high, low, name = match.groups()
            ranged = high is not None
            if ranged and int(low) != 0:
                raise ParseError(f"{path}:{number}: bus {name} does not end at bit 0")
            ports[name] = (direction, int(high) + 1 if ranged else 1, ranged)
    if not isinstance(listed, set):
        raise ParseError(f"{path}: no complete header of module {design}")
    if listed != set(ports):
        raise ParseError(f"{path}: port list and declarations differ: {sorted(listed ^ set(ports))[:5]}")
    return ports


def read_order(path):
    names = []
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if not re.match(r"^[A-Za-z_]\w*(\[\d+\])?$", text):
            raise ParseError(f"{path}:{number}: not a port name: {text}")
        names.append(text)
    if not names:
        raise ParseError(f"{path}: names no port")
    return names


def read_lef(path):
    """One macro of an abstract LEF. Every line must be one of the statements an abstract holds."""
    macro = None
    pin = None
    section = None
    layer = None
    ended = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        where = f"{path}:{number}"
        if not words or words[0].startswith("#"):
            continue
        if ended:
            raise ParseError(f"{where}: text after END LIBRARY")
        head = words[0]
        simple = words[-1] == ";"
        if macro is None:
            if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and simple:
                continue
            if words in (["UNITS"], ["END", "UNITS"]) or words[:2] == ["DATABASE", "MICRONS"]:
                continue
            if head == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "size": None, "class": None, "pins": {}, "obs": {}}
                continue
            if words == ["END", "LIBRARY"]:
                ended = True
                continue
        elif section is None:
            if head in ("FOREIGN", "ORIGIN", "SYMMETRY", "SITE") and simple:
                continue
            if head == "CLASS" and len(words) == 3:
                macro["class"] = words[1]
                continue
            if head == "SIZE" and len(words) == 5 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
                continue
            if head == "PIN" and len(words) == 2:
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                section = ("pin", words[1])
                continue
            if words == ["OBS"]:
                section = ("obs", None)
                layer = None
                continue
            if words == ["END", macro["name"]]:
                macro["done"] = True
                section = ("closed", None)
                continue
        elif section[0] == "pin":
            if head == "DIRECTION" and len(words) == 3:
                pin["direction"] = words[1]
                continue
            if head == "USE" and len(words) == 3:
                pin["use"] = words[1]
                continue
            if head == "SHAPE" and simple:
                continue
            if words == ["PORT"]:
                section = ("port", section[1])
                layer = None
                continue
            if words == ["END", section[1]]:
                section = None
                continue
        elif section[0] in ("port", "obs"):
            if head == "LAYER" and len(words) == 3:
                layer = words[1]
                continue
            if head == "RECT" and len(words) == 6 and simple and layer:
                rect = tuple(float(value) for value in words[1:5])
                if section[0] == "port":
                    pin["shapes"].append((layer, rect))
                else:
                    macro["obs"].setdefault(layer, []).append(rect)
                continue
            if words == ["END"]:
                section = ("pin", section[1]) if section[0] == "port" else None
                continue
        elif section[0] == "closed" and words == ["END", "LIBRARY"]:
            ended = True
            continue
        raise ParseError(f"{where}: not understood: {line.strip()}")
    if not ended or macro is None or not macro.get("done"):
        raise ParseError(f"{path}: no complete MACRO and END LIBRARY")
    return macro


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = []
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


def liberty_tokens(path):
    text = open(path).read()
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ParseError(f"{path}:{line}: not understood: {text[position:position + 40]!r}")
        token = match.group(0)
        if not (token[0].isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    return tokens


def read_liberty(path):
    """The library group of a Liberty file; every statement must be an attribute, a complex attribute or a group."""
    tokens = liberty_tokens(path)
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise ParseError(f"{path}: ends inside a statement")
        token, line = tokens[index]
        if expected is not None and token != expected:
            raise ParseError(f"{path}:{line}: expected {expected!r}, found {token!r}")
        index += 1
        return token, line

    def word(token, line):
        if token in ("(", ")", "{", "}", ":", ";", ","):
            raise ParseError(f"{path}:{line}: expected a name or value, found {token!r}")
        return token.strip('"')

    def statements(group):
        while True:
            token, line = take()
            if token == "}":
                return
            name = word(token, line)
            separator, line = take()
            if separator == ":":
                value = word(*take())
                take(";")
                group.attributes[name] = value
            elif separator == "(":
                args = []
                while True:
                    token, line = take()
                    if token == ")":
                        break
                    if token == ",":
                        continue
                    args.append(word(token, line))
                token, line = take()
                if token == "{":
                    child = Group(name, args)
                    group.groups.append(child)
                    statements(child)
                elif token == ";":
                    group.complex.append((name, args))
                else:
                    raise ParseError(f"{path}:{line}: expected '{{' or ';' after {name}(...), found {token!r}")
            else:
                raise ParseError(f"{path}:{line}: expected ':' or '(' after {name}, found {separator!r}")

    take("library")
    take("(")
    name = word(*take())
    take(")")
    take("{")
    library = Group("library", [name])
    statements(library)
    if index != len(tokens):
        raise ParseError(f"{path}:{tokens[index][1]}: text after the library group")
    return library


def liberty_pins(library, design, path):
    """{bit: (direction, [timing groups])}, {bus: width} and the supply pin names of the design's cell."""
    cells = [cell for cell in library.find("cell") if cell.args == [design]]
    if len(cells) != 1:
        raise ParseError(f"{path}: no single cell {design}")
    cell = cells[0]
    types = {}
    for kind in library.find("type"):
        attributes = kind.attributes
        try:
            width, high, low = (int(attributes[key]) for key in ("bit_width", "bit_from", "bit_to"))
        except (KeyError, ValueError):
            raise ParseError(f"{path}: type {kind.args} has no bit_width, bit_from and bit_to")
        types[kind.args[0]] = (width, high, low)
    pins = {}
    buses = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = (group.attributes.get("direction"), group.find("timing"))
        elif group.kind == "bus":
            bus = group.args[0]
            kind = types.get(group.attributes.get("bus_type"))
            if kind is None:
                raise ParseError(f"{path}: bus {bus} has no known bus_type")
            if kind[0] != abs(kind[1] - kind[2]) + 1 or min(kind[1], kind[2]) != 0:
                raise ParseError(f"{path}: bus {bus} is not numbered from 0 to its width")
            buses[bus] = kind[0]
            for member in group.find("pin"):
                direction = member.attributes.get("direction", group.attributes.get("direction"))
                pins[member.args[0]] = (direction, member.find("timing"))
        elif group.kind not in ("pg_pin", "leakage_power", "internal_power"):
            raise ParseError(f"{path}: cell {design} holds an unknown group {group.kind}")
    supplies = [group.args[0] for group in cell.find("pg_pin")]
    return pins, buses, supplies


def first_value(group):
    values = [args for name, args in group.complex if name == "values"]
    if not values:
        raise ParseError(f"table {group.kind} without values")
    return float(values[0][0].split(",")[0])


def read_manifest(path):
    lines = open(path).read().splitlines()
    if len(lines) < 2 or not re.match(r"^# .* from commit [0-9a-f]{40}( modified)?$", lines[0]) \
            or lines[1] != "file\tbytes\tsha256":
        raise ParseError(f"{path}: no commit line and column header")
    entries = {}
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[1].isdigit() or not re.match(r"^[0-9a-f]{64}$", fields[2]):
            raise ParseError(f"{path}:{number}: not a file, size and checksum: {line}")
        entries[fields[0]] = (int(fields[1]), fields[2])
    return entries


HASHES = {}


def sha256(path):
    real = os.path.realpath(path)
    key = (real, os.path.getsize(real), os.path.getmtime(real))
    if key not in HASHES:
        digest = hashlib.sha256()
        with open(real, "rb") as data:
            for block in iter(lambda: data.read(1 << 22), b""):
                digest.update(block)
        HASHES[key] = digest.hexdigest()
    return HASHES[key]


# Checks

def view_names(design):
    return {
        "gds": f"{design}.gds",
        "lef": f"{design}.lef",
        "netlist": f"{design}.v",
        **{f"lib_{corner}": f"{design}_{corner}.lib" for corner in CORNERS},
        **{f"spef_{corner}": f"{design}_{corner}.spef" for corner in CORNERS},
        "sdc_func": f"{design}_func.sdc",
        "sdc_shift": f"{design}_shift.sdc",
        "estimator": "estimator.order",
        "encoder": "uci_encoder.order",
    }


def matches(name, pattern):
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))


def domain_of(port):
    for pattern, clock in DOMAINS:
        if matches(port, pattern):
            return clock
    return None


def layer_number(name):
    match = re.match(r"^M(\d+)$", name)
    if not match:
        raise ParseError(f"not a metal layer: {name}")
    return int(match.group(1))


def check_manifest(report, views, names):
    problems = []
    entries = read_manifest(views / "manifest.txt")
    for name in names.values():
        if name not in entries:
            problems.append(f"{name} is not in the manifest")
    for name, (size, digest) in entries.items():
        path = views / name
        if not path.exists():
            problems.append(f"{name} is listed but missing")
        elif path.stat().st_size != size or sha256(path) != digest:
            problems.append(f"{name} differs from its manifest entry")
    report.item("manifest", problems, f"{len(entries)} files with their sizes and checksums")


def check_ports(report, ports, lef, libraries, orders):
    problems = []
    bits = {}
    for name, (direction, width, ranged) in ports.items():
        for bit in bit_names(name, width, ranged):
            bits[bit] = direction

    lef_bits = {name: pin["direction"].lower() for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}
    for source, found in [("LEF", lef_bits)] + [(f"{corner.upper()} Liberty", {bit: direction for bit, (direction, _) in
                                                 pins.items()}) for corner, (pins, _, _) in libraries.items()]:
        for bit in sorted(set(bits) - set(found)):
            problems.append(f"{source} lacks {bit}")
        for bit in sorted(set(found) - set(bits)):
            problems.append(f"{source} has {bit}, which the netlist lacks")
        for bit in sorted(set(bits) & set(found)):
            if found[bit] != bits[bit]:
                problems.append(f"{source} gives {bit} as {found[bit]}, the netlist as {bits[bit]}")

    for corner, (_, buses, _) in libraries.items():
        for name, (_, width, ranged) in ports.items():
            if ranged and buses.get(name) != width:
                problems.append(f"{corner.upper()} Liberty: bus {name} is {buses.get(name)} bits wide, the netlist's {width}")
        for name in buses:
            if name not in ports or not ports[name][2]:
                problems.append(f"{corner.upper()} Liberty: bus {name} is no bus of the netlist")

    lef_supplies = sorted(name for name, pin in lef["pins"].items() if pin["use"] != "SIGNAL")
    for corner, (_, _, supplies) in libraries.items():
        if sorted(supplies) != lef_supplies:
            problems.append(f"{corner.upper()} Liberty supplies {sorted(supplies)}, LEF supplies {lef_supplies}")

    listed = [name for order in orders.values() for name in order]
    for name in listed:
        if name not in bits:
            problems.append(f"order files name {name}, which the netlist lacks")
    if len(set(listed)) != len(listed):
        problems.append("order files name a port twice")
    for name, (_, width, ranged) in ports.items():
        named = [bit for bit in bit_names(name, width, ranged) if bit in listed]
        if named and len(named) != width:
            problems.append(f"order files name {len(named)} of the {width} bits of {name}")

    report.item("ports", problems, f"{len(bits)} port bits agree in the netlist, the LEF, {len(libraries)} Liberty "
                f"files and the order files ({len(listed)} south pins)")


def check_lef(report, lef, die, design, settings, orders):
    problems = []
    width, height = die[2] - die[0], die[3] - die[1]
    if lef["name"] != design or lef["class"] != "BLOCK":
        problems.append(f"macro {lef['name']} of class {lef['class']}, not BLOCK {design}")
    if lef["size"] is None or any(abs(a - b) > 0.0005 for a, b in zip(lef["size"], (width, height))):
        problems.append(f"size {lef['size']}, die {width:.3f} x {height:.3f}")

    top_routing = layer_number(settings["MAX_ROUTING_LAYER"])
    top_supply = layer_number(settings["TOP_SUPPLY_LAYER"])
    routing_layers = [f"M{level}" for level in range(1, top_routing + 1)]
    mesh_layers = [f"M{level}" for level in range(top_routing + 1, top_supply + 1)]
    full = (0.0, 0.0, width, height)
    for layer in routing_layers:
        if not any(all(abs(a - b) < 0.0005 for a, b in zip(rect, full)) for rect in lef["obs"].get(layer, [])):
            problems.append(f"no obstruction over the whole block on {layer}")
    for layer in sorted(set(lef["obs"]) - set(routing_layers)):
        problems.append(f"obstruction on {layer}, above the routing layers")

    supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] != "SIGNAL"}
    if sorted(pin["use"] for pin in supplies.values()) != ["GROUND", "POWER"]:
        problems.append(f"supply pins {sorted((name, pin['use']) for name, pin in supplies.items())}, not one POWER and one GROUND")
    for name, pin in supplies.items():
        layers = sorted({layer for layer, _ in pin["shapes"]}, key=layer_number)
        if layers != mesh_layers:
            problems.append(f"supply {name} on {layers}, not on the mesh layers {mesh_layers}")

    south_order = orders["estimator"] + orders["encoder"]
    south_layer = settings["PIN_LAYER_SOUTH"]
    west_layer = settings["PIN_LAYER_WEST"]
    south = []
    west = []
    for name, pin in lef["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        if len(pin["shapes"]) != 1:
            problems.append(f"{name} has {len(pin['shapes'])} shapes")
            continue
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        if name in south_order:
            if layer != south_layer or y0 != 0.0 or x0 < 0 or x1 > width:
                problems.append(f"{name} on {layer} at ({x0}, {y0}), not on the south edge on {south_layer}")
            south.append(((x0 + x1) / 2, name))
        else:
            if layer != west_layer or x0 != 0.0 or y0 < 0 or y1 > height:
                problems.append(f"{name} on {layer} at ({x0}, {y0}), not on the west edge on {west_layer}")
            west.append(((y0 + y1) / 2, name))
    placed = [name for _, name in sorted(south)]
    if placed != south_order:
        wrong = next((index for index, (a, b) in enumerate(zip(placed, south_order)) if a != b), len(placed))
        problems.append(f"south pins west to east differ from the order files at place {wrong}: "
                        f"{placed[wrong:wrong + 3]} for {south_order[wrong:wrong + 3]}")
    for edge, pins in (("south", south), ("west", west)):
        centres = [centre for centre, _ in pins]
        if len(set(centres)) != len(centres):
            problems.append(f"two {edge} pins share a place")

    report.item("lef", problems, f"{width:.3f} x {height:.3f} um as the DEF's die; {len(south)} pins south on "
                f"{south_layer} in the order files' order, {len(west)} west on {west_layer}; supplies on "
                f"{' '.join(mesh_layers)}; obstructions on {routing_layers[0]} to {routing_layers[-1]}")


def check_arcs(report, corner, pins):
    problems = []
    counts = {"setup and hold": 0, "clock-to-output": 0, "untimed": 0}
    scan_clocks = {}
    for bit, (direction, timings) in sorted(pins.items()):
        arcs = set()
        for timing in timings:
            kind = timing.attributes.get("timing_type")
            related = timing.attributes.get("related_pin", bit if kind in CLOCK_TYPES else None)
            if kind in CLOCK_TYPES and (bit not in CLOCKS or related != bit):
                problems.append(f"{bit}: clock arc {kind} related to {related}")
                continue
            if related not in CLOCKS:
                problems.append(f"{bit}: arc {kind} related to {related}, not to a clock port")
                continue
            if kind not in CHECK_TYPES | OUTPUT_TYPES | CLOCK_TYPES:
                problems.append(f"{bit}: arc of unexpected type {kind} from {related}")
                continue
            arcs.add((related, kind))
        kinds = {kind for _, kind in arcs}
        clocks = {related for related, kind in arcs if kind not in CLOCK_TYPES}
        if bit in CLOCKS:
            if not kinds or not kinds <= CLOCK_TYPES or {related for related, _ in arcs} != {bit}:
                problems.append(f"clock {bit}: arcs {sorted(arcs)}")
            continue
        if bit in UNTIMED_INPUTS:
            if arcs:
                problems.append(f"{bit} is listed as untimed ({UNTIMED_INPUTS[bit]}) but has {sorted(arcs)}")
            counts["untimed"] += 1
            continue
        if any(matches(bit, pattern) for pattern in SCAN_PORTS):
            chain = bit.split("[")[1]
            if len(clocks) == 1:
                scan_clocks.setdefault(chain, {})[bit] = next(iter(clocks))
            expected = clocks if len(clocks) == 1 else None
        else:
            expected = {domain_of(bit)} if domain_of(bit) else None
        if expected is None or clocks != expected:
            problems.append(f"{bit} ({direction}): arcs to {sorted(clocks) or 'no clock'}, expected one clock "
                            f"{sorted(expected) if expected else '(none known)'}")
            continue
        wanted = CHECK_TYPES if direction == "input" else OUTPUT_TYPES
        if kinds != wanted:
            problems.append(f"{bit} ({direction}): arcs {sorted(kinds)}, expected {sorted(wanted)}")
            continue
        counts["setup and hold" if direction == "input" else "clock-to-output"] += 1
    for chain, found in sorted(scan_clocks.items()):
        if len(found) != 2 or len(set(found.values())) != 1:
            problems.append(f"scan chain {chain}: ports and clocks {found}, not one clock for both ends")
    for bit in UNTIMED_INPUTS:
        if bit not in pins:
            problems.append(f"{bit} is listed as untimed but is not a pin")
    report.item(f"arcs {corner.upper()}", problems, f"{counts['setup and hold']} inputs with setup and hold, "
                f"{counts['clock-to-output']} outputs with clock-to-output, {counts['untimed']} untimed as listed")


def output_delays(pins):
    """{(output, clock, sdf_cond, table): first value} of every clock-to-output arc."""
    delays = {}
    for bit, (direction, timings) in pins.items():
        if direction != "output":
            continue
        for timing in timings:
            if timing.attributes.get("timing_type") not in OUTPUT_TYPES:
                continue
            for table in timing.groups:
                if table.kind in ("cell_rise", "cell_fall"):
                    key = (bit, timing.attributes.get("related_pin"), timing.attributes.get("sdf_cond", ""), table.kind)
                    delays[key] = first_value(table)
    return delays


def check_corners(report, libraries, headers):
    problems = []
    voltages = []
    for corner in CORNERS:
        try:
            voltages.append(float(headers[corner].attributes["nom_voltage"]))
        except (KeyError, ValueError):
            problems.append(f"{corner.upper()} Liberty has no nom_voltage")
    if len(voltages) == len(CORNERS) and not voltages[0] < voltages[1] < voltages[2]:
        problems.append(f"supply voltages {voltages} do not rise from SS to TT to FF")

    slow = output_delays(libraries["ss"][0])
    fast = output_delays(libraries["ff"][0])
    typical = output_delays(libraries["tt"][0])
    if not slow or set(slow) != set(fast) or set(slow) != set(typical):
        problems.append(f"clock-to-output tables differ in number between corners: SS {len(slow)}, "
                        f"TT {len(typical)}, FF {len(fast)}")
    for key in sorted(set(slow) & set(fast)):
        if fast[key] >= slow[key]:
            problems.append(f"{key[0]} from {key[1]} ({key[3]}{', ' + key[2] if key[2] else ''}): "
                            f"FF {fast[key]} ps, not below SS {slow[key]} ps")
    worst = max((fast[key] / slow[key] for key in set(slow) & set(fast)), default=0)
    ranges = " ".join(f"{name} {min(table.values()):.1f} to {max(table.values()):.1f}"
                      for name, table in (("SS", slow), ("TT", typical), ("FF", fast)) if table)
    report.item("corners", problems, f"nominal supply {' '.join(f'{v:.2f}' for v in voltages)} V; clock-to-output "
                f"at the smallest slew and load, ps: {ranges}; FF at most {worst:.2f} of SS")


def run_checks(views, def_path, design, settings_path):
    report = Report()
    names = view_names(design)

    def guarded(name, action):
        try:
            return action()
        except (ParseError, OSError, ValueError, KeyError) as error:
            report.item(name, [str(error)], "")
            return None

    guarded("manifest", lambda: check_manifest(report, views, names))
    settings = guarded("settings", lambda: read_settings(settings_path))
    die = guarded("die", lambda: read_def_die(def_path))
    ports = guarded("netlist", lambda: read_netlist_ports(views / names["netlist"], design))
    lef = guarded("lef file", lambda: read_lef(views / names["lef"]))
    orders = {}
    for key in ("estimator", "encoder"):
        orders[key] = guarded(f"order file {names[key]}", lambda key=key: read_order(views / names[key]))
    libraries = {}
    headers = {}
    for corner in CORNERS:
        library = guarded(f"Liberty {corner.upper()}", lambda corner=corner: read_liberty(views / names[f"lib_{corner}"]))
        if library is not None:
            headers[corner] = library
            libraries[corner] = guarded(f"Liberty {corner.upper()} cell",
                                        lambda library=library, corner=corner: liberty_pins(
                                            library, design, views / names[f"lib_{corner}"]))

    read = all(value is not None for value in [settings, die, ports, lef, *orders.values()]) \
        and len(libraries) == len(CORNERS) and all(value is not None for value in libraries.values())
    if read:
        guarded("ports", lambda: check_ports(report, ports, lef, libraries, orders))
        guarded("lef", lambda: check_lef(report, lef, die, design, settings, orders))
        for corner in CORNERS:
            guarded(f"arcs {corner.upper()}", lambda corner=corner: check_arcs(report, corner, libraries[corner][0]))
        guarded("corners", lambda: check_corners(report, libraries, headers))
    else:
        report.item("views read", ["a file above could not be read, so the views were not compared"], "")
    print(f"views: {report.passed} passed, {len(report.failed)} failed")
    return report


# Self-test: copies of the views with one fault each

def group_span(text, opening):
    start = text.index(opening)
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return start, position + 1
    raise ValueError(f"unclosed group {opening}")


def move_pin(text, name, dy):
    block = re.search(rf"  PIN {re.escape(name)}\n.*?  END {re.escape(name)}\n", text, re.S)
    rect = re.search(r"RECT  (\S+) (\S+) (\S+) (\S+) ;", block.group(0))
    x0, y0, x1, y1 = (float(value) for value in rect.groups())
    moved = block.group(0).replace(rect.group(0), f"RECT  {x0:g} {y0 + dy:g} {x1:g} {y1 + dy:g} ;")
    return text.replace(block.group(0), moved)


def swap_pins(text, first, second):
    rects = {}
    for name in (first, second):
        block = re.search(rf"  PIN {re.escape(name)}\n.*?  END {re.escape(name)}\n", text, re.S)
        rects[name] = (block.group(0), re.search(r"RECT .*;", block.group(0)).group(0))
    for name, other in ((first, second), (second, first)):
        text = text.replace(rects[name][0], rects[name][0].replace(rects[name][1], rects[other][1]))
    return text


def drop_arc(text, pin, kind):
    start, end = group_span(text, f'pin("{pin}")')
    block = text[start:end]
    timing = block.rindex("timing()", 0, block.index(f"timing_type : {kind};"))
    timing_end = timing + group_span(block[timing:], "timing()")[1]
    return text[:start] + block[:timing] + block[timing_end:] + text[end:]


def slow_outputs_into_fast(slow_text, fast_text, pin):
    start, end = group_span(slow_text, f'pin("{pin}")')
    fast_start, fast_end = group_span(fast_text, f'pin("{pin}")')
    return fast_text[:fast_start] + slow_text[start:end] + fast_text[fast_end:]


def self_test(views, def_path, design, settings_path, work):
    names = view_names(design)
    small = [names[key] for key in ("lef", "lib_ss", "lib_tt", "lib_ff", "estimator", "encoder")] + ["manifest.txt"]

    def fresh(case):
        folder = work / case
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        for name in names.values():
            if name not in small:
                (folder / name).symlink_to(os.path.realpath(views / name))
        for name in small:
            shutil.copy(views / name, folder / name)
        return folder

    def edit(folder, name, change):
        path = folder / name
        path.write_text(change(path.read_text()))
        lines = (folder / "manifest.txt").read_text().splitlines()
        lines = [f"{name}\t{path.stat().st_size}\t{sha256(path)}" if line.startswith(name + "\t") else line
                 for line in lines]
        (folder / "manifest.txt").write_text("\n".join(lines) + "\n")

    lef = names["lef"]
    cases = [
        ("pin off its edge", "lef", lambda folder: edit(folder, lef, lambda text: move_pin(text, "rpt_valid", 1.0))),
        ("two south pins swapped", "lef",
         lambda folder: edit(folder, lef, lambda text: swap_pins(text, "est_data[3]", "est_data[4]"))),
        ("a pin missing from the LEF", "ports",
         lambda folder: edit(folder, lef, lambda text: re.sub(r"  PIN scan_out\[15\]\n.*?  END scan_out\[15\]\n", "",
                                                               text, flags=re.S))),
        ("setup arc of est_data[5] removed at SS", "arcs SS",
         lambda folder: edit(folder, names["lib_ss"], lambda text: drop_arc(text, "est_data[5]", "setup_rising"))),
        ("slow clock-to-output in the FF model", "corners",
         lambda folder: edit(folder, names["lib_ff"], lambda text: slow_outputs_into_fast(
             (views / names["lib_ss"]).read_text(), text, "est_ready"))),
        ("a line the parser does not know", "Liberty TT",
         lambda folder: edit(folder, names["lib_tt"], lambda text: text.replace("\n  cell (", "\n  oops\n  cell (", 1))),
        ("an order file missing", "manifest", lambda folder: (folder / names["encoder"]).unlink()),
    ]

    failures = 0
    print("=== clean copy")
    if run_checks(fresh("clean"), def_path, design, settings_path).failed:
        print("self-test: the clean copy fails")
        failures += 1
    for case, expected, damage in cases:
        folder = fresh(re.sub(r"\W+", "_", case))
        damage(folder)
        print(f"=== {case}")
        failed = run_checks(folder, def_path, design, settings_path).failed
        caught = expected in failed
        print(f"self-test: {case}: {'caught by ' + expected if caught else 'NOT caught, failed: ' + str(failed)}")
        failures += not caught
    print(f"self-test: {len(cases) + 1 - failures} passed, {failures} failed")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--design", default="serpens_csi")
    parser.add_argument("--settings", type=Path, required=True)
    parser.add_argument("--self-test", type=Path, metavar="FOLDER",
                        help="check copies of the views with one fault each, made in FOLDER; each must fail")
    args = parser.parse_args()
    if args.self_test:
        return 1 if self_test(args.views, args.def_path, args.design, args.settings, args.self_test) else 0
    return 1 if run_checks(args.views, args.def_path, args.design, args.settings).failed else 0


if __name__ == "__main__":
    sys.exit(main())
