"""Stream the final DEF to GDS, with each cell's own layout in place of its LEF view."""

import argparse
import re
import sys

import klayout.db as db


def masters_of(def_path):
    """Masters that the DEF places, from its COMPONENTS section."""
    masters = set()
    inside = False
    with open(def_path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                masters.add(words[2])
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--empty", default="", help="masters that may stay without a layout, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology file names its LEFs relative to the DEF's folder, and a DEF read from elsewhere
    # then loses its vias with only a warning. The LEFs are therefore given here by their full paths.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef

    layout = db.Layout()
    layout.dbu = options.lefdef_config.dbu
    layout.read(args.def_path, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {args.top}")

    # Cell layouts by name
    libraries = []
    found = {}
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        if abs(library.dbu - layout.dbu) > 1e-9:
            sys.exit(f"gds: {path} has a database unit of {library.dbu}, the DEF {layout.dbu}")
        libraries.append(library)
        for cell in library.each_cell():
            found.setdefault(cell.name, cell)

    # LEF views give way to the cells' layouts
    empty = re.compile(args.empty) if args.empty else None
    missing = []
    blank = []
    for name in sorted(masters_of(args.def_path)):
        cell = layout.cell(name)
        if cell is None:
            missing.append(name)
            continue
        cell.clear()
        if name in found:
            cell.copy_tree(found[name])
        elif empty and empty.fullmatch(name):
            blank.append(name)
        else:
            missing.append(name)
    if blank:
        print(f"gds: no layout, left empty: {' '.join(blank)}")
    if missing:
        sys.exit(f"gds: no layout for {' '.join(missing)}")

    # One top cell alone
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            print(f"gds: dropped the stray top cell {cell.name}")
            cell.prune_cell()

    # Every metal and via layer of the signal wires must hold shapes, or the vias were lost
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = 0
        for _ in top.begin_shapes_rec(index):
            shapes += 1
        counts[(info.layer, info.datatype)] = shapes
    names = {(19, 0): "M1", (20, 0): "M2", (30, 0): "M3", (40, 0): "M4", (50, 0): "M5", (60, 0): "M6",
             (70, 0): "M7", (21, 0): "V1", (25, 0): "V2", (35, 0): "V3", (45, 0): "V4", (55, 0): "V5",
             (65, 0): "V6", (75, 0): "V7"}
    for key, name in names.items():
        print(f"gds: {name} ({key[0]}/{key[1]}) {counts.get(key, 0)} shapes")
    empty_layers = [name for key, name in names.items() if not counts.get(key)]
    if empty_layers:
        sys.exit(f"gds: no shapes on {' '.join(empty_layers)}")

    layout.write(args.out)
    print(f"gds: wrote {args.out}, {sum(1 for _ in layout.each_cell())} cells")


if __name__ == "__main__":
    main()
