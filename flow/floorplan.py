"""Die size and macro plan of serpens_csi, from the netlist facts that the floorplan stage writes."""

import fnmatch
import json
import math
import os
import re
import sys


def setting(name):
    return os.environ[name]


def number(name):
    return float(os.environ[name])


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def read_facts(path):
    facts = {"layers": {}, "masters": {}, "used": {}, "ports": [], "macros": {}}
    for line in open(path):
        kind, *fields = line.rstrip("\n").split("\t")
        if kind == "layer":
            name, direction, pitch = fields
            facts["layers"][name] = (direction, float(pitch))
        elif kind == "site":
            facts["site"] = (float(fields[1]), float(fields[2]))
        elif kind == "master":
            name, master_type, width, height = fields
            facts["masters"][name] = (master_type, float(width), float(height))
        elif kind == "used":
            facts["used"][fields[0]] = int(fields[1])
        elif kind == "port":
            facts["ports"].append((fields[0], fields[1]))
        elif kind == "macro":
            facts["macros"][fields[0]] = {"master": fields[1], "pins": []}
        elif kind == "pin":
            inst, pin, direction, net, x, y = fields
            facts["macros"][inst]["pins"].append((pin, direction, net, float(x), float(y)))
        else:
            raise SystemExit(f"floorplan: unknown line in {path}: {line.strip()}")
    return facts


def scan_twin(master, twins, masters):
    for flop, twin in twins:
        if master.startswith(flop + "_"):
            name = twin + master[len(flop):]
            if name not in masters:
                raise SystemExit(f"floorplan: {master} has no scan twin {name} in the libraries")
            return name
    return None


def layer_range(layers, low, high):
    names = list(layers)
    return names[names.index(low):names.index(high) + 1]


def tracks_per_um(layers, names, direction):
    return sum(1.0 / layers[name][1] for name in names if layers[name][0] == direction)


def find_macros(facts, master, pattern, exclude=None):
    found = [name for name, macro in facts["macros"].items()
             if macro["master"] == master and fnmatch.fnmatchcase(name, pattern)
             and not (exclude and fnmatch.fnmatchcase(name, exclude))]
    return sorted(found, key=natural_key)


def signal_nets(facts, names, directions=("INPUT", "OUTPUT", "INOUT"), skip_pins=()):
    nets = set()
    for name in names:
        for pin, direction, net, _, _ in facts["macros"][name]["pins"]:
            if net != "-" and direction in directions and pin not in skip_pins:
                nets.add(net)
    return nets


def pin_sides(facts, name, width):
    """Edge that holds the pins, and whether the outputs lie above the inputs, in the master's own frame."""
    pins = facts["macros"][name]["pins"]
    xs = [x for _, _, _, x, _ in pins]
    if max(xs) < width / 2:
        edge = "west"
    elif min(xs) > width / 2:
        edge = "east"
    else:
        raise SystemExit(f"floorplan: {name} has pins on both vertical edges")
    outputs = [y for _, direction, _, _, y in pins if direction == "OUTPUT"]
    inputs = [y for _, direction, _, _, y in pins if direction == "INPUT"]
    return edge, sum(outputs) / len(outputs) > sum(inputs) / len(inputs)


def orientation(flip_x, flip_y):
    return {(False, False): "R0", (True, False): "MY", (False, True): "MX", (True, True): "R180"}[(flip_x, flip_y)]


def facing_pair(facts, left, right, width, outputs_up):
    """Orientations that turn the pin edges of a pair towards each other, with the read data towards outputs_up."""
    orients = []
    for name, wanted_edge in ((left, "east"), (right, "west")):
        edge, up = pin_sides(facts, name, width)
        orients.append(orientation(edge != wanted_edge, up != outputs_up))
    return orients


def channel_width(nets, vertical_tracks, use, minimum, step):
    return snap_up(max(minimum, nets / (vertical_tracks * use)), step)


def outline(area, aspect, margin, site_width, row_height):
    """Core of the given area inside a die of the given aspect, on the row and site grid."""
    height = (2 * margin * (aspect + 1) + math.sqrt((2 * margin * (aspect + 1)) ** 2 - 4 * aspect * (4 * margin ** 2 - area))) / (2 * aspect)
    core_height = snap_up(height - 2 * margin, row_height)
    core_width = snap_up(area / core_height, site_width)
    return [margin, margin, margin + core_width, margin + core_height]


def count_taps(core, boxes, halo, distance, row_height):
    """Taps as the tap step lays them: an end cap at each end of a row piece, and inner taps a distance apart
    in even rows and twice that, offset, in odd ones."""
    x0, y0, x1, y1 = core
    taps = 0
    for row in range(round((y1 - y0) / row_height)):
        bottom = y0 + row * row_height
        top = bottom + row_height
        cuts = sorted((bx0 - halo, bx1 + halo) for bx0, by0, bx1, by1 in boxes
                      if by0 - halo < top and by1 + halo > bottom)
        start = x0
        pieces = []
        for cut0, cut1 in cuts:
            if cut0 > start:
                pieces.append(cut0 - start)
            start = max(start, cut1)
        if x1 > start:
            pieces.append(x1 - start)
        step = distance if row % 2 == 0 else 2 * distance
        taps += sum(2 + math.floor(width / step) for width in pieces)
    return taps


