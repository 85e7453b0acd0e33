"""Floorplan drawing: die, core, banks and channels from the floorplan plan, pins from a DEF of the stage that placed them."""
# Draws doc/images/floorplan.png, a generated file committed with this script: `make floorplan-figure`
# redraws it. Runs in a Python that has the klayout module ($PYTHON_EXE).

import argparse
import json
import re
import sys

import klayout.db as db
import klayout.lay as lay

STYLES = {
    "die": (0x000000, 0),
    "core": (0x909090, 1),
    "strip": (0xFBD9B0, 0),
    "lanes": (0xDCE8F6, 0),
    "estimate": (0x8FB8E0, 0),
    "covariance": (0x9ED39E, 0),
    "coefficient": (0xE8D36A, 0),
    "channel": (0x707070, 5),
    "estimator_pins": (0xC0202A, 0),
    "encoder_pins": (0x1F4FB0, 0),
    "scan_pins": (0x8030A0, 0),
    "west_pins": (0x303030, 0),
    "ink": (0x000000, 0),
}

PIN_LENGTH = 3.0
TEXT = 4.0
SMALL_TEXT = 3.2


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Masters of the components, and the pins with their layer and centre."""
    units = None
    masters = {}
    pins = {}
    section = None
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(words[3])
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("PINS"):
                    section = "pins"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                if words and words[0] == "-":
                    masters[words[1]] = words[2]
                continue
            if words and words[0] == "-":
                name = words[1]
                pins[name] = {"layer": None, "at": None}
            elif "LAYER" in words:
                pins[name]["layer"] = words[words.index("LAYER") + 1]
            found = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found and name:
                pins[name]["at"] = (int(found.group(1)), int(found.group(2)))
    if units is None or not pins:
        raise SystemExit(f"floorplan_figure: {path} lacks UNITS or PINS")
    unplaced = sorted(pin for pin, shape in pins.items() if shape["at"] is None and shape["layer"] is not None)
    if unplaced:
        raise SystemExit(f"floorplan_figure: pins without a place in {path}: {unplaced[:5]}")
    return masters, {pin: {"layer": shape["layer"], "at": (shape["at"][0] / units, shape["at"][1] / units)}
                     for pin, shape in pins.items() if shape["at"] is not None}


def read_order(path):
    return [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]


def bank_label(name):
    clean = name.replace("\\", "")
    found = re.search(r"\[(\d+)\]", clean)
    if clean.startswith("u_ingress"):
        return "estimate", f"est {found.group(1)}"
    if "coef_bank" in clean:
        return "coefficient", "coef"
    if "cov_bank" in clean:
        return "covariance", f"cov {found.group(1)}"
    raise SystemExit(f"floorplan_figure: no kind for the macro {name}")


class Drawing:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("floorplan")
        self.layers = {name: self.layout.layer(index, 0) for index, name in enumerate(STYLES)}

    def um(self, value):
        return round(value / self.layout.dbu)

    def box(self, kind, x0, y0, x1, y1):
        self.top.shapes(self.layers[kind]).insert(db.Box(self.um(x0), self.um(y0), self.um(x1), self.um(y1)))

    def frame(self, kind, box, width):
        outer = db.Box(*(self.um(value) for value in box)).enlarged(self.um(width))
        inner = db.Box(*(self.um(value) for value in box))
        self.top.shapes(self.layers[kind]).insert(db.Region(outer) - db.Region(inner))

    def text(self, words, x, y, size=TEXT, angle=0, anchor="centre"):
        region = db.TextGenerator.default_generator().text(words.upper(), self.layout.dbu, size)
        bounds = region.bbox()
        dx = {"centre": -bounds.center().x, "left": -bounds.left, "right": -bounds.right}[anchor]
        region.move(dx, -bounds.center().y)
        region = region.transformed(db.ICplxTrans(1.0, angle, False, self.um(x), self.um(y)))
        self.top.shapes(self.layers["ink"]).insert(region)

    def save(self, path, area, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        kinds = {layer: kind for kind, layer in self.layers.items()}
        properties = view.begin_layers()
        while not properties.at_end():
            style = properties.current().dup()
            colour, pattern = STYLES[kinds[self.layout.layer(style.source_layer, 0)]]
            style.fill_color = colour
            style.frame_color = colour if pattern == 0 else 0x404040
            style.dither_pattern = pattern
            style.width = 1
            view.set_layer_properties(properties, style)
            properties.next()
        height = round(width * area.height() / area.width())
        view.save_image_with_options(path, width, height, 0, 2, 0, area, False)
        return height


def span(values):
    return min(values), max(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, help="plan.json of the floorplan stage")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF with the pins placed")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--estimator-order", required=True)
    parser.add_argument("--encoder-order", required=True)
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    sizes = read_sizes(args.lef)
    masters, pins = read_def(args.def_path)
    drawing = Drawing()

    die_x0, die_y0, die_x1, die_y1 = plan["die"]
    core_x0, core_y0, core_x1, core_y1 = plan["core"]
    estimate_row = plan["estimate_row"]
    north_row = plan["north_row"]

    # Regions
    strip = plan["south_strip"]
    drawing.box("strip", *strip)
    lanes = [core_x0, estimate_row[3], core_x1, north_row[1]]
    drawing.box("lanes", *lanes)
    drawing.frame("core", plan["core"], 0.4)
    drawing.frame("die", plan["die"], 0.6)

    # Banks and channels
    for macro in plan["macros"]:
        master = masters.get(macro["name"])
        if master is None or master not in sizes:
            raise SystemExit(f"floorplan_figure: no master or size for {macro['name']}")
        width, height = sizes[master]
        kind, label = bank_label(macro["name"])
        drawing.box(kind, macro["x"], macro["y"], macro["x"] + width, macro["y"] + height)
        centre = (macro["x"] + width / 2, macro["y"] + height / 2)
        drawing.text(label, *centre, size=5, angle=90 if height > 2 * width else 0)
    for channel in plan["channels"]:
        x0, y0, x1, y1 = channel["box"]
        drawing.box("channel", x0, y0, x1, y1)
    first_estimate = next(channel["box"] for channel in plan["channels"] if channel["row"] == "estimate")
    first_north = next(channel["box"] for channel in plan["channels"] if channel["row"] == "north")
    drawing.text(f"channel {plan['estimate_channel_um']:.3f} um", (first_estimate[0] + first_estimate[2]) / 2,
                 (first_estimate[1] + first_estimate[3]) / 2, size=SMALL_TEXT, angle=90)
    drawing.text(f"channel {plan['north_channel_um']:.2f} um", (first_north[0] + first_north[2]) / 2,
                 (first_north[1] + first_north[3]) / 2, size=SMALL_TEXT, angle=90)

    # Region names
    drawing.text(f"south strip {strip[3] - strip[1]:.2f} um: input register, write bus, output skid buffer",
                 (core_x0 + core_x1) / 2, (strip[1] + strip[3]) / 2, size=SMALL_TEXT)
    drawing.text(f"lane region {lanes[3] - lanes[1]:.2f} um: MAC lanes, covariance and eigen engines",
                 (core_x0 + core_x1) / 2, (lanes[1] + lanes[3]) / 2)

    # Pins
    estimator = read_order(args.estimator_order)
    encoder = read_order(args.encoder_order)
    missing = sorted(set(estimator + encoder) - set(pins))
    if missing:
        raise SystemExit(f"floorplan_figure: pins of the order files missing from the DEF: {missing[:5]}")
    south_groups = (("estimator_pins", estimator, "channel estimator"), ("encoder_pins", encoder, "UCI encoder"))
    for kind, names, owner in south_groups:
        layer = {pins[name]["layer"] for name in names}
        for name in names:
            x = pins[name]["at"][0]
            drawing.box(kind, x - 0.15, die_y0, x + 0.15, die_y0 + PIN_LENGTH)
        low, high = span([pins[name]["at"][0] for name in names])
        drawing.text(f"{owner}: {len(names)} pins, {'/'.join(sorted(layer))}", (low + high) / 2, die_y0 - 4.5)
        drawing.text(f"{names[0]} ... {names[-1]}", (low + high) / 2, die_y0 - 9.5, size=SMALL_TEXT)

    west = {name: shape for name, shape in pins.items() if abs(shape["at"][0] - die_x0) < 0.5 and shape["layer"]}
    west_groups = {"scan_pins": [], "west_pins": []}
    for name, shape in west.items():
        kind = "scan_pins" if name.startswith("scan_in[") or name.startswith("scan_out[") else "west_pins"
        west_groups[kind].append(name)
        y = shape["at"][1]
        drawing.box(kind, die_x0, y - 0.15, die_x0 + PIN_LENGTH, y + 0.15)
    scan_low = [pins[name]["at"][1] for name in west_groups["scan_pins"] if int(re.search(r"\[(\d+)\]", name).group(1)) < 8]
    scan_high = [pins[name]["at"][1] for name in west_groups["scan_pins"] if int(re.search(r"\[(\d+)\]", name).group(1)) >= 8]
    layers = "/".join(sorted({west[name]["layer"] for name in west}))
    for values, label in ((scan_low, "scan chains 0-7"), (scan_high, "scan chains 8-15"),
                          ([pins[name]["at"][1] for name in west_groups["west_pins"]], "clocks, resets, APB, irq")):
        low, high = span(values)
        drawing.text(label, die_x0 - 4.5, (low + high) / 2, angle=90)
    drawing.text(f"west edge: {len(west)} pins, {layers}", die_x0 - 10, (die_y0 + die_y1) / 2, size=SMALL_TEXT, angle=90)
    clocks = [west[name]["at"][1] for name in ("clk", "apb_clk") if name in west]
    if clocks:
        drawing.text("clk, apb_clk", die_x0 + PIN_LENGTH + 1, sum(clocks) / len(clocks), size=2.5, anchor="left")

    # Sizes
    drawing.text(f"die {die_x1 - die_x0:.3f} x {die_y1 - die_y0:.3f} um, core {core_x1 - core_x0:.3f} x "
                 f"{core_y1 - core_y0:.3f} um, margin {core_x0 - die_x0:.2f} um", (die_x0 + die_x1) / 2, die_y1 + 4.5)

    area = db.DBox(die_x0 - 14, die_y0 - 13, die_x1 + 3, die_y1 + 8)
    height = drawing.save(args.out, area, args.width)
    print(f"floorplan_figure: {len(plan['macros'])} macros, {len(plan['channels'])} channels, "
          f"{len(estimator) + len(encoder)} south and {len(west)} west pins; wrote {args.out} ({args.width} x {height} px)")


if __name__ == "__main__":
    sys.exit(main())
