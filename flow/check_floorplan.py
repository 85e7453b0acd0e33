"""Holds the placed serpens_csi to its floorplan and scan targets: utilization, keep-outs, pin sides and order,
macro orientation, routing layers and scan chains. Exits 1 on any violation, or when a check cannot run."""

import argparse
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

# DEF orientations by the flips they apply to a master
FLIPS = {"N": (False, False), "FN": (True, False), "FS": (False, True), "S": (True, True)}
TOLERANCE = 0.01


def read_settings(path):
    """Plain NAME = value lines of a make file, $(NAME) expanded from earlier lines and the environment."""
    values = {}

    def expand(text):
        return re.sub(r"\$\((\w+)\)", lambda match: values.get(match.group(1), os.environ.get(match.group(1), "")), text)

    for line in open(path):
        match = re.match(r"^([A-Z_][A-Z0-9_]*)\s*(\?=|:=|=)\s*(.*?)\s*$", line)
        if match:
            name, kind, text = match.groups()
            if kind == "?=" and (name in values or name in os.environ):
                values.setdefault(name, os.environ.get(name))
                continue
            values[name] = expand(text)
    return values


def read_lef(paths):
    """Size, class and pin directions and centres of every master."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL", "rects": []}
            elif pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                masters[name]["pins"][pin]["use"] = words[1]
            elif pin and words[0] == "RECT":
                masters[name]["pins"][pin]["rects"].append([float(value) for value in words[1:5]])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        found[name] = match.group(1) if match else ""
    return found


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    parts = sections(text)

    components = {}
    for statement in parts["COMPONENTS"].split(";"):
        match = re.search(r"- (\S+) (\S+)", statement)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components[match.group(1)] = {
            "master": match.group(2),
            "place": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for statement in parts["PINS"].split(";"):
        match = re.search(r"- (\S+) \+ NET (\S+)", statement)
        if not match or "+ SPECIAL" in statement:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not layer or not place:
            pins[match.group(1).replace("\\", "")] = None
            continue
        x, y = (float(value) / units for value in place.groups()[:2])
        x0, y0, x1, y1 = (float(value) / units for value in layer.groups()[1:])
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        pins[match.group(1).replace("\\", "")] = {"layer": layer.group(1), "net": match.group(2),
                                                  "direction": direction.group(1) if direction else "",
                                                  "box": (x + x0, y + y0, x + x1, y + y1)}

    nets = {}
    wiring_layers = set()
    for statement in parts["NETS"].split(";\n"):
        match = re.search(r"- (\S+)", statement)
        if not match:
            continue
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        wiring_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (M\d+)", statement))
    supply_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED) (M\d+)", parts["SPECIALNETS"]))

    blockages = []
    for statement in parts["BLOCKAGES"].split(";"):
        match = re.search(r"- PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement, re.S)
        if match:
            blockages.append({"soft": "SOFT" in match.group(1),
                              "box": [float(value) / units for value in match.groups()[1:]]})
    return {"die": die, "components": components, "pins": pins, "nets": nets, "wiring_layers": wiring_layers,
            "supply_layers": supply_layers, "blockages": blockages}


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    x, y = component["place"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    """Shared area of two boxes, where they share more than a rounding error in both directions."""
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > TOLERANCE and height > TOLERANCE else 0.0


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ValueError(f"not a metal layer: {name}")
    return int(match.group(1))


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:28s} {detail}")
        if not ok:
            self.failures += 1


def utilization(design, masters, core):
    cells = 0.0
    macros = 0.0
    for component in design["components"].values():
        width, height = masters[component["master"]]["size"]
        if masters[component["master"]]["class"] == "BLOCK":
            macros += width * height
        else:
            cells += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return 100.0 * (cells + macros) / core_area, cells, macros


def check_utilization(report, placed, swapped, masters, plan, settings):
    core = plan["core"]
    target = float(settings["CORE_UTILIZATION"])
    tolerance = float(settings["UTILIZATION_TOLERANCE"])
    after_swap, cells, macros = utilization(swapped, masters, core)
    figures = f"{after_swap:.2f}% (cells and taps {cells:.0f} um2, macros {macros:.0f} um2)"
    # With the outline frozen, a netlist that needs less area than the one that sized it leaves room
    # to spare, and only the upper side of the sizing holds.
    if settings.get("DIE_SIZE", "").strip():
        report.item(after_swap <= target + tolerance, "utilization after swap",
                    f"{figures}, at most {target + tolerance:g} in the frozen outline sized for {target:g}")
    else:
        report.item(abs(after_swap - target) <= tolerance, "utilization after swap",
                    f"{figures}, target {target:g} +- {tolerance:g}")
    after_place, cells, _ = utilization(placed, masters, core)
    limit = float(settings["PLACED_UTILIZATION_MAX"])
    report.item(after_place <= limit, "utilization after placement", f"{after_place:.2f}% (cells {cells:.0f} um2), at most {limit:g}")
    report.item(all(abs(a - b) < TOLERANCE for a, b in zip(placed["die"], plan["die"])), "die", f"{placed['die']} as planned")
    width = placed["die"][2] - placed["die"][0]
    height = placed["die"][3] - placed["die"][1]
    aspect = float(settings["DIE_ASPECT"])
    report.item(width > height and abs(width / height - aspect) < 0.02, "die aspect", f"{width / height:.3f}, wide side south")


def check_keepouts(report, design, masters, plan, settings):
    halo = float(settings["MACRO_HALO"])
    core = plan["core"]
    macros = {name: box_of(component, masters) for name, component in design["components"].items()
              if masters[component["master"]]["class"] == "BLOCK"}
    cells = [(name, box_of(component, masters)) for name, component in design["components"].items()
             if masters[component["master"]]["class"] != "BLOCK"]

    unplaced = [name for name, component in design["components"].items() if component["place"] is None]
    report.item(not unplaced, "every instance placed", f"{len(unplaced)} unplaced" + (f", such as {unplaced[0]}" if unplaced else ""))

    outside = [name for name, box in macros.items()
               if box[0] < core[0] - TOLERANCE or box[1] < core[1] - TOLERANCE or box[2] > core[2] + TOLERANCE or box[3] > core[3] + TOLERANCE]
    report.item(not outside, "macros inside the core", f"{len(macros)} macros" + (f", {outside[0]} outside" if outside else ""))
    names = sorted(macros)
    touching = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(macros[a], macros[b]) > 0]
    report.item(not touching, "macros apart", "no overlap" if not touching else f"{touching[0]} overlap")

    # Cells in macro halos, found through a coarse grid of the macros' halo boxes
    grid = 20.0
    buckets = defaultdict(list)
    for name, box in macros.items():
        halo_box = grow(box, halo - TOLERANCE)
        for gx in range(int(halo_box[0] // grid), int(halo_box[2] // grid) + 1):
            for gy in range(int(halo_box[1] // grid), int(halo_box[3] // grid) + 1):
                buckets[(gx, gy)].append(halo_box)
    intruders = []
    for name, box in cells:
        for halo_box in buckets.get((int(box[0] // grid), int(box[1] // grid)), []):
            if overlap(box, halo_box) > 0:
                intruders.append(name)
                break
    report.item(not intruders, "macro halos clear", f"{halo:g} um around each macro, {len(intruders)} cells inside"
                + (f", such as {intruders[0]}" if intruders else ""))

    # Pin channels: each keeps its soft blockage, and only repair buffers sit there
    limit = float(settings["CHANNEL_DENSITY_MAX"])
    for channel in plan["channels"]:
        box = channel["box"]
        covered = any(blockage["soft"] and all(abs(a - b) < TOLERANCE for a, b in zip(blockage["box"], box))
                      for blockage in design["blockages"])
        area = (box[2] - box[0]) * (box[3] - box[1])
        used = sum(overlap(cell_box, box) for _, cell_box in cells)
        label = f"{channel['row']} channel x {box[0]:.1f}-{box[2]:.1f}"
        report.item(covered and used / area <= limit, label,
                    f"soft blockage {'present' if covered else 'missing'}, cells {100 * used / area:.1f}% of it, at most {100 * limit:g}%")


def check_pins(report, design, settings):
    die = design["die"]
    middle = (die[0] + die[2]) / 2
    pins = design["pins"]

    def side(name):
        pin = pins.get(name)
        if pin is None:
            return None
        x0, y0, x1, y1 = pin["box"]
        sides = {"west": x0 <= die[0] + TOLERANCE, "east": x1 >= die[2] - TOLERANCE,
                 "south": y0 <= die[1] + TOLERANCE, "north": y1 >= die[3] - TOLERANCE}
        touched = [edge for edge, hit in sides.items() if hit]
        return touched[0] if len(touched) == 1 else None

    ordered = set()
    for key, half in (("ESTIMATOR_ORDER", "west"), ("UCI_ENCODER_ORDER", "east")):
        order = [line.strip() for line in open(settings[key]) if line.strip() and not line.startswith("#")]
        ordered.update(order)
        missing = [name for name in order if name not in pins or pins[name] is None]
        wrong_side = [name for name in order if name not in missing and side(name) != "south"]
        centres = [(pins[name]["box"][0] + pins[name]["box"][2]) / 2 for name in order if name not in missing]
        wrong_half = [name for name, x in zip(order, centres) if (x >= middle) == (half == "west")]
        rising = all(b > a for a, b in zip(centres, centres[1:]))
        report.item(not missing and not wrong_side and not wrong_half and rising,
                    f"pins of {os.path.basename(settings[key])}",
                    f"{len(order)} pins south, {half} half, in file order" if not (missing or wrong_side or wrong_half or not rising)
                    else f"missing {missing[:3]}, off the south edge {wrong_side[:3]}, off the {half} half {wrong_half[:3]}, "
                         f"{'in order' if rising else 'out of order'}")

    others = [name for name in pins if name not in ordered and pins[name] is not None]
    unplaced = [name for name in pins if pins[name] is None]
    wrong = [name for name in others if side(name) != "west"]
    report.item(not wrong and not unplaced, "other pins west",
                f"{len(others)} pins" + (f", off the west edge: {wrong[:3]}" if wrong else "") + (f", unplaced: {unplaced[:3]}" if unplaced else ""))


def check_macros(report, design, masters, plan):
    components = design["components"]
    for left, right in plan["pairs"]:
        faces = []
        for name, wanted in ((left, "east"), (right, "west")):
            component = components.get(name)
            if component is None:
                report.item(False, "macro pair", f"{name} is not in the design")
                return
            master = masters[component["master"]]
            xs = [(rect[0] + rect[2]) / 2 for pin in master["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
            native = "west" if max(xs) < master["size"][0] / 2 else "east" if min(xs) > master["size"][0] / 2 else "both"
            flip_x = FLIPS.get(component["orient"], (None, None))[0]
            edge = {("west", False): "west", ("west", True): "east", ("east", False): "east", ("east", True): "west"}.get((native, flip_x))
            faces.append((name, component["orient"], edge, wanted, box_of(component, masters)))
        (_, left_orient, left_edge, _, left_box), (_, right_orient, right_edge, _, right_box) = faces
        gap = right_box[0] - left_box[2]
        ok = left_edge == "east" and right_edge == "west" and gap > 0 and abs(left_box[1] - right_box[1]) < TOLERANCE
        label = re.sub(r"\\|\.u_macro$", "", left.split(".")[-3] if left.count(".") >= 2 else left)
        report.item(ok, f"pair {label}", f"{left_orient} pins {left_edge} | {gap:.2f} um | {right_orient} pins {right_edge}")


def check_layers(report, design, settings, limits):
    routing = limits.get("routing", {})
    top = layer_number(routing["top_layer"])
    top_supply = layer_number(routing["top_supply_layer"])
    low = layer_number(settings["MIN_ROUTING_LAYER"])
    high = layer_number(settings["MAX_ROUTING_LAYER"])
    report.item(1 <= low <= high <= top, "signal layers", f"M{low} to M{high}, the limit M{top}")
    supply = layer_number(settings["TOP_SUPPLY_LAYER"])
    report.item(supply <= top_supply, "supply layers", f"up to M{supply}, the limit M{top_supply}")
    pin_layers = {pin["layer"] for pin in design["pins"].values() if pin}
    above = sorted(layer for layer in pin_layers | design["wiring_layers"] if layer_number(layer) > top)
    report.item(not above, "signal wiring and pins", f"on {sorted(pin_layers | design['wiring_layers'])}" + (f", above M{top}: {above}" if above else ""))
    report.item(all(layer_number(layer) <= top_supply for layer in design["supply_layers"]), "supply wiring",
                f"on {sorted(design['supply_layers'], key=layer_number)}")


def check_scan(report, design, masters, settings):
    components = design["components"]
    nets = design["nets"]
    pins = design["pins"]
    twins = [pair.split(":")[1] for pair in settings["SCAN_TWINS"].split()]
    flops = {name for name, component in components.items() if any(component["master"].startswith(twin + "_") for twin in twins)}
    unswapped = [name for name, component in components.items()
                 if name not in flops and re.match(r"DFF|DHL|DLL", component["master"])]
    report.item(not unswapped, "every flop swapped", f"{len(flops)} scan flops" + (f", {len(unswapped)} plain flops such as {unswapped[0]}" if unswapped else ""))

    net_of = {}
    loads = defaultdict(list)
    driver = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                port = pins.get(pin.replace("\\", ""))
                if port and port["direction"] == "INPUT":
                    driver[net] = ("PIN", pin.replace("\\", ""))
                else:
                    loads[net].append(("PIN", pin.replace("\\", "")))
                continue
            net_of[(inst, pin)] = net
            if masters[components[inst]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def inputs_of(inst):
        master = masters[components[inst]["master"]]
        return [pin for pin, info in master["pins"].items() if info["direction"] == "INPUT" and info["use"] == "SIGNAL"]

    clock_cache = {}

    def clock_of(inst):
        """Port that drives the CLK pin, through buffers, inverters and clock gates."""
        net = net_of.get((inst, "CLK"))
        seen = 0
        while net is not None and seen < 64:
            if net in clock_cache:
                return clock_cache[net]
            source = driver.get(net)
            if source is None:
                return None
            cell, pin = source
            if cell == "PIN":
                return pin
            master = components[cell]["master"]
            if master.startswith("ICG"):
                net = net_of.get((cell, "CLK"))
            elif len(inputs_of(cell)) == 1:
                net = net_of.get((cell, inputs_of(cell)[0]))
            else:
                return None
            seen += 1
        return None

    def crossing(inst, domain, async_inputs):
        """The first stage of a synchronizer: D comes, through buffers or inverters alone, from a register
        of another clock or from an asynchronous input. A crossing through other gates is not seen here."""
        net = net_of.get((inst, "D"))
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return False
            cell, pin = source
            if cell == "PIN":
                return pin in async_inputs
            if cell in flops:
                return clock_of(cell) != domain
            if masters[components[cell]["master"]]["class"] == "BLOCK" or len(inputs_of(cell)) != 1:
                return False
            net = net_of.get((cell, inputs_of(cell)[0]))
        return False

    def reach(net):
        """SI pins and ports that a net reaches, also through buffers and inverters that repairs put in."""
        found_flops = []
        found_ports = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    found_ports.append(pin)
                elif inst in flops:
                    if pin == "SI":
                        found_flops.append(inst)
                elif masters[components[inst]["master"]]["class"] != "BLOCK" and len(inputs_of(inst)) == 1:
                    outputs = [name for name, info in masters[components[inst]["master"]]["pins"].items() if info["direction"] == "OUTPUT"]
                    stack.extend(net_of.get((inst, name)) for name in outputs)
        return found_flops, found_ports

    count = int(settings["SCAN_CHAINS"])
    async_inputs = settings["SCAN_ASYNC_INPUTS"].split()
    stitched = set()
    for index in range(count):
        start = pins.get(f"scan_in[{index}]")
        if start is None:
            report.item(False, f"chain {index}", "scan_in port missing")
            continue
        net = start["net"]
        chain = []
        while True:
            next_flops, ports = reach(net)
            scan_outputs = [port for port in ports if port.startswith("scan_out")]
            if len(next_flops) == 1 and not scan_outputs:
                flop = next_flops[0]
                if flop in stitched:
                    end = f"{flop} again"
                    break
                chain.append(flop)
                stitched.add(flop)
                net = net_of.get((flop, "QN"))
                continue
            if next_flops:
                end = f"{len(next_flops)} SI pins and {len(scan_outputs)} scan outputs"
            else:
                end = scan_outputs[0] if len(scan_outputs) == 1 else f"{len(scan_outputs)} scan outputs"
            break
        domains = {clock_of(inst) for inst in chain}
        last_crossing = bool(chain) and crossing(chain[-1], clock_of(chain[-1]), async_inputs)
        ok = bool(chain) and end == f"scan_out[{index}]" and len(domains) == 1 and None not in domains and not last_crossing
        report.item(ok, f"chain {index}", f"{len(chain)} flops on {','.join(sorted(str(d) for d in domains))}, ends at {end}"
                    + (", last flop is a crossing's first stage" if last_crossing else ""))
    left = len(flops - stitched)
    report.item(left == 0, "chains hold every flop", f"{len(stitched)} of {len(flops)} in {count} chains")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--swapped-def", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    limits = tomllib.load(open(args.limits, "rb"))
    masters = read_lef(args.lef)
    plan = json.load(open(args.plan))
    placed = read_def(args.placed)
    swapped = read_def(args.swapped_def)
    unknown = sorted({component["master"] for component in placed["components"].values()} - set(masters))
    if unknown:
        raise SystemExit(f"check_floorplan: no LEF for {unknown[:5]}")

    report = Report()
    print(f"Floorplan check of {args.placed}")
    check_utilization(report, placed, swapped, masters, plan, settings)
    check_keepouts(report, placed, masters, plan, settings)
    check_pins(report, placed, settings)
    check_macros(report, placed, masters, plan)
    check_layers(report, placed, settings, limits)
    check_scan(report, placed, masters, settings)
    print(f"{report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL  check could not run: {type(error).__name__}: {error}")
        sys.exit(1)