def macro_plan(facts, core, row_height, site_width):
    masters = facts["masters"]
    core_x0, core_y0, core_x1, core_y1 = core
    core_width = core_x1 - core_x0
    core_height = core_y1 - core_y0

    # Channel widths from the nets that cross them
    layers = facts["layers"]
    signal_layers = layer_range(layers, setting("MIN_ROUTING_LAYER"), setting("MAX_ROUTING_LAYER"))
    vertical = tracks_per_um(layers, signal_layers, "VERTICAL")
    horizontal = tracks_per_um(layers, signal_layers[1:], "HORIZONTAL")
    use = number("CHANNEL_TRACK_USE")
    halo = number("MACRO_HALO")
    room = core_width - 2 * halo

    # Estimate banks: one row of face-to-face pairs along the south edge, read data up towards the lanes
    est_master = setting("EST_BANK_MASTER")
    est_banks = find_macros(facts, est_master, setting("EST_BANK_PATTERN"))
    if not est_banks or len(est_banks) % 2:
        raise SystemExit(f"floorplan: {len(est_banks)} estimate banks found, an even number is needed")
    est_width, est_height = masters[est_master][1:]
    est_pairs = [est_banks[i:i + 2] for i in range(0, len(est_banks), 2)]
    est_pair_nets = [len(signal_nets(facts, pair)) for pair in est_pairs]
    est_channel = channel_width(max(est_pair_nets), vertical, use, number("CHANNEL_MIN"), site_width)
    est_row_width = len(est_pairs) * (2 * est_width + est_channel)
    if est_row_width > room:
        raise SystemExit(f"floorplan: the estimate bank row needs {est_row_width:.2f} um, the core offers {room:.2f} um")

    # South strip for the input register, the write-data bus and the output skid buffer
    write_nets = len(signal_nets(facts, est_banks, directions=("INPUT",), skip_pins=("clk",)))
    strip = snap_up(max(number("SOUTH_STRIP_MIN"), write_nets / (horizontal * use)), row_height)
    est_x0 = snap_down(core_x0 + (core_width - est_row_width) / 2, site_width)
    est_y = core_y0 + strip

    placements = []
    channels = []
    x = est_x0
    for pair in est_pairs:
        left, right = facing_pair(facts, pair[0], pair[1], est_width, outputs_up=True)
        placements.append((pair[0], x, est_y, left, est_width, est_height))
        placements.append((pair[1], x + est_width + est_channel, est_y, right, est_width, est_height))
        channels.append(("estimate", x + est_width, est_y, x + est_width + est_channel, est_y + est_height))
        x += 2 * est_width + est_channel

    # Covariance and coefficient banks: face-to-face pairs along the north edge, read data down to the lanes
    cov_master = setting("COV_BANK_MASTER")
    coef_banks = find_macros(facts, cov_master, setting("COEF_BANK_PATTERN"))
    cov_banks = find_macros(facts, cov_master, setting("COV_BANK_PATTERN"), exclude=setting("COEF_BANK_PATTERN"))
    pools = {"cov": list(cov_banks), "coef": list(coef_banks)}
    north = []
    for kind in setting("NORTH_MACRO_ORDER").split():
        if not pools[kind]:
            raise SystemExit(f"floorplan: NORTH_MACRO_ORDER asks for more {kind} banks than the netlist has")
        north.append(pools[kind].pop(0))
    if any(pools.values()) or len(north) % 2:
        raise SystemExit("floorplan: NORTH_MACRO_ORDER must name every covariance and coefficient bank, in pairs")
    cov_width, cov_height = masters[cov_master][1:]
    north_pairs = [north[i:i + 2] for i in range(0, len(north), 2)]
    north_pair_nets = [len(signal_nets(facts, pair)) for pair in north_pairs]
    north_channel = channel_width(max(north_pair_nets), vertical, use, number("CHANNEL_MIN"), site_width)
    north_row_width = len(north_pairs) * (2 * cov_width + north_channel)
    if north_row_width > room:
        raise SystemExit(f"floorplan: the north bank row needs {north_row_width:.2f} um, the core offers {room:.2f} um")
    north_x0 = snap_down(core_x0 + (core_width - north_row_width) / 2, site_width)
    north_y = core_y0 + snap_down(core_height - cov_height, row_height)
    x = north_x0
    for pair in north_pairs:
        left, right = facing_pair(facts, pair[0], pair[1], cov_width, outputs_up=False)
        placements.append((pair[0], x, north_y, left, cov_width, cov_height))
        placements.append((pair[1], x + cov_width + north_channel, north_y, right, cov_width, cov_height))
        channels.append(("north", x + cov_width, north_y, x + cov_width + north_channel, north_y + cov_height))
        x += 2 * cov_width + north_channel
    if north_y < est_y + est_height + 20 * row_height:
        raise SystemExit("floorplan: no room for the lanes between the estimate banks and the north banks")

    figures = {
        "south_strip": [core_x0, core_y0, core_x1, est_y],
        "estimate_row": [est_x0, est_y, est_x0 + est_row_width, est_y + est_height],
        "estimate_row_min_width_um": est_row_width,
        "estimate_channel_um": est_channel,
        "estimate_pair_nets": est_pair_nets,
        "write_nets": write_nets,
        "north_row": [north_x0, north_y, north_x0 + north_row_width, north_y + cov_height],
        "north_channel_um": north_channel,
        "north_pair_nets": north_pair_nets,
        "vertical_tracks_per_um": vertical,
        "horizontal_tracks_per_um": horizontal,
        "halo_um": halo,
        "pairs": est_pairs + north_pairs,
    }
    return placements, channels, figures


