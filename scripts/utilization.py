#!/usr/bin/env python3
import argparse
import re
import sys

TARGET = 0.53
TOLERANCE = 0.01
ASPECT = 1.5
ASPECT_TOLERANCE = 0.005
NO_AREA = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")


def read_lef(paths):
    sizes = {}
    blocks = set()
    sites = {}
    for path in paths:
        master = site = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master, site = words[1], None
            elif words[:1] == ["SITE"] and len(words) == 2:
                master, site = None, words[1]
            elif master and words[:1] == ["CLASS"] and words[1] == "BLOCK":
                blocks.add(master)
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = float(words[1]) * float(words[3])
            elif words[:1] == ["SIZE"] and site:
                sites[site] = float(words[3])
    return sizes, blocks, sites


def synthesized_area(path, top, sizes, blocks):
    # The netlist keeps its units as modules, so each module's cells are summed and
    # the modules are added up from the top down.
    modules = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\((.*?)^endmodule", open(path).read(), re.M | re.S):
        modules[match[1]] = re.findall(r"^\s*(\\?[\w$]+)\s+\\?\S+\s*\(", match[2], re.M)
    missing = set()

    def area(module):
        total = 0.0
        for master in modules[module]:
            if master in modules:
                total += area(master)
            elif master in blocks:
                continue
            elif master in sizes:
                total += sizes[master]
            else:
                missing.add(master)
        return total

    if top not in modules:
        raise SystemExit(f"FAIL no module {top} in {path}")
    return area(top), missing


def read_def(path, sizes, blocks, sites):
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(v) / dbu for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not rows:
        raise SystemExit(f"FAIL no rows in {path}")
    if rows[0][0] not in sites:
        raise SystemExit(f"FAIL no LEF size for site {rows[0][0]}")
    x1 = min(int(r[1]) for r in rows) / dbu
    y1 = min(int(r[2]) for r in rows) / dbu
    x2 = max(int(r[1]) + int(r[3]) * int(r[5]) for r in rows) / dbu
    y2 = max(int(r[2]) for r in rows) / dbu + sites[rows[0][0]]
    core = (x1, y1, x2, y2)

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    cells = taps = macros = 0.0
    missing = set()
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", section[1] if section else "", re.M):
        if NO_AREA.match(master):
            continue
        if master not in sizes:
            missing.add(master)
        elif master in blocks:
            macros += sizes[master]
        elif TAP.match(master):
            taps += sizes[master]
        else:
            cells += sizes[master]
    return die, core, cells, taps, macros, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed or final design")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--top", default="prach_top")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--target", type=float, default=TARGET, help="starting utilization of the outline")
    args = parser.parse_args()

    sizes, blocks, sites = read_lef(args.lef)
    synth_cells, synth_missing = synthesized_area(args.synth, args.top, sizes, blocks)
    die, core, cells, taps, macros, def_missing = read_def(args.def_file, sizes, blocks, sites)
    failures = []
    for master in sorted(synth_missing | def_missing):
        failures.append(f"no LEF size for {master}")

    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    core_area = core_width * core_height
    aspect = die_width / die_height
    starting = (synth_cells + macros) / core_area
    final = (cells + taps + macros) / core_area

    print(f"outline: {die_width:.2f} x {die_height:.2f} um, {aspect:.4f}:1 (target 3:2)")
    print(f"core: {core_width:.2f} x {core_height:.2f} um, {core_area:.1f} um2")
    print(f"synthesized cells {synth_cells:.1f} um2, macros {macros:.1f} um2")
    print(f"starting utilization: {100 * starting:.2f}% (target {100 * args.target:.0f}% within {100 * TOLERANCE:.0f} point)")
    print(f"final utilization: {100 * final:.2f}% (cells {cells:.1f} um2, taps {taps:.1f} um2, "
          f"macros {macros:.1f} um2; fill and decap left out)")

    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        failures.append(f"the outline is {aspect:.4f}:1, not 3:2")
    if abs(starting - args.target) > TOLERANCE:
        failures.append(f"the starting utilization is {100 * starting:.2f}%, off {100 * args.target:.0f}% by more than a point")
    if macros == 0.0:
        failures.append("no macros in the design")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
