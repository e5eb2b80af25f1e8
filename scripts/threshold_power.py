#!/usr/bin/env python3
"""Power by load and by threshold voltage, from sign-off's power runs of one or more speed grades.

    python3 scripts/threshold_power.py --run NAME:IDLE:HALF:FULL [--run NAME:IDLE:HALF:FULL]
        [--base NAME:IDLE:HALF:FULL] [--out FILE.rst]

Each of IDLE, HALF and FULL is the output folder of one power run (report.json and
power/instances.tsv). The base, when given, is set beside every run in each table.
"""
import argparse
import json
import math
import os
import re
import sys
import textwrap

LOADS = (("idle", "idle"), ("half", "half load"), ("full", "full load"))
RATIO_LIMITS = {"idle": 0.15, "half": 0.60}
SLVT_LIMIT = 0.25
THRESHOLDS = (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))
MACRO_CELLS = ("fakeram_256x64", "fakeregfile_128x64")
UNITS = ("u_lane", "u_canceller", "u_refgen", "u_banks", "u_combiner", "u_peak", "u_ingest", "u_sequencer",
         "u_report", "top")
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw")
GROUPS = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw")
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TOLERANCE_MW = 0.01
LEAKAGE_TOLERANCE = 0.01
ROW_TOLERANCE = 1e-6


class Unparsed(Exception):
    pass


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        raise Unparsed(f"cannot read {path} ({error.strerror})")


def is_number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool) and math.isfinite(value)


# REPORT
# The check's own figures hold each value under "value", the report's list holds it bare.
# Where both hold a figure they must agree.
def read_report(path):
    try:
        with open_text(path) as handle:
            report = json.load(handle)
    except ValueError as error:
        raise Unparsed(f"{path} is not JSON ({error})")
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict) or "power" in report.get("not_run", []):
        raise Unparsed(f"the power check did not run in {path}")
    if power.get("status") != "pass":
        raise Unparsed(f"the power check ended {power.get('status')} in {path}")

    listed = report.get("figures", {})
    figures = {}
    for figure in FIGURES:
        entry = power.get("figures", {}).get(figure)
        value = entry.get("value") if isinstance(entry, dict) else entry
        if value is None:
            value = listed.get(figure)
        if not is_number(value):
            raise Unparsed(f"no {figure} in {path}")
        other = listed.get(figure)
        if is_number(other) and abs(other - value) > 1e-9 * max(abs(value), 1.0):
            raise Unparsed(f"{figure} is {value} in the power check and {other} in the figures of {path}")
        figures[figure] = float(value)

    items = {item.get("name"): item.get("text", "") for item in power.get("items", [])}
    total = re.search(r"on the run test=(\S+)(?: \+\S+)*, mode (\S+), corner (\S+)", items.get("total", ""))
    if not total:
        raise Unparsed(f"the bench run, mode and corner are not stated in {path}")
    period = re.search(r"runs clk at ([\d.]+) ns", items.get("period/clk", ""))
    if not period or float(period[1]) <= 0:
        raise Unparsed(f"the clock period of the run is not stated in {path}")
    return {"figures": figures, "test": total[1], "mode": total[2], "corner": total[3],
            "period_ns": float(period[1])}


# INSTANCES
def unit_of(instance):
    return instance.split("/", 1)[0] if "/" in instance else "top"


