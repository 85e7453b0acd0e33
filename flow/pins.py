"""Pin places of serpens_csi: both streams on the south edge in their neighbours' order, the rest on the west edge."""

import fnmatch
import json
import os
import re
import sys

# West edge, south to north: half of the scan chains, clocks and resets, APB and irq, the other half
WEST_MIDDLE = ["scan_mode", "scan_en", "rst_n", "clk", "apb_clk", "apb_rst_n", "apb_psel", "apb_penable",
               "apb_pwrite", "apb_paddr[*]", "apb_pwdata[*]", "apb_prdata[*]", "apb_pready", "apb_pslverr", "irq"]
EDGE_CLEARANCE = 2.0


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_order(path):
    return [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]


def read_ports(path):
    ports = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "port":
            ports.append(fields[1].replace("\\", ""))
    return ports


def spread(names, low, high, pitch):
    """Centres of a row of pins at the given pitch, or closer where the stretch is too short, centred in it."""
    pitch = min(pitch, (high - low) / len(names))
    start = (low + high) / 2 - pitch * (len(names) - 1) / 2
    return [(name, start + index * pitch) for index, name in enumerate(names)]


def main():
    plan_path, facts_path, out_path = sys.argv[1:4]
    plan = json.load(open(plan_path))
    ports = read_ports(facts_path)
    die_x0, die_y0, die_x1, die_y1 = plan["die"]
    core_x0, core_y0, core_x1, core_y1 = plan["core"]
    middle = (die_x0 + die_x1) / 2

    # South edge, in the neighbours' order
    estimator = read_order(os.environ["ESTIMATOR_ORDER"])
    encoder = read_order(os.environ["UCI_ENCODER_ORDER"])
    pitch = float(os.environ["SOUTH_PIN_PITCH"])
    south = spread(estimator, core_x0 + EDGE_CLEARANCE, middle - EDGE_CLEARANCE, pitch)
    south += spread(encoder, middle + EDGE_CLEARANCE, core_x1 - EDGE_CLEARANCE, pitch)
    placed = {name for name, _ in south}
    missing = sorted(placed - set(ports))
    if missing:
        raise SystemExit(f"pins: the order files name ports that the netlist lacks: {missing[:5]}")

    # West edge
    rest = [name for name in ports if name not in placed]
    scan = sorted([name for name in rest if name.startswith(("scan_in[", "scan_out["))],
                  key=lambda name: (natural_key(name.split("[")[1]), name))
    others = []
    for pattern in WEST_MIDDLE:
        others += sorted([name for name in rest if fnmatch.fnmatchcase(name, pattern.replace("[*]", "[[]*[]]"))
                          and name not in others], key=natural_key)
    unplaced = sorted(set(rest) - set(scan) - set(others))
    if unplaced:
        raise SystemExit(f"pins: no edge for the ports {unplaced[:5]}")
    half = len(scan) // 2 // 2 * 2
    west_names = scan[:half] + others + scan[half:]
    west = spread(west_names, core_y0 + EDGE_CLEARANCE, core_y1 - EDGE_CLEARANCE, die_y1)

    south_layer = os.environ["PIN_LAYER_SOUTH"]
    west_layer = os.environ["PIN_LAYER_WEST"]
    with open(out_path, "w") as out:
        out.write("# Written by flow/pins.py\n")
        for name, x in south:
            out.write(f"place_pin -pin_name {{{name}}} -layer {south_layer} -location {{{x:.3f} {die_y0:.3f}}} -force_to_die_boundary\n")
        for name, y in west:
            out.write(f"place_pin -pin_name {{{name}}} -layer {west_layer} -location {{{die_x0:.3f} {y:.3f}}} -force_to_die_boundary\n")
    print(f"pins: {len(estimator)} estimator and {len(encoder)} encoder pins south, {len(west)} west")


if __name__ == "__main__":
    main()