def rounded(value):
    if isinstance(value, float):
        return round(value, 4)
    if isinstance(value, list):
        return [rounded(item) for item in value]
    return value


def main():
    facts_path, out_dir = sys.argv[1:3]
    facts = read_facts(facts_path)
    masters = facts["masters"]
    site_width, row_height = facts["site"]

    # Cell area after the scan swap
    twins = [pair.split(":") for pair in setting("SCAN_TWINS").split()]
    cell_area = 0.0
    swapped_area = 0.0
    macro_area = 0.0
    flops = 0
    for name, count in facts["used"].items():
        master_type, width, height = masters[name]
        if master_type == "BLOCK":
            macro_area += count * width * height
            continue
        cell_area += count * width * height
        twin = scan_twin(name, twins, masters)
        if twin:
            flops += count
            width, height = masters[twin][1:]
        swapped_area += count * width * height

    # Outline at the target utilization, with the taps that its rows will get
    utilization = number("CORE_UTILIZATION") / 100.0
    aspect = number("DIE_ASPECT")
    margin = number("CORE_MARGIN")
    tap_area = masters[setting("TAP_CELL")][1] * masters[setting("TAP_CELL")][2]
    halo = number("MACRO_HALO")
    taps = 0
    for _ in range(3):
        if os.environ.get("DIE_SIZE"):
            die_width, die_height = (float(value) for value in setting("DIE_SIZE").split())
            core = [margin, margin, die_width - margin, die_height - margin]
        else:
            core = outline((swapped_area + taps * tap_area + macro_area) / utilization, aspect, margin, site_width, row_height)
        placements, channels, figures = macro_plan(facts, core, row_height, site_width)
        boxes = [(x, y, x + width, y + height) for _, x, y, _, width, height in placements]
        taps = count_taps(core, boxes, halo, number("TAP_DISTANCE"), row_height)
    die = [0.0, 0.0, core[2] + margin, core[3] + margin]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    plan = {
        "die": die,
        "core": core,
        "utilization_target_pct": number("CORE_UTILIZATION"),
        "utilization_planned_pct": 100 * (swapped_area + taps * tap_area + macro_area) / core_area,
        "cell_area_um2": cell_area,
        "cell_area_after_swap_um2": swapped_area,
        "flops": flops,
        "tap_estimate": taps,
        "macro_area_um2": macro_area,
        **figures,
        "macros": [{"name": name, "x": x, "y": y, "orient": orient} for name, x, y, orient, _, _ in placements],
        "channels": [{"row": row, "box": box} for row, *box in channels],
    }
    with open(os.path.join(out_dir, "plan.json"), "w") as out:
        json.dump(rounded(plan), out, indent=1)

    def box(values):
        return "{" + " ".join(f"{v:.4f}" for v in values) + "}"

    with open(os.path.join(out_dir, "plan.tcl"), "w") as out:
        out.write("# Written by flow/floorplan.py\n")
        out.write(f"set die_area {box(die)}\n")
        out.write(f"set core_area {box(core)}\n")
        out.write("set macro_places {\n")
        for name, x, y, orient, _, _ in placements:
            out.write(f"  {{{name}}} {x:.4f} {y:.4f} {orient}\n")
        out.write("}\n")
        out.write("set channel_boxes {\n")
        for _, *values in channels:
            out.write(f"  {box(values)}\n")
        out.write("}\n")

    width = core[2] - core[0]
    height = core[3] - core[1]
    print(f"floorplan: {flops} flops, cell area {cell_area:.0f} um2, {swapped_area:.0f} after the scan swap, "
          f"{taps} taps, macros {macro_area:.0f} um2, {plan['utilization_planned_pct']:.2f}% of the core")
    print(f"floorplan: die {die[2]:.3f} x {die[3]:.3f} um, core {width:.3f} x {height:.3f} um")
    print(f"floorplan: estimate pairs cross {max(figures['estimate_pair_nets'])} nets, channel {figures['estimate_channel_um']:.3f} um, "
          f"row {figures['estimate_row_min_width_um']:.2f} um of {width - 2 * halo:.2f}; "
          f"south strip {figures['south_strip'][3] - core[1]:.2f} um for {figures['write_nets']} write nets")
    print(f"floorplan: north pairs cross {max(figures['north_pair_nets'])} nets, channel {figures['north_channel_um']:.3f} um, "
          f"row {figures['north_row'][2] - figures['north_row'][0]:.2f} um")


if __name__ == "__main__":
    main()
