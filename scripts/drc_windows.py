#!/usr/bin/env python3
"""The project's own stand-in for sign-off's DRC in windows that its seeded draws never reached.

Sign-off's drc check runs the flow's KLayout deck on a fifth of the die's windows, chosen by its
seed. Where no draw has reached a window that holds a fix's wires, this script clips that window
(with a halo, so that no shape is cut at the window's edge) out of the base's GDS and out of the
fix's GDS, runs the same flow deck on both clips, and compares the markers whose centres lie in
the window itself:

- a marker in the fix's clip that the base's clip does not have (same rule, same place) fails;
- a marker of a rule that no passing sign-off draw showed fails, since sign-off would judge it.

The deck's markers in rules that passing draws also showed are those that sign-off does not
judge. A clip that the deck cannot read, a run without a report, or a window with no shape is a
failure. --inject puts a 20 x 20 nm square of M2 into the fix's clip, for the failing case.
"""
import argparse
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser()
parser.add_argument("base_gds", type=Path)
parser.add_argument("fix_gds", type=Path)
parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the layout's DEF, for its die")
parser.add_argument("--windows", type=Path, required=True, help="file of windows, one 'column,row' a line")
parser.add_argument("--draws", nargs="+", type=Path, required=True,
                    help="output folders of passing sign-off drc draws, for the rules that sign-off does not judge")
parser.add_argument("--black-boxes", nargs="*", default=[], type=Path,
                    help="LEF files of the macros that have no layout, for their outlines and obstructions")
parser.add_argument("--deck", type=Path, required=True, help="the flow's KLayout deck")
parser.add_argument("--out", type=Path, required=True, help="folder for the clips and the deck's reports")
parser.add_argument("--grid", nargs=2, type=int, default=[23, 15], metavar=("COLUMNS", "ROWS"))
parser.add_argument("--halo", type=float, default=3.0, help="um of layout kept around each window")
parser.add_argument("--klayout", default="klayout")
parser.add_argument("--inject", action="store_true", help="bad case: a lone M2 square in the fix's clip")
args = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


# DIE AND WINDOWS
def die_of(path):
    units = area = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                area = [int(value) for value in found.groups()]
            if line.startswith("COMPONENTS"):
                break
    if units is None or area is None:
        return None
    return (area[2] - area[0]) / units, (area[3] - area[1]) / units


die = die_of(args.def_file) if args.def_file.is_file() else None
if die is None:
    print(f"FAIL {args.def_file} gives no die")
    sys.exit(1)
columns, rows = args.grid
pitch_x, pitch_y = die[0] / columns, die[1] / rows

windows = []
if not args.windows.is_file():
    print(f"FAIL {args.windows} is missing")
    sys.exit(1)
for word in args.windows.read_text().split():
    found = re.fullmatch(r"(\d+),(\d+)", word)
    if not found or not (int(found.group(1)) < columns and int(found.group(2)) < rows):
        fail(f"{args.windows}: cannot read {word!r}")
        continue
    windows.append((int(found.group(1)), int(found.group(2))))
if not windows:
    fail(f"{args.windows} names no window")


# BLACK BOXES
# Each placed macro with no layout, as its outline and the layers that its abstract obstructs.
def abstract_of(path):
    text = path.read_text()
    name = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M)
    obs = re.search(r"^\s*OBS\b(.*?)^\s*END\b", text, re.M | re.S)
    if not (name and size and obs):
        return None
    return name.group(1), float(size.group(1)), float(size.group(2)), set(re.findall(r"LAYER (\S+) ;", obs.group(1)))


abstracts = {}
for path in args.black_boxes:
    found = abstract_of(path) if path.is_file() else None
    if found is None:
        fail(f"{path} gives no macro with a size and obstructions")
        continue
    abstracts[found[0]] = found[1:]
black_boxes = []
with open(args.def_file) as handle:
    for line in handle:
        found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if found and found.group(2) in abstracts:
            width, height, layers = abstracts[found.group(2)]
            if found.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(found.group(3)) / 1000, int(found.group(4)) / 1000
            black_boxes.append((found.group(1), db.DBox(x, y, x + width, y + height), layers))
if args.black_boxes and len(black_boxes) == 0:
    fail(f"{args.def_file} places none of the black boxes")
print(f"black boxes placed: {len(black_boxes)}")


def in_black_box(rule, box):
    layer = rule.split(".")[0]
    for name, outline, layers in black_boxes:
        if layer in layers and outline.contains(box.p1) and outline.contains(box.p2):
            return name
    return None


# RULES THAT SIGN-OFF DOES NOT JUDGE
# Every marker in a passing draw lies in a rule that sign-off lets pass.
unjudged = set()
for folder in args.draws:
    listing = folder / "drc" / "violations.txt"
    report = folder / "report.json"
    if not listing.is_file() or not report.is_file() or '"status": "pass"' not in report.read_text():
        fail(f"{folder} is not a passing drc draw with its marker list")
        continue
    for line in listing.read_text().splitlines():
        if line.strip():
            unjudged.add(line.split()[0])
