"""Small picture of a placed or routed layout, its cells coloured by the RTL unit that they belong to."""
# Draws doc/images/placed.png, a generated file committed with this script: `make unit-picture` redraws it.
# Runs in a Python that has the klayout module ($PYTHON_EXE).

import argparse
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

# Units by the first part of an instance name, in legend order
UNITS = [
    ("estimate ingress", 0xE6194B, r"u_ingress"),
    ("energy", 0xF58231, r"u_energy"),
    ("port select", 0xD4B000, r"u_select"),
    ("covariance", 0x3CB44B, r"u_cov"),
    ("MAC lanes", 0x4363D8, r"gen_lane|u_lane"),
    ("eigen", 0x911EB4, r"u_eigen"),
    ("quantizer", 0xF032E6, r"u_quant"),
    ("packer", 0x00A0B0, r"u_packer"),
    ("APB registers", 0x9A6324, r"u_apb"),
    ("control, resets, clock gates", 0x000075, r"u_ctrl|u_core_reset|u_apb_reset|u_gate_\w+"),
    ("clock and scan trees", 0x707070, r"clkbuf_\w*|scan_en_tree_\w*|scan_out_buffer_\w*"),
    ("spare cells", 0x000000, r"spare_\w*"),
]
# Tree buffers sit between units, so they lend their colour to no other cell
SILENT_UNITS = {"clock and scan trees", "spare cells"}
UNTRACED = ("not traced", 0xC8C8C8)
MACRO_FILL = 0xF2F2F2
INK = 0x000000

# Physical cells are left out of the picture
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")

# Control nets reach every unit, so they say nothing about where a cell belongs
LARGEST_TRACED_NET = 24

SWAPPED_ORIENTS = {"E", "W", "FE", "FW"}


def read_sizes(paths):
    """Size of every master, and the names of the macro blocks."""
    sizes = {}
    blocks = set()
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif words[0] == "CLASS" and name and words[1] == "BLOCK":
                    blocks.add(name)
                elif words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    if not sizes:
        raise SystemExit("unit_picture: no SIZE found in the LEF files")
    return sizes, blocks


def read_def(path):
    """Die, placed components and the components on each net."""
    units = None
    die = None
    components = {}
    nets = []
    section = None
    connections = None
    pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    place = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = numbers[:4]
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                connections = None
                continue
            if section == "components":
                found = place.match(line)
                if found:
                    name, master, x, y, orient = found.groups()
                    components[name] = (master, int(x), int(y), orient)
                elif line.lstrip().startswith("- "):
                    raise SystemExit(f"unit_picture: component without a place in {path}: {line.strip()}")
                continue
            text = line.lstrip()
            if text.startswith("- "):
                connections = []
                nets.append(connections)
                text = text[2:].split(None, 1)[1] if len(text.split()) > 2 else ""
            if connections is None:
                continue
            cut = text.find("+")
            if cut >= 0:
                text = text[:cut]
            connections.extend(instance for instance, _ in pair.findall(text) if instance != "PIN")
            if cut >= 0 or text.rstrip().endswith(";"):
                connections = None
    if units is None or die is None or not components:
        raise SystemExit(f"unit_picture: {path} lacks UNITS, DIEAREA or placed COMPONENTS")
    return units, [value / units for value in die], components, nets


def unit_of_name(name):
    head = name.replace("\\", "").split(".")[0].split("[")[0]
    for index, (_, _, pattern) in enumerate(UNITS):
        if re.fullmatch(pattern, head):
            return index
    return None


def trace_units(cells, nets):
    """Units of the named cells, then of the others by the units that they share nets with."""
    unit = {name: unit_of_name(name) for name in cells}
    named = sum(1 for value in unit.values() if value is not None)
    silent = {index for index, (label, _, _) in enumerate(UNITS) if label in SILENT_UNITS}
    neighbours = {name: [] for name in cells}
    for members in nets:
        members = [name for name in members if name in neighbours]
        if len(members) < 2 or len(members) > LARGEST_TRACED_NET:
            continue
        for name in members:
            neighbours[name].append(members)

    rounds = 0
    open_cells = [name for name, value in unit.items() if value is None]
    while open_cells:
        rounds += 1
        found = {}
        for name in open_cells:
            votes = Counter()
            for members in neighbours[name]:
                for other in members:
                    if other != name and unit[other] is not None and unit[other] not in silent:
                        votes[unit[other]] += 1
            if votes:
                found[name] = max(sorted(votes), key=lambda index: votes[index])
        if not found:
            break
        unit.update(found)
        open_cells = [name for name in open_cells if name not in found]
    return unit, named, rounds


