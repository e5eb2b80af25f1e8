#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser(
    description="M4 shapes that come within the deck's M4.S.2 spacing of a supply grid pad on an SRAM")
parser.add_argument("gds", type=Path, help="the layout's final GDS")
parser.add_argument("def_file", type=Path, metavar="def", help="the same layout's final DEF")
parser.add_argument("--lef", nargs="+", type=Path, required=True,
                    help="LEF files: the technology's, for its fixed vias, and the SRAM macros', for their sizes")
parser.add_argument("--deck", type=Path, required=True, help="the flow's KLayout deck")
args = parser.parse_args()


def stop(text):
    print(f"FAIL {text}")
    sys.exit(1)


for path in [args.gds, args.def_file, args.deck, *args.lef]:
    if not path.is_file():
        stop(f"{path} is missing")

# RULE FROM THE DECK
# The deck flags M4.S.2 with m4.space(40.nm, projection).edges.with_angle(90): two facing M4
# edges closer than 40 nm, measured square to the edges over the length where they overlap in
# projection, kept where the edges are vertical. The query below runs the same space check, with
# the same metric and limit, on the merged M4 polygons, and keeps the same edges. Any other form
# of the rule stops the query, because it would no longer match the deck.
deck = args.deck.read_text()
layers = {}
for name in ("m4", "v4"):
    found = re.search(rf"^\s*{name}\s*=\s*input\((\d+),\s*(\d+)\)", deck, re.M)
    if not found:
        stop(f"{args.deck} has no input layer for {name}")
    layers[name] = db.LayerInfo(int(found.group(1)), int(found.group(2)))

rule = re.search(r"^\s*(.*?)\.output\(\"M4\.S\.2\"", deck, re.M)
expression = rule.group(1) if rule else ""
if re.fullmatch(r"\w+", expression):
    found = re.search(rf"^\s*{expression}\s*=\s*(.+?)\s*$", deck, re.M)
    expression = found.group(1) if found else ""
form = re.fullmatch(r"m4\.space\(([\d.]+)\.nm,\s*(projection|euclidian|square)\)(?:\.edges\.with_angle\((0|90)\))?",
                    expression)
if not form:
    stop(f"{args.deck}: M4.S.2 is {expression or 'not found'!r}, a form that this query does not match")
limit_nm = float(form.group(1))
metrics = {"projection": db.Region.Projection, "euclidian": db.Region.Euclidian,
           "square": db.Region.Square}[form.group(2)]
angle = None if form.group(3) is None else int(form.group(3))
edges_kept = {None: "all edges", 0: "horizontal edges", 90: "vertical edges"}[angle]
print(f"deck: M4 {layers['m4']}, V4 {layers['v4']}, M4.S.2 space under {limit_nm:g} nm, {form.group(2)}, {edges_kept}")

# SRAM SIZES AND FIXED VIAS
sizes = {}
via_shapes = {}
for path in args.lef:
    text = path.read_text(errors="replace")
    for found in re.finditer(r"^MACRO (\S+)(.*?)^END \1\b", text, re.M | re.S):
        size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", found.group(2), re.M)
        if size and re.search(r"^\s*CLASS BLOCK\b", found.group(2), re.M):
            sizes[found.group(1)] = (float(size.group(1)), float(size.group(2)))
    for found in re.finditer(r"^VIA (\S+)(.*?)^END \1\b", text, re.M | re.S):
        shapes = defaultdict(list)
        for layer, corners in re.findall(r"LAYER (\S+) ;\s*((?:RECT (?:MASK \d+ )?[-\d. ]+;\s*)+)", found.group(2)):
            for box in re.findall(r"RECT (?:MASK \d+ )?(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) ;", corners):
                shapes[layer].append(db.DBox(*(float(value) for value in box)))
        via_shapes[found.group(1)] = shapes
if not sizes:
    stop(f"no block macro with a size in {' '.join(str(path) for path in args.lef)}")

# DEF SECTIONS
def_text = args.def_file.read_text(errors="replace")
units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", def_text, re.M)
if not units:
    stop(f"{args.def_file} has no distance units")
units = int(units.group(1))


def section(name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}\b", def_text, re.M | re.S)
    return found.group(1) if found else None


components, vias_text, special_text = section("COMPONENTS"), section("VIAS"), section("SPECIALNETS")
if components is None or special_text is None:
    stop(f"{args.def_file} has no COMPONENTS or no SPECIALNETS section")

# SRAM OUTLINES
srams = []
for found in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", components, re.M):
    if found.group(2) not in sizes:
        continue
    width, height = sizes[found.group(2)]
    if found.group(5) in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(found.group(3)) / units, int(found.group(4)) / units
    srams.append((found.group(1), db.DBox(x, y, x + width, y + height)))
