#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
import textwrap
import tomllib
from collections import Counter, defaultdict

LOADS = (("idle", "idle"), ("half", "half load"), ("full", "full load"))
PULSE_LOADS = ("full", "half")
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw", "workload_ns")
GROUPS = (("clock network", "clock_power_mw"), ("registers", "sequential_power_mw"),
          ("combinational logic", "combinational_power_mw"), ("macros", "macro_power_mw"), ("pads", "pad_power_mw"))
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
TOLERANCE_MW = 0.01
TOP_CLOCK = "top-level clock tree"
TOP_OTHER = "other top-level cells"

# Each port of a macro: its clock pin and the enable that the pin samples
PORTS = {
    "fakeram_256x64": (("clk", "ce_in"),),
    "fakeregfile_128x64": (("rclk", "ren_in"), ("wclk", "wen_in")),
}


class Unparsed(Exception):
    pass


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        raise Unparsed(f"cannot read {path} ({error.strerror})")


# LIMITS
def read_allowance(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except OSError as error:
        raise Unparsed(f"cannot read {path} ({error.strerror})")
    except tomllib.TOMLDecodeError as error:
        raise Unparsed(f"{path} is not TOML ({error})")
    allowance = limits.get("power", {}).get("macro_mw")
    if not isinstance(allowance, dict) or not allowance:
        raise Unparsed(f"{path} has no [power] macro_mw entries")
    for cell, value in allowance.items():
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise Unparsed(f"{path}: the macro_mw entry of {cell} is not a number")
    return {cell: float(value) for cell, value in allowance.items()}


# REPORT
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

    figures = {}
    for figure, entry in power.get("figures", {}).items():
        figures[figure] = entry.get("value") if isinstance(entry, dict) else entry
    missing = [figure for figure in FIGURES
               if isinstance(figures.get(figure), bool) or not isinstance(figures.get(figure), (int, float))]
    if missing:
        raise Unparsed(f"no {', '.join(missing)} in {path}")
    if figures["workload_ns"] <= 0:
        raise Unparsed(f"{path}: workload_ns is {figures['workload_ns']}")

    items = {item.get("name"): item.get("text", "") for item in power.get("items", [])}
    total = re.search(r"on the run test=(\S+)(?: \+\S+)*, mode (\S+), corner (\S+)", items.get("total", ""))
    if not total:
        raise Unparsed(f"the bench run, mode and corner are not stated in {path}")
    period = re.search(r"runs clk at ([\d.]+) ns", items.get("period/clk", ""))
    if not period or float(period[1]) <= 0:
        raise Unparsed(f"the clock period of the run is not stated in {path}")
    return {"figures": figures, "test": total[1], "mode": total[2], "corner": total[3],
            "period_ns": float(period[1])}


def read_occasions(cases, test):
    path = os.path.join(cases, f"{test}.info")
    with open_text(path) as handle:
        match = re.search(r"^occasions = (\d+)\s*$", handle.read(), re.M)
    if not match:
        raise Unparsed(f"{path} has no occasions line")
    return int(match[1])


# INSTANCES
# Units are the first level of the instance names. Cells at the top level are either the clock
# tree that the layout built (clkbuf, and the cells named after a macro clock pin) or buffers,
# hold buffers, port buffers and the reset registers.
def unit_of(instance):
    if "/" in instance:
        return instance.split("/", 1)[0]
    if instance.startswith("clkbuf") or "_clock_" in instance:
        return TOP_CLOCK
    return TOP_OTHER


def read_instances(path, macro_cells):
    macros = {}
    units = defaultdict(lambda: {"cells": 0, "power": 0.0, "macros": 0.0})
    liberty = 0.0
    unpowered = 0
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != INSTANCE_COLUMNS:
            raise Unparsed(f"{path}: the header is not {' '.join(INSTANCE_COLUMNS)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(INSTANCE_COLUMNS):
                raise Unparsed(f"{path} line {number}: {len(fields)} fields, not {len(INSTANCE_COLUMNS)}")
            instance, cell = fields[:2]
            try:
                internal, switching, leakage, total = (1000 * float(value) for value in fields[2:])
            except ValueError:
                raise Unparsed(f"{path} line {number}: a power of {instance} is not a number")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise Unparsed(f"{path} line {number}: a power of {instance} is not finite")

            liberty += total
            if cell in macro_cells:
                if instance in macros:
                    raise Unparsed(f"{path} line {number}: {instance} is listed twice")
                macros[instance] = {"cell": cell, "internal": internal, "switching": switching,
                                    "leakage": leakage, "total": total}
            if "/" not in instance and total == 0:
                unpowered += 1
                continue
            unit = units[unit_of(instance)]
            unit["cells"] += 1
            unit["power"] += total
            if cell in macro_cells:
                unit["macros"] += total
    if not macros:
        raise Unparsed(f"{path} holds no macro (cells {', '.join(sorted(macro_cells))})")
    return {"macros": macros, "units": dict(units), "liberty_mw": liberty, "unpowered": unpowered}


# ACTIVITY
# Pins are named with dots for the hierarchy and backslashes before brackets, so a macro
# instance u_banks/u_set_a_0.u_ram has its clock at u_banks.u_set_a_0.u_ram.clk.
def activity_name(instance, pin):
    return f"{instance.replace('/', '.')}.{pin}"


def read_activity(path, wanted):
    found = {}
    unread = 0
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = ACTIVITY_LINE.match(line)
            if not match:
                plain = line.replace("\\", "")
                pin = next((name for name in wanted if name in plain), None)
                if pin:
                    raise Unparsed(f"{path} line {number}: the activity of {wanted[pin]} is not read "
                                   f"({line.strip()[:80]})")
                unread += line.startswith('set "::so::activity(')
                continue
            name = match[1].replace("\\[", "[").replace("\\]", "]")
            if name not in wanted:
                continue
            try:
                toggles, duty = float(match[2]), float(match[3])
            except ValueError:
                raise Unparsed(f"{path} line {number}: the activity of {wanted[name]} is not a pair of numbers")
            if not (math.isfinite(toggles) and toggles >= 0 and 0 <= duty <= 1):
                raise Unparsed(f"{path} line {number}: the activity of {wanted[name]} is {toggles} {duty}")
            if name in found:
                raise Unparsed(f"{path} line {number}: a second activity for {wanted[name]}")
            found[name] = (toggles, duty)
    missing = [wanted[name] for name in wanted if name not in found]
    if missing:
        more = f" (and {len(missing) - 1} more)" if len(missing) > 1 else ""
        raise Unparsed(f"{path}: no activity for {missing[0]}{more}")
    return found, unread


# RUNS
# Sign-off's power_mw and macro_power_mw carry a fixed allowance for each macro instance on
# top of Liberty. Both equations are checked, so that no table rests on a figure it misreads.
def read_run(load, folder, allowance, cases, macro_rows_only, failures):
    where = f"{dict(LOADS)[load]} ({folder})"

    def fail(text):
        failures.append(f"{where}: {text}")

    run = {"load": load, "folder": folder}
    try:
        run.update(read_report(os.path.join(folder, "report.json")))
        run["cycles"] = run["figures"]["workload_ns"] / run["period_ns"]
        run["occasions"] = read_occasions(cases, run["test"])
    except Unparsed as error:
        fail(error)
    if "occasions" in run and (run["occasions"] == 0) != (load == "idle"):
        fail(f"the bench run test={run['test']} has {run['occasions']} occasions, and "
             + ("an idle run has none" if load == "idle" else "a loaded run needs at least one"))

    macro_cells = set(allowance) | set(PORTS)
    try:
        run.update(read_instances(os.path.join(folder, "power", "instances.tsv"), macro_cells))
    except Unparsed as error:
        fail(error)
        return None

    wanted = {}
    for instance, macro in sorted(run["macros"].items()):
        if macro["cell"] not in allowance:
            fail(f"{instance} is a {macro['cell']}, which has no macro_mw allowance")
        if macro["cell"] not in PORTS:
            fail(f"{instance} is a {macro['cell']}, whose clock and enable pins are not known")
            continue
        for clock, enable in PORTS[macro["cell"]]:
            for pin in (clock, enable):
                wanted[activity_name(instance, pin)] = f"{instance}/{pin}"
    try:
        activity, run["unread"] = read_activity(os.path.join(folder, "activity", "activity.tcl"), wanted)
    except Unparsed as error:
        fail(error)
        return None
    if "figures" not in run or any(macro["cell"] not in allowance for macro in run["macros"].values()):
        return None

    figures = run["figures"]
    run["ports"] = []
    for instance, macro in sorted(run["macros"].items()):
        for clock, enable in PORTS[macro["cell"]]:
            toggles = activity[activity_name(instance, clock)][0]
            duty = activity[activity_name(instance, enable)][1]
            run["ports"].append({
                "instance": instance, "clock": clock, "enable": enable,
                "access": math.floor(duty * run["cycles"] + 0.5),
                "edges": math.floor(toggles * figures["workload_ns"] * 1e-9 / 2 + 0.5),
            })

    run["allowance_mw"] = sum(allowance[macro["cell"]] for macro in run["macros"].values())
    run["macro_liberty_mw"] = sum(macro["total"] for macro in run["macros"].values())
    run["block_liberty_mw"] = figures["power_mw"] - run["allowance_mw"]
    components = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
    groups = sum(figures[figure] for label, figure in GROUPS)
    if abs(figures["macro_power_mw"] - run["macro_liberty_mw"] - run["allowance_mw"]) > TOLERANCE_MW:
        fail(f"macro_power_mw is {figures['macro_power_mw']:.3f} mW, not the Liberty power of the macros "
             f"({run['macro_liberty_mw']:.3f} mW) plus the allowance ({run['allowance_mw']:.3f} mW)")
    if abs(figures["power_mw"] - components - run["allowance_mw"]) > TOLERANCE_MW:
        fail(f"power_mw is {figures['power_mw']:.3f} mW, not the internal, switching and leakage power "
             f"({components:.3f} mW) plus the allowance ({run['allowance_mw']:.3f} mW)")
    if abs(groups - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"the power groups add to {groups:.3f} mW, and power_mw is {figures['power_mw']:.3f} mW")
    if not macro_rows_only and abs(run["liberty_mw"] - components) > TOLERANCE_MW:
        fail(f"the instance table adds to {run['liberty_mw']:.3f} mW, and the internal, switching and "
             f"leakage power to {components:.3f} mW")
    return run


def read_set(folders, allowance, cases, macro_rows_only, failures):
    count = len(failures)
    runs = {load: read_run(load, folders[load], allowance, cases, macro_rows_only, failures) for load, label in LOADS}
    if len(failures) > count:
        return None
    settings = {(run["mode"], run["corner"]) for run in runs.values()}
    if len(settings) > 1:
        failures.append(f"the runs in {', '.join(folders.values())} differ in mode or corner")
    names = {load: set(run["macros"]) for load, run in runs.items()}
    if names["idle"] != names["full"] or names["half"] != names["full"]:
        failures.append(f"the runs in {', '.join(folders.values())} hold different macros")
    return runs if len(failures) == count else None


# TABLES
def simple_table(header, body, groups=None):
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    if groups:
        column = 0
        for text, span in groups:
            inner = sum(widths[column:column + span]) + 2 * (span - 1)
            widths[column + span - 1] += max(0, len(text) - inner)
            column += span

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    if groups:
        texts = []
        dashes = []
        column = 0
        for text, span in groups:
            inner = sum(widths[column:column + span]) + 2 * (span - 1)
            texts.append(text.ljust(inner))
            dashes.append("-" * inner)
            column += span
        lines += ["  ".join(texts).rstrip(), "  ".join(dashes)]
    return lines + [line(header), rule] + [line(row) for row in body] + [rule]


def show(value, spec):
    return "" if value is None else format(value, spec)


def show_change(value, spec):
    text = show(value, "+" + spec)
    return text[1:] if not re.search(r"[1-9]", text) else text


# Against a baseline each value column becomes three: this set, the baseline and the change.
def table(labels, columns, rows, base=None, names=("run", "base")):
    if base is None:
        header = list(labels) + [name for name, spec in columns]
        body = [list(cells) + [show(value, spec) for value, (name, spec) in zip(values, columns)]
                for cells, values in rows]
        return simple_table(header, body)

    groups = [(label, 1) for label in labels] + [(name, 3) for name, spec in columns]
    header = ["\\"] + [""] * (len(labels) - 1) + [names[0], names[1], "change"] * len(columns)
    body = []
    for cells, values in rows:
        before = base.get(tuple(cells), [None] * len(columns))
        row = list(cells)
        for value, old, (name, spec) in zip(values, before, columns):
            difference = None if value is None or old is None else value - old
            row += [show(value, spec), show(old, spec), show_change(difference, spec)]
        body.append(row)
    return simple_table(header, body, groups)


def paragraph(text):
    return textwrap.wrap(text, 100, break_on_hyphens=False) + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


# DOCUMENT
def runs_table(sets):
    body = []
    for name, runs in sets:
        for load, label in LOADS:
            run = runs[load]
            body.append(([name] if len(sets) > 1 else []) + [
                label, f"``test={run['test']}``", run["folder"], f"{run['figures']['workload_ns']:,.1f}",
                f"{run['cycles']:,.1f}", str(run["occasions"])])
    header = (["set"] if len(sets) > 1 else []) + ["load", "bench run", "folder", "run time (ns)", "cycles",
                                                    "occasions"]
    return simple_table(header, body)


def allowance_lines(sets, allowance):
    runs = sets[0][1]
    counts = Counter(macro["cell"] for macro in runs["full"]["macros"].values())
    parts = [f"{allowance[cell]:.1f} mW for each {cell} ({counts[cell]} in the block)" for cell in sorted(counts)]
    total = runs["full"]["allowance_mw"]
    lines = paragraph(
        "Sign-off's power_mw is the Liberty power of every leaf cell plus a fixed allowance for each macro "
        f"instance, taken from the specification's IR-drop budget: {' and '.join(parts)}, {total:.1f} mW in all, "
        "whatever the activity. macro_power_mw carries the same allowance, so the standard cells (power_mw less "
        "macro_power_mw) do not see it, while the block and its macros do. In every run macro_power_mw is the "
        f"Liberty power of the macros in the instance table plus {total:.1f} mW, and power_mw is the internal, "
        f"switching and leakage power plus {total:.1f} mW:")
    for name, runs in sets:
        for load, label in LOADS:
            run = runs[load]
            figures = run["figures"]
            prefix = f"{name}, {label}" if len(sets) > 1 else label
            lines.append(f"- {prefix}: macros {figures['macro_power_mw']:.2f} = {run['macro_liberty_mw']:.2f} + "
                         f"{run['allowance_mw']:.2f} mW, block {figures['power_mw']:.2f} = "
                         f"{run['block_liberty_mw']:.2f} + {run['allowance_mw']:.2f} mW")
    return lines + [""]


def macro_rows(runs):
    rows = []
    for instance in sorted(runs["full"]["macros"]):
        for load, label in LOADS:
            macro = runs[load]["macros"][instance]
            rows.append(((f"``{instance}``", label), [macro["internal"], macro["leakage"], macro["total"]]))
    return rows


def macro_total_rows(runs):
    return [
        (("Liberty",), [runs[load]["macro_liberty_mw"] for load, label in LOADS]),
        (("allowance",), [runs[load]["allowance_mw"] for load, label in LOADS]),
        (("sign-off (macro_power_mw)",), [runs[load]["figures"]["macro_power_mw"] for load, label in LOADS]),
    ]


def access_rows(runs):
    rows = []
    for index, port in enumerate(runs["full"]["ports"]):
        for load, label in LOADS:
            entry = runs[load]["ports"][index]
            occasions = runs[load]["occasions"]
            per_access = entry["access"] / occasions if occasions else None
            per_edge = entry["edges"] / occasions if occasions else None
            rows.append(((f"``{port['instance']}``", f"{port['clock']}, {port['enable']}", label),
                         [entry["access"], entry["edges"], per_access, per_edge]))
    return rows


def ratio(value, full):
    return value / full if full > 0 else None


def block_rows(runs):
    series = [
        (("block", "sign-off"), [runs[load]["figures"]["power_mw"] for load, label in LOADS]),
        (("block", "Liberty"), [runs[load]["block_liberty_mw"] for load, label in LOADS]),
        (("macros", "sign-off"), [runs[load]["figures"]["macro_power_mw"] for load, label in LOADS]),
        (("macros", "Liberty"), [runs[load]["macro_liberty_mw"] for load, label in LOADS]),
        (("standard cells", "both"), [runs[load]["figures"]["power_mw"] - runs[load]["figures"]["macro_power_mw"]
                                      for load, label in LOADS]),
    ]
    return [(cells, values + [ratio(values[0], values[2]), ratio(values[1], values[2])]) for cells, values in series]


def group_rows(run):
    figures = run["figures"]
    signoff_total = figures["power_mw"]
    liberty_total = run["block_liberty_mw"]
    rows = []
    for label, figure in GROUPS + (("block", "power_mw"),):
        signoff = figures[figure]
        liberty = signoff - run["allowance_mw"] if figure in ("macro_power_mw", "power_mw") else signoff
        rows.append(((label,), [signoff, ratio(signoff, signoff_total), liberty, ratio(liberty, liberty_total)]))
    return rows


def unit_rows(run, order):
    rows = []
    for unit in order:
        entry = run["units"].get(unit)
        if entry is None:
            rows.append(((unit,), [None, None, None, None]))
            continue
        rows.append(((unit,), [entry["cells"], entry["power"], ratio(entry["power"], run["liberty_mw"]),
                               entry["macros"] or None]))
    rows.append((("all",), [sum(entry["cells"] for entry in run["units"].values()), run["liberty_mw"], 1.0,
                            run["macro_liberty_mw"]]))
    return rows


def keyed(rows):
    return {tuple(cells): values for cells, values in rows}


def document(runs, base, allowance, args):
    names = (args.name, args.base_name)
    sets = [(args.name, runs)] + ([(args.base_name, base)] if base else [])

    def compare(labels, columns, build):
        return table(labels, columns, build(runs), keyed(build(base)) if base else None, names) + [""]

    full = runs["full"]
    lines = heading(args.title, "=")
    lines += paragraph(
        f"The power runs are sign-off's power check on the final netlist, in mode {full['mode']} at corner "
        f"{full['corner']}, each with the activity of one bench run over its whole length at the "
        f"{full['period_ns']:g} ns clock. Power is in mW.")
    lines += runs_table(sets) + [""]
    lines += allowance_lines(sets, allowance)

    lines += heading("Macros", "-")
    lines += paragraph("Liberty power of each macro at each load, without the allowance.")
    lines += compare(("macro", "load"), (("internal (mW)", ".3f"), ("leakage (mW)", ".3f"), ("total (mW)", ".3f")),
                     macro_rows)
    switching = max(macro["switching"] for run in runs.values() for macro in run["macros"].values())
    lines += paragraph(f"The total also holds the switching power at the macro pins, at most {switching:.3f} mW "
                       "for any macro. The macros of the block together:")
    lines += compare(("macros",), tuple((f"{label} (mW)", ".2f") for load, label in LOADS), macro_total_rows)

    lines += heading("Accesses and clock edges", "-")
    lines += compare(("macro", "clock, enable", "load"),
                     (("access cycles", ",d"), ("rising edges", ",d"), ("accesses / occasion", ",.1f"),
                      ("edges / occasion", ",.1f")), access_rows)
    lines += paragraph(
        "Access cycles are the cycles on which a port samples its enable high: the enable's duty over the run "
        "times the run's cycles, rounded. Rising edges are the clock pin's toggles over the run, halved and "
        "rounded. A count taken from a duty can be off by one at the run's ends, because the duty counts time "
        "rather than edges. A bank's count holds reads and writes together, since its chip enable is high for "
        "both. Per occasion divides by the occasions of the bench run, and the idle run has none, so it has "
        "run totals only.")

    lines += heading("Block, macros and standard cells", "-")
    lines += compare(("power", "basis"), tuple((f"{label} (mW)", ".2f") for load, label in LOADS)
                     + (("idle / full", ".1%"), ("half / full", ".1%")), block_rows)
    cells = block_rows(runs)[-1][1]
    lines += paragraph(
        "Sign-off is power_mw and macro_power_mw, Liberty is the same less the allowance. Standard cells are "
        "power_mw less macro_power_mw, the same on either basis, and take "
        f"{show(cells[3], '.1%')} of their full-load power at idle and {show(cells[4], '.1%')} at half load.")

    lines += heading("Full load by group and by unit", "-")
    lines += compare(("group",), (("sign-off (mW)", ".2f"), ("share", ".1%"), ("Liberty (mW)", ".2f"),
                                  ("share", ".1%")), lambda sets_runs: group_rows(sets_runs["full"]))
    if args.macro_rows_only:
        lines += paragraph("The instance tables hold only the macro rows, so power by unit is not given, and the "
                           "instance sums are not checked against the figures.")
        return lines

    order = sorted(full["units"], key=lambda unit: -full["units"][unit]["power"])
    if base:
        order += sorted(set(base["full"]["units"]) - set(order))
    lines += compare(("unit",), (("cells", ",d"), ("Liberty (mW)", ".2f"), ("share", ".1%"), ("macros (mW)", ".2f")),
                     lambda sets_runs: unit_rows(sets_runs["full"], order))
    largest = order[0]
    entry = full["units"][largest]
    unread = sum(run["unread"] for run in runs.values())
    lines += paragraph(
        f"Units are the first level of the instance names, summed from the instance table (Liberty power, so "
        f"without the allowance). The largest at full load is ``{largest}`` with {entry['power']:.2f} mW, "
        f"{entry['power'] / full['liberty_mw']:.1%} of the block's Liberty power. Top-level cells are split "
        "into the clock tree that the layout built and the rest (buffers, hold buffers, port buffers and the "
        f"reset registers). {full['unpowered']:,} top-level cells without power (fill, tap and row-end cells) "
        "are left out."
        + (f" {unread:,} activity lines were not read, none of them on a macro pin." if unread else ""))
    return lines


# CLOCK PULSES
# A macro clock pin must rise only on the cycles where its port samples its enable high.
def check_pulses(runs):
    failures = []
    checked = 0
    for load in PULSE_LOADS:
        for port in runs[load]["ports"]:
            checked += 1
            if abs(port["edges"] - port["access"]) > 1:
                failures.append(f"{port['instance']}/{port['clock']}: {port['edges']} rising edges, "
                                f"{port['access']} access cycles ({dict(LOADS)[load]})")
    return checked, failures


def main():
    parser = argparse.ArgumentParser()
    for load, label in LOADS:
        parser.add_argument(f"--{load}", required=True, help=f"output folder of the {label} power run")
    for load, label in LOADS:
        parser.add_argument(f"--base-{load}", help=f"output folder of the baseline's {label} power run")
    parser.add_argument("--name", default="run", help="name of the runs in a comparison")
    parser.add_argument("--title", default="Macro power", help="title of the tables' document")
    parser.add_argument("--base-name", default="base", help="name of the baseline in a comparison")
    parser.add_argument("--limits", default="signoff/prach.limits.toml", help="limits with the macro allowances")
    parser.add_argument("--cases", default="tests/cases", help="folder of the bench runs' .info files")
    parser.add_argument("--check-pulses", action="store_true",
                        help="fail where a macro clock pin rises on other cycles than its accesses")
    parser.add_argument("--macro-rows-only", action="store_true",
                        help="the instance tables hold only the macro rows (cut-down cases)")
    parser.add_argument("--out", help="RST file to write, instead of standard output")
    args = parser.parse_args()

    failures = []
    bases = [getattr(args, f"base_{load}") for load, label in LOADS]
    if any(bases) and not all(bases):
        failures.append("a baseline needs all three runs (--base-idle, --base-half, --base-full)")
    try:
        allowance = read_allowance(args.limits)
    except Unparsed as error:
        failures.append(str(error))
        allowance = None

    runs = base = None
    if allowance is not None:
        runs = read_set({load: getattr(args, load) for load, label in LOADS}, allowance, args.cases,
                        args.macro_rows_only, failures)
        if all(bases):
            base = read_set({load: getattr(args, f"base_{load}") for load, label in LOADS}, allowance, args.cases,
                            args.macro_rows_only, failures)
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"macro power: not written, {len(failures)} {'failure' if len(failures) == 1 else 'failures'}")
        return 1

    lines = document(runs, base, allowance, args)
    folders = [getattr(args, load) for load, label in LOADS] + (bases if base else [])
    head = textwrap.wrap(f".. Generated by scripts/macro_power.py from {', '.join(folders)}. Do not edit by hand.",
                         100, subsequent_indent="   ", break_on_hyphens=False) + [""]
    text = "\n".join(head + lines).rstrip() + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
        print(f"macro power: {len(runs['full']['macros'])} macros in {len(folders)} runs, written to {args.out}")
    else:
        print(text)

    if not args.check_pulses:
        return 0
    checked, failures = check_pulses(runs)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"clock pulses: {checked - len(failures)} of {checked} macro clock pins in the half- and full-load runs "
          f"rise on their access cycles")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