def text_region(layout, text, size, x, y, angle=0, centre=True):
    region = db.TextGenerator.default_generator().text(text.upper(), layout.dbu, size)
    box = region.bbox()
    if centre:
        region.move(-box.center().x, -box.center().y)
    else:
        region.move(-box.left, -box.bottom)
    return region.transformed(db.ICplxTrans(1.0, angle, False, round(x / layout.dbu), round(y / layout.dbu)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=600, help="picture width in pixels")
    args = parser.parse_args()

    sizes, blocks = read_sizes(args.lef)
    units, die, components, nets = read_def(args.def_path)
    missing = sorted({master for master, *_ in components.values() if master not in sizes})
    if missing:
        raise SystemExit(f"unit_picture: no LEF size for {missing[:5]}")

    macros = {name: place for name, place in components.items() if place[0] in blocks}
    cells = {name: place for name, place in components.items()
             if name not in macros and not PHYSICAL.match(place[0])}
    unit, named, rounds = trace_units(cells, nets)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("unit_picture")
    colours = [colour for _, colour, _ in UNITS] + [UNTRACED[1], MACRO_FILL, INK]
    layers = [layout.layer(index, 0) for index in range(len(colours))]
    untraced_layer, macro_layer, ink_layer = layers[-3:]

    # Cells
    counts = Counter()
    for name, (master, x, y, orient) in cells.items():
        width, height = sizes[master]
        if orient in SWAPPED_ORIENTS:
            width, height = height, width
        index = unit[name]
        counts[index] += 1
        layer = untraced_layer if index is None else layers[index]
        top.shapes(layer).insert(db.Box(x, y, x + round(width * units), y + round(height * units)))

    # Macros and their names
    ink = top.shapes(ink_layer)
    for name, (master, x, y, orient) in sorted(macros.items()):
        width, height = sizes[master]
        if orient in SWAPPED_ORIENTS:
            width, height = height, width
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        top.shapes(macro_layer).insert(box)
        label = macro_label(name)
        centre_x = (box.left + box.right) / 2 / units
        centre_y = (box.bottom + box.top) / 2 / units
        upright = height > 2 * width
        ink.insert(text_region(layout, label, 5.0, centre_x, centre_y, 90 if upright else 0))

    # Die outline
    die_box = db.Box(*(round(value * units) for value in die))
    ink.insert(db.Region(die_box.enlarged(round(1.0 * units))) - db.Region(die_box))

    # Legend under the die, three columns
    entries = [(label, layers[index], counts[index]) for index, (label, _, _) in enumerate(UNITS)]
    entries.append((UNTRACED[0], untraced_layer, counts[None]))
    columns = 3
    column_width = (die[2] - die[0]) / columns
    row_height = 9.0
    legend_top = die[1] - 6.0
    for position, (label, layer, count) in enumerate(entries):
        column, row = position % columns, position // columns
        x = die[0] + column * column_width
        y = legend_top - (row + 1) * row_height
        top.shapes(layer).insert(db.Box(round(x * units), round(y * units), round((x + 6) * units), round((y + 6) * units)))
        ink.insert(text_region(layout, label, 4.5, x + 8, y + 0.7, centre=False))
    legend_bottom = legend_top - (len(entries) + columns - 1) // columns * row_height - 3

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    fills = {layer: colour for layer, colour in zip(layers, colours)}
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

    area = db.DBox(die[0] - 3, legend_bottom, die[2] + 3, die[3] + 3)
    height = round(args.width * area.height() / area.width())
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, area, False)

    print(f"unit_picture: {len(cells)} cells, {named} named by unit, the rest traced over nets of at most "
          f"{LARGEST_TRACED_NET} pins in {rounds} rounds; {counts[None]} not traced; {len(macros)} macros")
    for label, _, count in entries:
        print(f"  {label:32s} {count:7d}")
    print(f"unit_picture: wrote {args.out} ({args.width} x {height} px)")


def macro_label(name):
    clean = name.replace("\\", "")
    found = re.search(r"\[(\d+)\]", clean)
    number = found.group(1) if found else ""
    if clean.startswith("u_ingress"):
        return f"est {number}"
    if "cov_bank" in clean:
        return f"cov {number}"
    if "coef_bank" in clean:
        return "coef"
    return clean.split(".")[0]


if __name__ == "__main__":
    sys.exit(main())
