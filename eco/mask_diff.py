#!/usr/bin/env python3
"""Which GDS layers of the top cell differ between two releases of the layout.

Shapes drawn in the top cell are compared layer by layer, and placements of other cells (standard
cells, macros and vias) by cell and transformation. A changed placement counts against every layer
that its cell draws on. Prints a table and writes it to --out.
"""
import argparse
import collections
import re
import sys

import klayout.db as db


def read(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"mask_diff: no cell {top_name} in {path}")
    return layout, top


def layer_names(layout):
    return {index: f"{info.layer}/{info.datatype}" for index, info in zip(layout.layer_indexes(), layout.layer_infos())}


def shapes(layout, top):
    found = {}
    for index, name in layer_names(layout).items():
        found[name] = collections.Counter(str(shape.polygon) for shape in top.shapes(index).each() if shape.polygon)
    return found


def placements(layout, top):
    found = collections.Counter()
    for instance in top.each_inst():
        found[(layout.cell(instance.cell_index).name, str(instance.cplx_trans))] += instance.size()
    return found


def cell_layers(layout, name):
    cell = layout.cell(name)
    names = layer_names(layout)
    return {names[index] for index in layout.layer_indexes() if not cell.bbox_per_layer(index).empty()}


def technology_names(path):
    """Layer names of a KLayout technology file's layer map, by layer/datatype."""
    text = open(path).read()
    return {f"{layer}/{datatype}": name for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for the layer names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before_layout, before_top = read(args.before, args.top)
    after_layout, after_top = read(args.after, args.top)
    before_shapes = shapes(before_layout, before_top)
    after_shapes = shapes(after_layout, after_top)

    rows = collections.defaultdict(lambda: [0, 0, 0, 0])
    for name in set(before_shapes) | set(after_shapes):
        old = before_shapes.get(name, collections.Counter())
        new = after_shapes.get(name, collections.Counter())
        rows[name][0] += sum((old - new).values())
        rows[name][1] += sum((new - old).values())

    old_places = placements(before_layout, before_top)
    new_places = placements(after_layout, after_top)
    for (cell, trans), count in (old_places - new_places).items():
        for name in cell_layers(before_layout, cell):
            rows[name][2] += count
    for (cell, trans), count in (new_places - old_places).items():
        for name in cell_layers(after_layout, cell):
            rows[name][3] += count

    def order(name):
        layer, datatype = name.split("/")
        return int(layer), int(datatype)

    known = technology_names(args.tech)
    if not known:
        sys.exit(f"mask_diff: no layer map in {args.tech}")
    lines = ["layer\tname\tshapes_removed\tshapes_added\tplacements_removed\tplacements_added\tchanged"]
    for name in sorted(set(before_shapes) | set(after_shapes) | set(rows), key=order):
        removed, added, gone, new = rows[name]
        changed = "yes" if removed or added or gone or new else "no"
        lines.append(f"{name}\t{known.get(name, '-')}\t{removed}\t{added}\t{gone}\t{new}\t{changed}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