def read_instances(path):
    names = set()
    threshold = {flavour: {"cells": 0, "leakage": 0.0, "total": 0.0} for flavour, label in THRESHOLDS}
    macros = {"cells": 0, "leakage": 0.0, "total": 0.0}
    physical = {"cells": 0, "leakage": 0.0, "total": 0.0}
    units = {}
    table_mw = 0.0
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != INSTANCE_COLUMNS:
            raise Unparsed(f"{path}: the header is not {' '.join(INSTANCE_COLUMNS)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(INSTANCE_COLUMNS):
                raise Unparsed(f"{path} line {number}: {len(fields)} fields, not {len(INSTANCE_COLUMNS)}")
            instance = fields[0].replace("\\", "")
            cell = fields[1]
            if not instance or not cell:
                raise Unparsed(f"{path} line {number}: no instance or cell name")
            if instance in names:
                raise Unparsed(f"{path} line {number}: {instance} is listed twice")
            names.add(instance)
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise Unparsed(f"{path} line {number}: a power of {instance} is not a number")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise Unparsed(f"{path} line {number}: a power of {instance} is not finite")
            if abs(internal + switching + leakage - total) > ROW_TOLERANCE * abs(total) + 1e-15:
                raise Unparsed(f"{path} line {number}: the power of {instance} does not add up "
                               f"({internal:g} + {switching:g} + {leakage:g} W, total {total:g} W)")
            leakage *= 1000
            total *= 1000
            table_mw += total

            # Sort the cell
            if cell in MACRO_CELLS:
                group = macros
            elif PHYSICAL_CELL.match(cell):
                group = physical
            else:
                flavour = STANDARD_CELL.search(cell)
                if not flavour:
                    raise Unparsed(f"{path} line {number}: the cell {cell} of {instance} is neither an ASAP7 "
                                   "R, L or SL cell nor a macro")
                group = threshold[flavour[1]]
            group["cells"] += 1
            group["leakage"] += leakage
            group["total"] += total
            if group is macros or group is physical:
                continue

            # Sort the unit
            unit = units.setdefault(unit_of(instance), {"cells": 0, "slvt": 0, "slvt_leakage": 0.0,
                                                        "leakage": 0.0})
            unit["cells"] += 1
            unit["leakage"] += leakage
            if group is threshold["SL"]:
                unit["slvt"] += 1
                unit["slvt_leakage"] += leakage
    return {"threshold": threshold, "macros": macros, "physical": physical, "units": units, "table_mw": table_mw}


# RUNS
# Sign-off's power_mw and macro_power_mw both carry a fixed allowance for each macro on top of
# Liberty, so the standard cells are their difference and are summed again from the instance table.
def read_run(where, folder, failures):
    def fail(text):
        failures.append(f"{where}: {text}")

    if not os.path.isdir(folder):
        fail(f"no folder {folder}")
        return None
    run = {"folder": folder}
    try:
        run.update(read_report(os.path.join(folder, "report.json")))
    except Unparsed as error:
        fail(error)
    try:
        run.update(read_instances(os.path.join(folder, "power", "instances.tsv")))
    except Unparsed as error:
        fail(error)
    if "figures" not in run or "units" not in run:
        return None

    figures = run["figures"]
    standard = sum(entry["total"] for entry in run["threshold"].values()) + run["physical"]["total"]
    standard_leakage = sum(entry["leakage"] for entry in run["threshold"].values()) + run["physical"]["leakage"]
    reported = figures["power_mw"] - figures["macro_power_mw"]
    reported_leakage = figures["leakage_power_mw"] - run["macros"]["leakage"]
    components = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
    groups = sum(figures[figure] for figure in GROUPS)
    run.update({"standard_mw": standard, "standard_leakage_mw": standard_leakage,
                "reported_leakage_mw": reported_leakage,
                "allowance_mw": figures["macro_power_mw"] - run["macros"]["total"]})

    if abs(standard_leakage - reported_leakage) > LEAKAGE_TOLERANCE * abs(reported_leakage):
        apart = f", {abs(standard_leakage / reported_leakage - 1):.1%} apart" if reported_leakage else ""
        fail(f"standard-cell leakage is {standard_leakage:.5g} mW in the instance table and {reported_leakage:.5g} mW "
             f"in the report (leakage_power_mw {figures['leakage_power_mw']:.5g} less "
             f"{run['macros']['leakage']:.5g} mW of macros){apart}, more than {LEAKAGE_TOLERANCE:.0%}")
    if abs(standard - reported) > TOLERANCE_MW:
        fail(f"the standard cells add to {standard:.3f} mW in the instance table, and power_mw less "
             f"macro_power_mw is {reported:.3f} mW")
    if abs(run["table_mw"] - components) > TOLERANCE_MW:
        fail(f"the instance table adds to {run['table_mw']:.3f} mW, and the internal, switching and leakage "
             f"power to {components:.3f} mW")
    if abs(groups - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"the power groups add to {groups:.3f} mW, and power_mw is {figures['power_mw']:.3f} mW")
    if run["macros"]["cells"] == 0:
        fail(f"no macro ({', '.join(MACRO_CELLS)}) in the instance table")
    if standard <= 0:
        fail(f"standard-cell power of {standard:.3f} mW")
    return run


def read_set(text, failures):
    parts = text.rsplit(":", 3)
    if len(parts) != 4 or not all(parts):
        failures.append(f"{text}: not NAME:IDLE:HALF:FULL")
        return None
    name = parts[0]
    count = len(failures)
    runs = {load: read_run(f"{name}, {label}", folder, failures)
            for (load, label), folder in zip(LOADS, parts[1:])}
    if len(failures) > count:
        return None

    settings = {(run["mode"], run["corner"], run["period_ns"]) for run in runs.values()}
    if len(settings) > 1:
        failures.append(f"{name}: the runs differ in mode, corner or clock period")
    counts = {load: tuple(run["threshold"][flavour]["cells"] for flavour, label in THRESHOLDS)
              + (run["macros"]["cells"], run["physical"]["cells"]) for load, run in runs.items()}
    if len(set(counts.values())) > 1:
        failures.append(f"{name}: the runs hold different cells (RVT, LVT, SLVT, macros, physical: "
                        + ", ".join(f"{dict(LOADS)[load]} {' '.join(map(str, value))}"
                                    for load, value in counts.items()) + ")")
    if len(failures) > count:
        return None
    return {"name": name, "runs": runs}


# TABLES
def simple_table(header, body):
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in body] + [rule, ""]


