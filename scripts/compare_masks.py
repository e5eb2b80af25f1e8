#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("base", help="GDS of the base layout")
parser.add_argument("changed", help="GDS of the changed layout")
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
parser.add_argument("--held", nargs="*", default=[], help="layers that must be equal")
parser.add_argument("--windows", help="file that gets the DRC windows that hold a difference, one 'column,row' a line")
parser.add_argument("--grid", nargs=2, type=int, default=[23, 15], metavar=("COLUMNS", "ROWS"),
                    help="the windows that the deck samples from, over the die")
args = parser.parse_args()

# LAYER NAMES
# From the technology's layer map; a layer that it does not name keeps its number.
text = open(args.tech).read()
names = {}
for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
    names[(int(layer), int(datatype))] = name
if not names:
    print(f"FAIL {args.tech} has no layer map")
    sys.exit(1)
unknown = [layer for layer in args.held if layer not in names.values()]
if unknown:
    print(f"FAIL held layers {unknown} are not in the layer map")
    sys.exit(1)


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"FAIL {path} has {len(tops)} top cells")
        sys.exit(1)
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")] = index
    return layout, tops[0], layers


def own_shapes(cell, layers):
    return {name: db.Region(cell.shapes(index)) for name, index in layers.items()}


def cell_layers(layout, cell, layers):
    # Layers that a cell or anything below it draws on
    return {name for name, index in layers.items() if not cell.bbox_per_layer(index).empty()}


def placements(top):
    # Each placement of a child cell in the top cell, counted
    counts = collections.Counter()
    for instance in top.each_inst():
        array = instance.cell_inst
        counts[(instance.cell.name, str(array.trans), array.na, array.nb, str(array.a), str(array.b))] += 1
    return counts


base, base_top, base_layers = read(args.base)
changed, changed_top, changed_layers = read(args.changed)
if base.dbu != changed.dbu:
    print(f"FAIL database units differ: {base.dbu} and {changed.dbu}")
    sys.exit(1)
all_layers = sorted(set(base_layers) | set(changed_layers))

# CELLS
# A cell of the same name must draw the same shapes in both files, layer by layer.
reasons = collections.defaultdict(list)
base_cells = {cell.name: cell for cell in base.each_cell() if cell.cell_index() != base_top.cell_index()}
changed_cells = {cell.name: cell for cell in changed.each_cell() if cell.cell_index() != changed_top.cell_index()}
for name in sorted(set(base_cells) & set(changed_cells)):
    first = own_shapes(base_cells[name], base_layers)
    second = own_shapes(changed_cells[name], changed_layers)
    for layer in set(first) | set(second):
        if not (first.get(layer, db.Region()) ^ second.get(layer, db.Region())).is_empty():
            reasons[layer].append(f"cell {name} differs")

# PLACEMENTS
# A placement that only one file has changes every layer that its cell draws on.
base_placements = placements(base_top)
changed_placements = placements(changed_top)
added = changed_placements - base_placements
removed = base_placements - changed_placements
boxes = []
for counts, layout, cells, layers, word, top in ((added, changed, changed_cells, changed_layers, "added", changed_top),
                                                 (removed, base, base_cells, base_layers, "removed", base_top)):
    per_layer = collections.Counter()
    for key, count in counts.items():
        for layer in cell_layers(layout, cells[key[0]], layers):
            per_layer[layer] += count
    for instance in top.each_inst():
        array = instance.cell_inst
        if (instance.cell.name, str(array.trans), array.na, array.nb, str(array.a), str(array.b)) in counts:
            boxes.append(instance.dbbox())
    for layer, count in per_layer.items():
        reasons[layer].append(f"{count} placements {word}")

# TOP CELL SHAPES
# The wires, pins and labels that the top cell draws itself are compared by XOR, in um2.
areas = {}
base_own = own_shapes(base_top, base_layers)
changed_own = own_shapes(changed_top, changed_layers)
for layer in all_layers:
    difference = base_own.get(layer, db.Region()) ^ changed_own.get(layer, db.Region())
    boxes.extend(polygon.bbox().to_dtype(base.dbu) for polygon in difference.each())
    if not difference.is_empty():
        areas[layer] = difference.area() * base.dbu * base.dbu
        reasons[layer].append(f"top-cell shapes differ by {areas[layer]:.4f} um2")

# TABLE
print(f"{'layer':<12} {'result':<14} what differs")
failures = []
for layer in all_layers:
    if not reasons[layer]:
        print(f"{layer:<12} {'equal':<14}")
        continue
    result = "CHANGED, held" if layer in args.held else "changed"
    if layer in args.held:
        failures.append(layer)
    print(f"{layer:<12} {result:<14} {'; '.join(reasons[layer])}")
changed_names = [layer for layer in all_layers if reasons[layer]]

# WINDOWS
# The deck's windows tile the die's bounding box; every window that a difference touches.
if args.windows:
    if "DIEAREA" not in base_layers:
        print(f"FAIL {args.base} draws no DIEAREA, so the windows are unknown")
        sys.exit(1)
    die = base_top.dbbox_per_layer(base_layers["DIEAREA"])
    columns, rows = args.grid
    pitch_x, pitch_y = die.width() / columns, die.height() / rows
    windows = set()
    for box in boxes:
        for column in range(max(0, int((box.left - die.left) // pitch_x)), min(columns, int((box.right - die.left) // pitch_x) + 1)):
            for row in range(max(0, int((box.bottom - die.bottom) // pitch_y)), min(rows, int((box.top - die.bottom) // pitch_y) + 1)):
                windows.add((column, row))
    with open(args.windows, "w") as handle:
        for column, row in sorted(windows):
            handle.write(f"{column},{row}\n")
    print(f"windows with a difference ({columns} x {rows} over the die): {len(windows)}")
print(f"changed masks: {', '.join(changed_names) if changed_names else 'none'}")
if failures:
    print(f"FAIL held layers changed: {', '.join(failures)}")
    sys.exit(1)
empty = [layer for layer in args.held if layer not in all_layers]
if empty:
    print(f"held layers that neither file draws: {', '.join(empty)}")
print(f"held layers equal: {', '.join(args.held)}")