srams.sort()
if not srams:
    stop(f"{args.def_file} places no macro of {', '.join(sorted(sizes))}")
print(f"SRAMs placed: {len(srams)}")

# VIA DEFINITIONS
# The rectangles of each of the DEF's own vias, in microns about its origin, from either a RECT
# list or a via rule's cut array. They stand beside the technology's fixed vias.
def rule_via(text):
    values = {}
    for keyword, count in (("CUTSIZE", 2), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2), ("ORIGIN", 2),
                           ("OFFSET", 4)):
        found = re.search(rf"\+ {keyword}" + r"\s+(-?\d+)" * count, text)
        values[keyword] = [int(value) for value in found.groups()] if found else None
    via_layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
    if not via_layers or None in (values["CUTSIZE"], values["CUTSPACING"], values["ENCLOSURE"]):
        return None
    bottom, cut, top = via_layers.groups()
    rows, columns = values["ROWCOL"] or [1, 1]
    cut_x, cut_y, space_x, space_y = (value / units for value in values["CUTSIZE"] + values["CUTSPACING"])
    enclosure = [value / units for value in values["ENCLOSURE"]]
    origin_x, origin_y = (value / units for value in values["ORIGIN"] or [0, 0])
    offset = [value / units for value in values["OFFSET"] or [0, 0, 0, 0]]

    width, height = columns * cut_x + (columns - 1) * space_x, rows * cut_y + (rows - 1) * space_y
    array = db.DBox(-width / 2, -height / 2, width / 2, height / 2).moved(origin_x, origin_y)
    shapes = defaultdict(list)
    shapes[bottom].append(array.enlarged(enclosure[0], enclosure[1]).moved(offset[0], offset[1]))
    shapes[top].append(array.enlarged(enclosure[2], enclosure[3]).moved(offset[2], offset[3]))
    for row in range(rows):
        for column in range(columns):
            left, low = array.left + column * (cut_x + space_x), array.bottom + row * (cut_y + space_y)
            shapes[cut].append(db.DBox(left, low, left + cut_x, low + cut_y))
    return shapes