def show(value, spec):
    return "" if value is None else format(value, spec)


def share(part, whole):
    return part / whole if whole else None


def paragraph(text):
    return textwrap.wrap(text, 100, break_on_hyphens=False) + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


# DOCUMENT
def sets_table(sets):
    body = []
    for entry in sets:
        runs = entry["runs"]
        full = runs["full"]
        body.append([entry["name"], f"{full['period_ns']:g}", full["mode"], full["corner"]]
                    + [f"``test={runs[load]['test']}``" for load, label in LOADS])
    return simple_table(["set", "clock period (ns)", "mode", "corner"] + [f"{label} run" for load, label in LOADS],
                        body)


def power_table(sets):
    body = []
    for load, label in LOADS:
        for entry in sets:
            runs = entry["runs"]
            run = runs[load]
            figures = run["figures"]
            ratio = share(run["standard_mw"], runs["full"]["standard_mw"])
            limit = RATIO_LIMITS.get(load)
            body.append([label, entry["name"], f"{figures['power_mw']:.2f}", f"{figures['macro_power_mw']:.2f}",
                         f"{run['standard_mw']:.2f}", show(ratio, ".1%") if limit else "",
                         show(limit, ".0%"), ("over" if ratio > limit else "met") if limit else ""])
    return simple_table(["load", "set", "block (mW)", "macros (mW)", "standard cells (mW)", "of full load",
                         "limit", "result"], body)


def leakage_table(sets):
    body = []
    for load, label in LOADS:
        for entry in sets:
            run = entry["runs"][load]
            body.append([label, entry["name"]]
                        + [f"{run['threshold'][flavour]['leakage']:.5f}" for flavour, name in THRESHOLDS]
                        + [f"{run['standard_leakage_mw']:.5f}", f"{run['reported_leakage_mw']:.5f}"])
    return simple_table(["load", "set"] + [f"{name} (mW)" for flavour, name in THRESHOLDS]
                        + ["all (mW)", "report (mW)"], body)


def count_table(sets):
    body = []
    for entry in sets:
        run = entry["runs"]["full"]
        counts = [run["threshold"][flavour]["cells"] for flavour, name in THRESHOLDS]
        body.append([entry["name"]] + [f"{count:,}" for count in counts]
                    + [f"{sum(counts):,}", show(share(counts[2], sum(counts)), ".2%"),
                       f"{run['macros']['cells']:,}", f"{run['physical']['cells']:,}"])
    return simple_table(["set"] + [name for flavour, name in THRESHOLDS]
                        + ["logic cells", "SLVT share", "macros", "tap, fill, decap"], body)


def unit_table(sets):
    units = list(UNITS)
    for entry in sets:
        units += sorted(set(entry["runs"]["full"]["units"]) - set(units))
    body = []
    for unit in units + ["all"]:
        for entry in sets:
            found = entry["runs"]["full"]["units"]
            if unit == "all":
                row = {key: sum(value[key] for value in found.values())
                       for key in ("cells", "slvt", "slvt_leakage", "leakage")}
            else:
                row = found.get(unit)
            if row is None:
                body.append([unit, entry["name"], "", "", "", "", ""])
                continue
            body.append([unit, entry["name"], f"{row['cells']:,}", f"{row['slvt']:,}",
                         show(share(row["slvt"], row["cells"]), ".1%"), f"{row['slvt_leakage']:.5f}",
                         f"{row['leakage']:.5f}"])
    return simple_table(["unit", "set", "cells", "SLVT cells", "SLVT share", "SLVT leakage (mW)",
                         "leakage (mW)"], body)


