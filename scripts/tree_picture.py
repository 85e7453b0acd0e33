#!/usr/bin/env python3
"""Picture of the clock trees over the floorplan, from the tree report of make clock-tree."""

import argparse
import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Drawing classes by cell name: trunk, root and spine; the branch level and feeds above the gates;
# pads; gates; the subtrees below the gates
CLASSES = [
    ("trunk, root and spine", 0xD62728, 1.6, re.compile(r"^clkbuf_(trunk|root|spine)_")),
    ("branches and feeds to the gates", 0xFF7F0E, 1.0, re.compile(r"^clkbuf_(top|branch|feed|gate)_")),
    ("pads", 0x9467BD, 0.8, re.compile(r"^clkbuf_pad_")),
    ("clock gates", 0x1F77B4, 1.2, re.compile(r"ICG")),
    ("subtrees below the gates", 0xA0A0A0, 0.25, re.compile(r".")),
]
MACRO_FILL = 0xF2F2F2
INK = 0x000000


def read_macros(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    units = None
    die = None
    macros = []
    place = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", line)][:4]
            elif line.startswith("NETS"):
                break
            else:
                found = place.match(line)
                if found and found.group(2) in sizes:
                    name, master, x, y, orient = found.groups()
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    macros.append((int(x) / units, int(y) / units, width, height))
    if units is None or die is None:
        raise SystemExit(f"tree_picture: {def_path} lacks UNITS or DIEAREA")
    return [value / units for value in die], macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="cells.tsv of the tree report")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the same layout, for die and macros")
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEF files")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.cells) as handle:
        cells = {row["name"]: row for row in csv.DictReader(handle, delimiter="\t") if row["clock"] == args.clock}
    if not cells:
        raise SystemExit(f"tree_picture: no cells of {args.clock} in {args.cells}")
    die, macros = read_macros(args.def_path, args.lef)

    scale = 1000
    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("TREE")
    layers = [layout.layer(index, 0) for index in range(len(CLASSES))]
    macro_layer = layout.layer(100, 0)
    ink_layer = layout.layer(101, 0)

    def point(x, y):
        return db.Point(round(x * scale), round(y * scale))

    for x, y, width, height in macros:
        top.shapes(macro_layer).insert(db.Box(point(x, y), point(x + width, y + height)))
    die_box = db.Box(point(die[0], die[1]), point(die[2], die[3]))
    top.shapes(ink_layer).insert(db.Region(die_box.enlarged(scale)) - db.Region(die_box))

    counts = [0] * len(CLASSES)
    # subtrees first, so that the planned parts are drawn over them
    for order in reversed(range(len(CLASSES))):
        label, colour, width, pattern = CLASSES[order]
        for name, row in cells.items():
            kind = next(index for index, entry in enumerate(CLASSES) if entry[3].search(name if index != 3 else row["master"]))
            if kind != order:
                continue
            counts[order] += 1
            x, y = float(row["x_um"]), float(row["y_um"])
            parent = cells.get(row["parent"])
            if parent is not None:
                px, py = float(parent["x_um"]), float(parent["y_um"])
                path = db.Path([point(px, py), point(px, y), point(x, y)], round(width * scale))
                top.shapes(layers[order]).insert(path)
            size = 1.2 if order < 4 else 0.6
            top.shapes(layers[order]).insert(db.Box(point(x - size, y - size), point(x + size, y + size)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    fills = {layer: entry[1] for layer, entry in zip(layers, CLASSES)}
    fills[macro_layer] = MACRO_FILL
    fills[ink_layer] = INK
    properties = view.begin_layers()
    while not properties.at_end():
        style = properties.current().dup()
        colour = fills[layout.layer(style.source_layer, 0)]
        style.fill_color = colour
        style.frame_color = 0x404040 if colour == MACRO_FILL else colour
        style.dither_pattern = 0
        style.width = 1
        view.set_layer_properties(properties, style)
        properties.next()

    area = db.DBox(die[0] - 3, die[1] - 3, die[2] + 3, die[3] + 3)
    height = round(args.width * area.height() / area.width())
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, area, False)
    for (label, colour, _, _), count in zip(CLASSES, counts):
        print(f"  {label:34s} #{colour:06x} {count:6d} cells")
    print(f"tree_picture: wrote {args.out} ({args.width} x {height} px)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