for entry in (vias_text or "").split(";"):
    name = re.match(r"\s*- (\S+)", entry)
    if not name:
        continue
    if "+ PATTERN" in entry or "+ POLYGON" in entry:
        via_shapes[name.group(1)] = None
    elif "+ VIARULE" in entry:
        via_shapes[name.group(1)] = rule_via(entry)
    else:
        shapes = defaultdict(list)
        for found in re.finditer(r"\+ RECT (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            left, low, right, high = (int(value) / units for value in found.groups()[1:])
            shapes[found.group(1)].append(db.DBox(left, low, right, high))
        via_shapes[name.group(1)] = shapes

# SUPPLY GRID VIAS
# Each via placed in the special wiring of a power or ground net, at its point. A '*' repeats
# the previous point's coordinate.
placements = defaultdict(list)
uses = {}
unknown = Counter()
net = None
for line in special_text.splitlines():
    header = re.match(r"\s*- (\S+)", line)
    if header:
        net = header.group(1)
    use = re.search(r"\+ USE (\w+)", line)
    if use:
        uses[net] = use.group(1)
    tokens = line.replace("(", " ( ").replace(")", " ) ").split()
    x = y = None
    for index, token in enumerate(tokens):
        if token != "(" or index + 3 >= len(tokens):
            continue
        point = tokens[index + 1:index + 4]
        if not re.fullmatch(r"-?\d+|\*", point[0]) or not re.fullmatch(r"-?\d+|\*", point[1]):
            continue
        x = x if point[0] == "*" else int(point[0])
        y = y if point[1] == "*" else int(point[1])
        following = index + 4 if point[2] == ")" else index + 5
        after = tokens[following] if following < len(tokens) else ";"
        if after in ("(", ")", "NEW", "+", ";"):
            continue
        if after not in via_shapes:
            unknown[after] += 1
            continue
        placements[net].append((after, x / units, y / units))

supply_nets = sorted(name for name, use in uses.items() if use in ("POWER", "GROUND"))
if not supply_nets:
    stop(f"{args.def_file} has no special net of use POWER or GROUND")
if unknown:
    stop(f"{args.def_file}: special wiring places vias that neither its VIAS section nor a LEF defines: "
         f"{', '.join(f'{name} ({count})' for name, count in sorted(unknown.items()))}")

# PADS ON THE SRAMS
# The M4 rectangle of every supply via with a V4 cut that lies on or inside an SRAM outline.
pads = []
for net in supply_nets:
    for name, x, y in placements[net]:
        shapes = via_shapes[name]
        if shapes is None:
            stop(f"{args.def_file}: via {name} of net {net} is drawn by a pattern or polygon, "
                 "which this query cannot read")
        if not shapes.get("V4") or not shapes.get("M4"):
            continue
        for metal in shapes["M4"]:
            box = metal.moved(x, y)
            owner = next((sram for sram, outline in srams if outline.touches(box)), None)
            if owner:
                pads.append((owner, net, box, [cut.moved(x, y) for cut in shapes["V4"]]))
if not pads:
    stop(f"no {', '.join(supply_nets)} via with M4 and V4 lies on or inside an SRAM outline")
pad_nets = Counter(net for _, net, _, _ in pads)
print(f"supply grid pads on the SRAMs: {len(pads)} ({', '.join(f'{net} {pad_nets[net]}' for net in supply_nets)})")
unpadded = [sram for sram, _ in srams if not any(owner == sram for owner, _, _, _ in pads)]
if unpadded:
    stop(f"no supply grid pad found on {', '.join(unpadded)}")

# LAYOUT
layout = db.Layout()
options = db.LoadLayoutOptions()
options.layer_map = db.LayerMap()
for info in layers.values():
    options.layer_map.map(info, layout.layer(info))
options.create_other_layers = False
try:
    layout.read(str(args.gds), options)
except RuntimeError as error:
    stop(f"{args.gds} cannot be read: {error}")
if len(layout.top_cells()) != 1:
    stop(f"{args.gds} has {len(layout.top_cells())} top cells, not one")
top = layout.top_cell()
metal = db.Region(top.begin_shapes_rec(layout.find_layer(layers["m4"]))).merged()
cuts_drawn = db.Region(top.begin_shapes_rec(layout.find_layer(layers["v4"])))
print(f"{args.gds}: top cell {top.name}, {metal.count()} merged M4 polygons")

# Every pad and cut that the DEF places must be drawn in the GDS, or the two are not one layout.
pad_boxes, pad_cuts = db.Region(), db.Region()
for _, _, box, cuts in pads:
    pad_boxes.insert(box.to_itype(layout.dbu))
    for cut in cuts:
        pad_cuts.insert(cut.to_itype(layout.dbu))
undrawn = (pad_boxes - metal) + (pad_cuts - cuts_drawn)
if not undrawn.is_empty():
    pad_boxes.merged_semantics = False
    stop(f"{args.gds} lacks the M4 or V4 of {pad_boxes.interacting(undrawn).count()} pads that {args.def_file} places")

# SPACING
# The pads are the merged M4 polygons that hold a supply cut on an SRAM, and every other merged
# polygon within reach is checked against them: separation for pad to other shape, and the
# space check of the pads alone for pad to pad and notches within a pad.
limit = round(limit_nm / 1000 / layout.dbu)
pad_polygons = metal.interacting(pad_cuts)
others = metal.interacting(pad_polygons.sized(limit)).not_interacting(pad_cuts)
found_pairs = list(pad_polygons.separation_check(others, limit, False, metrics).each())
found_pairs += list(pad_polygons.space_check(limit, False, metrics).each())


def gap(box, point):
    return math.hypot(max(box.left - point.x, 0, point.x - box.right), max(box.bottom - point.y, 0, point.y - box.top))


def kept(edge):
    if angle is None:
        return True
    return edge.dy() == 0 if angle == 0 else edge.dx() == 0


places = set()
for pair in found_pairs:
    if not (kept(pair.first) or kept(pair.second)):
        continue
    pad_edge = pair.first.to_dtype(layout.dbu)
    middle = pad_edge.p1 + (pad_edge.p2 - pad_edge.p1) * 0.5
    owner, net, _, _ = min(pads, key=lambda pad: gap(pad[2], middle))
    centre = pair.to_dtype(layout.dbu).bbox().center()
    places.add((owner, net, round(centre.x, 4), round(centre.y, 4), round(pair.distance() * layout.dbu * 1000, 2)))

# REPORT
# A place is the centre of the deck's marker, which spans the gap between the two edges.
for owner, net, x, y, distance in sorted(places):
    print(f"{owner} {net} pad: x {x:.4f} y {y:.4f} um, {distance:g} nm")
by_macro = Counter(owner for owner, *_ in places)
if places:
    print(f"FAIL {len(places)} places where M4 comes within {limit_nm:g} nm of an SRAM grid pad (M4.S.2): "
          + ", ".join(f"{owner} {count}" for owner, count in sorted(by_macro.items())))
    sys.exit(1)
print(f"PASS sram strap spacing: 0 places within {limit_nm:g} nm of {len(pads)} pads on {len(srams)} SRAMs")