def ratio_sentence(sets):
    over = []
    for entry in sets:
        runs = entry["runs"]
        for load, limit in RATIO_LIMITS.items():
            ratio = runs[load]["standard_mw"] / runs["full"]["standard_mw"]
            if ratio > limit:
                over.append(f"{entry['name']} at {dict(LOADS)[load]} ({ratio:.1%})")
    if not over:
        return "Every set meets both limits."
    return f"Over its limit: {', '.join(over)}."


def slvt_sentence(sets):
    over = []
    for entry in sets:
        counts = entry["runs"]["full"]["threshold"]
        cells = sum(value["cells"] for value in counts.values())
        if counts["SL"]["cells"] > SLVT_LIMIT * cells:
            over.append(f"{entry['name']} ({counts['SL']['cells'] / cells:.2%})")
    if not over:
        return "Every set is within it."
    return f"Over the limit: {', '.join(over)}."


def allowance_sentence(sets):
    allowances = sorted({round(entry["runs"][load]["allowance_mw"], 2) for entry in sets for load, label in LOADS})
    if len(allowances) == 1:
        return f"{allowances[0]:.2f} mW in every run"
    return f"from {allowances[0]:.2f} to {allowances[-1]:.2f} mW"


def document(sets):
    lines = heading("Power by load and threshold voltage", "=")
    lines += paragraph(
        "The figures come from sign-off's power check on the final netlist, one run for each load with the "
        "activity of one bench run over its whole length. Each set is the three runs of one speed grade or "
        "release.")
    lines += sets_table(sets)

    lines += heading("Block, macros and standard cells", "-")
    lines += power_table(sets)
    lines += paragraph(
        "Block and macros are power_mw and macro_power_mw. Both carry sign-off's fixed allowance for the macros "
        f"(macro_power_mw less the macros' Liberty power in the instance table, {allowance_sentence(sets)}), so "
        "standard cells are their difference. The instance table's standard cells add to the same figure, which "
        "is checked within 0.01 mW. The limits are the standard-cell power at idle and at half load over that at "
        f"full load. {ratio_sentence(sets)}")

    lines += heading("Leakage by threshold voltage", "-")
    lines += leakage_table(sets)
    physical = max(entry["runs"][load]["physical"]["leakage"] for entry in sets for load, label in LOADS)
    lines += paragraph(
        "Leakage of the standard cells is summed from the instance table by threshold voltage (cells named "
        "``*_ASAP7_75t_R``, ``_L`` and ``_SL``). Report is leakage_power_mw less the macros' leakage, and the two "
        f"must agree within {LEAKAGE_TOLERANCE:.0%}. "
        + ("Tap, fill and decap cells draw no power." if physical == 0 else
           f"All includes the leakage of tap, fill and decap cells, at most {physical:.5f} mW."))
    lines += count_table(sets)
    lines += paragraph(
        "The three runs of a set hold the same cells. Tap, fill and decap cells count as neither logic cells "
        f"nor macros. The SLVT share is limited to {SLVT_LIMIT:.0%} of the logic cells. {slvt_sentence(sets)}")

    lines += heading("Full load by unit", "-")
    lines += unit_table(sets)
    lines += paragraph(
        "Units are the first level of the instance names. Top holds the cells without hierarchy (the clock "
        "tree, port buffers and repair buffers). Cells and leakage are those of the logic cells, without macros "
        "and without tap, fill and decap cells.")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, metavar="NAME:IDLE:HALF:FULL",
                        help="a set of power runs (idle, half-load and full-load folders)")
    parser.add_argument("--base", metavar="NAME:IDLE:HALF:FULL", help="the set that the runs are compared with")
    parser.add_argument("--out", help="RST file to write, instead of standard output")
    args = parser.parse_args()

    failures = []
    texts = ([args.base] if args.base else []) + args.run
    sets = [read_set(text, failures) for text in texts]
    names = [text.rsplit(":", 3)[0] for text in texts]
    if len(set(names)) < len(names):
        failures.append(f"two sets share a name ({', '.join(names)})")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"threshold power: not written, {len(failures)} {'failure' if len(failures) == 1 else 'failures'}")
        return 1

    folders = [entry["runs"][load]["folder"] for entry in sets for load, label in LOADS]
    head = textwrap.wrap(f".. Generated by scripts/threshold_power.py from {', '.join(folders)}. Do not edit "
                         "by hand.", 100, subsequent_indent="   ", break_on_hyphens=False) + [""]
    text = "\n".join(head + document(sets)).rstrip() + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
        print(f"threshold power: {len(sets)} sets of three runs, written to {args.out}")
    else:
        print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