print(f"rules with markers in {len(args.draws)} passing draws: {len(unjudged)}")


# CLIPS
def clip(gds, box, path, inject):
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    index = layout.clip(top.cell_index(), box)
    cell = layout.cell(index)
    if inject:
        m2 = layout.layer(20, 0)
        centre = box.center()
        cell.shapes(m2).insert(db.DBox(centre.x - 0.01, centre.y - 0.01, centre.x + 0.01, centre.y + 0.01))
    if cell.bbox().empty():
        return False
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.add_cell(index)
    layout.write(str(path), options)
    return True


def value_box(value):
    for test, get in (("is_box", "box"), ("is_polygon", "polygon"), ("is_edge", "edge"),
                      ("is_edge_pair", "edge_pair"), ("is_path", "path")):
        if getattr(value, test)():
            return getattr(value, get)().bbox()
    return None


def markers(report_path, window_box):
    """(rule, box in nm) of each marker whose centre lies in the window; None if unreadable."""
    if not report_path.is_file():
        return None
    database = rdb.ReportDatabase("")
    database.load(str(report_path))
    found = Counter()
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        for value in item.each_value():
            box = value_box(value)
            if box is None:
                fail(f"{report_path}: a marker of {rule} has no shape")
                continue
            if window_box.contains(box.center()):
                found[(rule, round(box.left * 1000), round(box.bottom * 1000),
                       round(box.right * 1000), round(box.top * 1000))] += 1
                boxes[(rule, round(box.left * 1000), round(box.bottom * 1000),
                       round(box.right * 1000), round(box.top * 1000))] = box
    return found


boxes = {}
args.out.mkdir(parents=True, exist_ok=True)
for column, row in windows:
    window_box = db.DBox(column * pitch_x, row * pitch_y, (column + 1) * pitch_x, (row + 1) * pitch_y)
    clip_box = window_box.enlarged(args.halo, args.halo)
    found = {}
    for side, gds in (("base", args.base_gds), ("fix", args.fix_gds)):
        stem = args.out.resolve() / f"window_{column}_{row}_{side}"
        gds_path, report_path = stem.with_suffix(".gds"), stem.with_suffix(".lyrdb")
        report_path.unlink(missing_ok=True)
        if not gds.is_file() or not clip(gds, clip_box, gds_path, args.inject and side == "fix"):
            fail(f"window {column},{row}: no shapes clipped from {gds}")
            continue
        run = subprocess.run([args.klayout, "-b", "-r", str(args.deck), "-rd", f"in_gds={gds_path}",
                              "-rd", f"report_file={report_path}"],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        stem.with_suffix(".log").write_text(run.stdout)
        if run.returncode != 0:
            fail(f"window {column},{row}: the deck stopped on the {side} clip (exit {run.returncode})")
            continue
        found[side] = markers(report_path, window_box)
        if found[side] is None:
            fail(f"window {column},{row}: the deck wrote no report for the {side} clip")
    if set(found) != {"base", "fix"} or None in found.values():
        continue
    new = found["fix"] - found["base"]
    gone = found["base"] - found["fix"]
    rules_fix = Counter(key[0] for key in found["fix"].elements())
    rules_base = Counter(key[0] for key in found["base"].elements())
    print(f"window {column},{row} ({window_box.left:.3f} {window_box.bottom:.3f} {window_box.right:.3f} "
          f"{window_box.top:.3f} um): base {sum(rules_base.values())} markers, fix {sum(rules_fix.values())}, "
          f"new in the fix {sum(new.values())}, gone in the fix {sum(gone.values())}")
    for rule in sorted(set(rules_base) | set(rules_fix)):
        judged = "" if rule in unjudged else "  (no passing draw lists this rule)"
        print(f"  {rule}: base {rules_base[rule]}, fix {rules_fix[rule]}{judged}")
    for key in sorted(new):
        fail(f"window {column},{row}: {key[0]} at {key[1] / 1000:.3f} {key[2] / 1000:.3f} "
             f"{key[3] / 1000:.3f} {key[4] / 1000:.3f} is in the fix's clip only")
    for key in sorted(found["fix"]):
        if key[0] in unjudged:
            continue
        place = f"{key[0]} at {key[1] / 1000:.3f} {key[2] / 1000:.3f} {key[3] / 1000:.3f} {key[4] / 1000:.3f}"
        owner = in_black_box(key[0], boxes[key])
        if owner:
            print(f"  inside black box {owner}, not judged: {place}")
        else:
            fail(f"window {column},{row}: {place}, a rule that no passing draw lists")

if failures:
    print(f"{len(failures)} failures")
    sys.exit(1)
print("drc windows: PASS")
