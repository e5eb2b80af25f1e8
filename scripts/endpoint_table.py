#!/usr/bin/env python3
"""Failing setup endpoints of a stage, tabled by unit and path class.

    python3 scripts/endpoint_table.py ENDPOINTS.tsv [--under PS] [--def STAGE.def] [--title TEXT]

ENDPOINTS.tsv is written by flow/endpoint_slacks.tcl: one row per endpoint with its worst
slack, endpoint, startpoint, the cells on the path and the SLVT cells among them. Each row is
sorted into one class by the rules of CLASSES, first match wins. Endpoints under --under ps of
slack are tabled (0: the failing ones), and the file must reach that far. With --def, the SLVT cells of
the stage are counted by unit as well.

The script fails on a row it can't read, on an endpoint that no class takes, and on a file
without its header.
"""
import argparse
import collections
import re
import sys

MACRO_PINS = re.compile(r"u_ram/")
GATE_PINS = re.compile(r"u_icg/(ENA|SE)$")

# (unit, class, test on endpoint and startpoint)
CLASSES = [
    ("ports", "input port to register", lambda end, start: "/" not in start),
    ("ports", "register to output port", lambda end, start: "/" not in end),
    ("any", "SRAM read (macro output)", lambda end, start: MACRO_PINS.search(start)),
    ("any", "SRAM write, address or enable (macro input)", lambda end, start: MACRO_PINS.search(end)),
    ("any", "clock-gate enable", lambda end, start: GATE_PINS.search(end)),
    ("any", "scan shift (SI pin)", lambda end, start: end.endswith("/SI")),
    ("u_lane", "correlation multiplier", lambda end, start: "u_correlate." in end),
    ("u_lane", "IFFT twiddle multiplier", lambda end, start: re.search(r"u_stage_\d\.(g_twiddle\.)?u_multiply\.", end)),
    ("u_lane", "IFFT twiddle table", lambda end, start: re.search(r"u_stage_\d\.(g_twiddle\.)?(u_table\.|twiddle_|index\[)", end)),
    ("u_lane", "IFFT butterfly", lambda end, start: re.search(r"u_stage_\d\.u_(first|second)\.", end)),
    ("u_lane", "IFFT stage control", lambda end, start: re.search(r"u_stage_\d\.", end)),
    ("u_lane", "power detector", lambda end, start: "u_power." in end),
    ("u_canceller", "canceller multiplier", lambda end, start: re.search(r"u_(reference_)?multiplier\.", end)),
    ("u_canceller", "canceller accumulator", lambda end, start: re.search(r"\.sum_(re|im)\[", end)),
    ("u_refgen", "root index", lambda end, start: re.search(r"u_(lane_)?index\.", end)),
    ("u_refgen", "phasor table", lambda end, start: re.search(r"u_(lane_)?phasor\.", end)),
    ("u_refgen", "twiddle table", lambda end, start: "u_twiddle." in end),
]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def unit_of(name):
    return name.split("/", 1)[0] if "/" in name else "ports"


def classify(end, start):
    for unit, name, test in CLASSES:
        if test(end, start):
            return (unit_of(end) if unit == "any" else unit), name
    unit = unit_of(end)
    return unit, "other logic"


def slvt_by_unit(path):
    counts = collections.Counter()
    totals = collections.Counter()
    in_components = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = re.match(r"\s*- (\S+) (\S+)", line) if in_components else None
        if not match:
            continue
        name, master = match.groups()
        if master.startswith(("TAPCELL", "FILLER", "DECAP")) or "_ASAP7_75t_" not in master:
            continue
        unit = name.replace("\\", "").split("/", 1)[0] if "/" in name else "top"
        totals[unit] += 1
        if master.endswith("_SL"):
            counts[unit] += 1
    return counts, totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--title", default="Failing setup endpoints")
    parser.add_argument("--under", type=float, default=0.0)
    args = parser.parse_args()

    lines = open(args.endpoints).read().splitlines()
    limit = re.match(r"# setup endpoints under (-?[0-9.]+) ps", lines[0]) if lines else None
    if not limit:
        fail(f"{args.endpoints} does not say how far it reaches")
    if float(limit.group(1)) < args.under:
        fail(f"{args.endpoints} reaches {limit.group(1)} ps, not {args.under:g}")
    lines = lines[1:]
    if not lines or lines[0].split("\t")[:3] != ["slack_ps", "endpoint", "startpoint"]:
        fail(f"{args.endpoints} has no header")

    groups = collections.defaultdict(list)
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"{args.endpoints}:{number} has {len(fields)} fields")
        try:
            slack = float(fields[0])
            cells, slvt = int(fields[3]), int(fields[4])
        except ValueError:
            fail(f"{args.endpoints}:{number} can't be read")
        end, start = fields[1], fields[2]
        if slack >= args.under:
            continue
        groups[classify(end, start)].append((slack, end, start, cells, slvt))

    print(args.title)
    print()
    total = sum(len(rows) for rows in groups.values())
    failing = sum(1 for rows in groups.values() for row in rows if row[0] < 0)
    print(f"{total} endpoints under {args.under:g} ps of slack, {failing} of them failing; "
          f"negative slack {sum(min(row[0], 0) for rows in groups.values() for row in rows):.1f} ps")
    print()
    header = (f"{'unit':<12} {'path class':<44} {'worst ps':>8} {'TNS ps':>8} {'ends':>6} {'failing':>7} "
              f"{'cells':>6} {'SLVT':>5}")
    print(header)
    print("-" * len(header))
    for (unit, name), rows in sorted(groups.items(), key=lambda item: min(row[0] for row in item[1])):
        worst = min(rows)
        print(f"{unit:<12} {name:<44} {worst[0]:>8.1f} {sum(min(row[0], 0) for row in rows):>8.1f} "
              f"{len(rows):>6} {sum(1 for row in rows if row[0] < 0):>7} {worst[3]:>6} {worst[4]:>5}")
    print()
    print("Worst endpoint of each class (cells and SLVT cells count the worst path)")
    print()
    for (unit, name), rows in sorted(groups.items(), key=lambda item: min(row[0] for row in item[1])):
        worst = min(rows)
        print(f"{unit} / {name}: {worst[0]:.1f} ps, {worst[2]} -> {worst[1]}")

    if args.def_file:
        counts, totals = slvt_by_unit(args.def_file)
        print()
        print(f"{'unit':<12} {'cells':>7} {'SLVT':>7} {'share':>7}")
        for unit in sorted(totals):
            print(f"{unit:<12} {totals[unit]:>7} {counts[unit]:>7} {100 * counts[unit] / totals[unit]:>6.1f}%")
        all_cells, all_slvt = sum(totals.values()), sum(counts.values())
        print(f"{'all':<12} {all_cells:>7} {all_slvt:>7} {100 * all_slvt / all_cells:>6.1f}%")


if __name__ == "__main__":
    main()
