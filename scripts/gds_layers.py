#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files of one block: which masks differ."""

import argparse
import os
import re
import sys
from collections import defaultdict

import klayout.db as db


def layer_names(path):
    names = {}
    if not path or not os.path.exists(path):
        return names
    text = open(path).read()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)@\d+</source>", text):
        words = name.split()
        names[source] = " ".join(words[3:]) if len(words) > 3 else name.strip()
    return names


def shapes(cell, index):
    found = set()
    for shape in cell.shapes(index).each():
        if shape.is_text():
            found.add(("text", str(shape.text)))
        else:
            found.add(("poly", str(shape.polygon)))
    return found


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("revised")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", help="layer properties file that names the layers")
    arguments = parser.parse_args(argv)

    layouts = []
    for path in (arguments.base, arguments.revised):
        layout = db.Layout()
        layout.read(path)
        if layout.cell(arguments.top) is None:
            sys.exit("gds layers: %s has no cell %s" % (path, arguments.top))
        layouts.append(layout)
    base, revised = layouts
    names = layer_names(arguments.layers)

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    # placements of the top cell, then every cell's own shapes, layer by layer
    def placements(layout):
        top = layout.cell(arguments.top)
        return {(layout.cell(inst.cell_index).name, str(inst.trans)) for inst in top.each_inst()}

    placed_base, placed_revised = placements(base), placements(revised)
    print("placements in %s: %d in the base, %d in the revision" % (arguments.top, len(placed_base), len(placed_revised)))
    changed = defaultdict(lambda: [0, 0, set()])

    # a placement that comes or goes changes every layer that its cell draws on
    moved = defaultdict(lambda: [0, 0])
    for side, difference in ((0, placed_base - placed_revised), (1, placed_revised - placed_base)):
        layout = layouts[side]
        for name, _ in difference:
            moved[name][side] += 1
    for name, (gone, new) in sorted(moved.items()):
        layout = revised if revised.cell(name) is not None else base
        cell = layout.cell(name)
        drawn = []
        for index in layout.layer_indexes():
            if not cell.bbox_per_layer(index).empty():
                info = layout.get_info(index)
                key = (info.layer, info.datatype)
                drawn.append(names.get("%d/%d" % key, "%d/%d" % key))
                entry = changed[key]
                entry[0] += gone
                entry[1] += new
                entry[2].add(name + " placements")
        print("  %s: %d placements removed, %d added, on %s" % (name, gone, new, ", ".join(drawn)))

    cell_names = {cell.name for cell in base.each_cell()} | {cell.name for cell in revised.each_cell()}
    for name in sorted(cell_names):
        cells = [layout.cell(name) for layout in layouts]
        for key in sorted(keys):
            sets = []
            for layout, cell in zip(layouts, cells):
                index = layout.find_layer(key[0], key[1])
                sets.append(shapes(cell, index) if cell is not None and index is not None else set())
            gone, new = len(sets[0] - sets[1]), len(sets[1] - sets[0])
            if gone or new:
                entry = changed[key]
                entry[0] += gone
                entry[1] += new
                entry[2].add(name)

    print("%-9s %-22s %10s %10s  cells" % ("layer", "name", "removed", "added"))
    for key in sorted(keys):
        label = "%d/%d" % key
        if key in changed:
            gone, new, where = changed[key]
            print("%-9s %-22s %10d %10d  %s" % (label, names.get(label, ""), gone, new, " ".join(sorted(where))))
        else:
            print("%-9s %-22s %10s %10s" % (label, names.get(label, ""), "same", "same"))
    layers = sorted(changed)
    print("layers that differ: %s" % (", ".join(names.get("%d/%d" % key, "%d/%d" % key) for key in layers) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
