#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import statistics
import sys
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("draws", nargs="+", type=Path, help="output folders of sign-off's drc check, one a seed")
parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the layout's DEF, for its die")
parser.add_argument("--grid", nargs=2, type=int, default=[23, 15], metavar=("COLUMNS", "ROWS"),
                    help="the windows that the deck samples from")
parser.add_argument("--min-coverage", type=float, default=90.0, help="percent of the windows")
parser.add_argument("--required", type=Path, help="file of windows that every tally must cover, one 'column,row' a line")
parser.add_argument("--unreached", type=Path, help="file to list the required windows that no draw reached")
args = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


# DIE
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


# WINDOWS
# A window's file holds the shapes that touch it, long wires whole, so its place is taken from
# the median centre of the small shapes, which lie inside it or within a micron of it.
def window_of(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    xs, ys = [], []
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            box = shape.dbbox()
            if box.width() < 1.5 and box.height() < 1.5:
                xs.append(box.center().x)
                ys.append(box.center().y)
    if not xs:
        return None
    return int(statistics.median(xs) // pitch_x), int(statistics.median(ys) // pitch_y)


covered = {}
layouts = set()
for folder in args.draws:
    report_path = folder / "report.json"
    if not report_path.is_file():
        fail(f"{report_path} is missing")
        continue
    report = json.loads(report_path.read_text())
    check = report.get("checks", {}).get("drc")
    if not check:
        fail(f"{folder}: the report has no drc check")
        continue
    if check.get("status") != "pass":
        fail(f"{folder}: drc is {check.get('status')}")
    # Every draw keeps a copy of the DEF that it judged, also when it judged a build folder
    # outside the project, whose GDS its report does not list.
    copy = folder / "layout" / "final.def"
    layouts.add(hashlib.sha256(copy.read_bytes()).hexdigest() if copy.is_file() else None)
    sampled = None
    for note in check.get("notes", []):
        found = re.match(r"the deck ran on (\d+) of the die's (\d+) windows", note)
        if found:
            sampled, total = int(found.group(1)), int(found.group(2))
            if total != columns * rows:
                fail(f"{folder}: the die has {total} windows, not {columns} x {rows}")
    if sampled is None:
        fail(f"{folder}: no note gives the windows sampled")
        continue
    files = sorted((folder / "drc").glob("window*.gds"))
    if len(files) != sampled:
        fail(f"{folder}: {len(files)} window files for {sampled} windows sampled")
    windows = set()
    for path in files:
        window = window_of(path)
        if window is None or not (0 <= window[0] < columns and 0 <= window[1] < rows):
            fail(f"{path} lies in no window")
            continue
        if window in windows:
            fail(f"{path} repeats window {window} of its draw")
        windows.add(window)
        covered.setdefault(window, []).append(folder.name)
    before = len(covered) - len([w for w in windows if covered[w] == [folder.name]])
    print(f"{folder.name}: drc {check.get('status')}, {len(windows)} windows, "
          f"{len(covered) - before} not drawn before")

if layouts != {hashlib.sha256(args.def_file.read_bytes()).hexdigest()}:
    fail(f"the draws did not all judge the layout of {args.def_file}")

# COVERAGE
every = {(column, row) for column in range(columns) for row in range(rows)}
missing = sorted(every - set(covered))
share = 100.0 * len(covered) / len(every)
print(f"coverage: {len(covered)} of {len(every)} windows ({share:.1f}%) in {len(args.draws)} draws")
print("never drawn (column, row from the south-west corner, "
      f"{pitch_x:.3f} x {pitch_y:.3f} um): " + (" ".join(f"{c},{r}" for c, r in missing) or "none"))
if share < args.min_coverage:
    fail(f"the draws cover {share:.1f}% of the windows, below {args.min_coverage:.0f}%")

# REQUIRED WINDOWS
# Such as those that hold a fix's wires, each of which must have been drawn.
if args.required:
    if not args.required.is_file():
        fail(f"{args.required} is missing")
    else:
        required = set()
        for line in args.required.read_text().split():
            found = re.fullmatch(r"(\d+),(\d+)", line)
            if not found:
                fail(f"{args.required}: cannot read {line!r}")
                continue
            required.add((int(found.group(1)), int(found.group(2))))
        if not required:
            fail(f"{args.required} names no window")
        unreached = sorted(required - set(covered))
        print(f"required windows: {len(required) - len(unreached)} of {len(required)} drawn; never drawn: "
              + (" ".join(f"{c},{r}" for c, r in unreached) or "none"))
        if args.unreached:
            args.unreached.write_text("".join(f"{c},{r}\n" for c, r in unreached))
        if unreached:
            fail(f"{len(unreached)} required windows were never drawn")

if failures:
    print(f"{len(failures)} failures")
    sys.exit(1)
print("drc coverage: PASS")
