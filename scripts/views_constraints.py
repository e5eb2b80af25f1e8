#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

LIMIT_PS = 1.0

parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", help="SET:CORNER:RECORD:SLACKS, the referenced session's record and "
                                            "the port slacks under the plain constraints")
parser.add_argument("--output", type=Path, required=True, help="the table of mean clock arrivals")
parser.add_argument("--credit", type=Path, help="the table of the clock path credit in the port budgets")
parser.add_argument("--sets", nargs="*", default=[],
                    help="SET:PERIOD:GRADE, a set of plain constraints, the clock period in ps that its sessions "
                         "must have (empty for any) and the speed grade that it serves")
parser.add_argument("--held", nargs="*", default=[], help="MODE:PORT, the input that a mode holds constant")
parser.add_argument("--constant", nargs="*", default=[], help="outputs tied to a constant")
args = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def number(text):
    value = float(text)
    if math.isnan(value):
        raise ValueError(text)
    return value


def read(path):
    facts, slacks, uncredited, budgets = {}, {}, {}, {}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                if len(fields) == 4 and fields[0] in ("slack", "uncredited"):
                    target = slacks if fields[0] == "slack" else uncredited
                    target[fields[1]] = (number(fields[2]), number(fields[3]))
                elif len(fields) == 5 and fields[0] == "budget" and fields[2] in ("max", "min") \
                        and fields[3] in ("in", "out"):
                    budgets.setdefault(fields[1], {"direction": fields[3]})[fields[2]] = number(fields[4])
                elif len(fields) == 2:
                    facts[fields[0]] = fields[1]
                else:
                    fail(f"{path} line {line_number} is not understood: {line.strip()}")
            except ValueError:
                fail(f"{path} line {line_number} has no number where one belongs: {line.strip()}")
    return facts, slacks, uncredited, budgets


def mode_of(name):
    return name.split("_")[-1]


sets = {}
for entry in args.sets:
    name, period, grade = entry.split(":")
    sets[name] = (float(period) if period else None, grade or "-")
held = {}
for entry in args.held:
    mode, port = entry.split(":")
    held.setdefault(mode, set()).add(port)
constant = set(args.constant)

# AGREEMENT
# Every port's setup and hold slack under the plain file must equal that under the referenced
# constraints of the same session setup.
rows = []
credits = {}
layouts = set()
for run in args.runs:
    name, corner, record_path, slacks_path = run.split(":")
    facts, referenced, uncredited, budgets = read(record_path)
    _, plain, _, _ = read(slacks_path)
    for key in ("layout", "reference", "early", "late", "mean", "period"):
        if key not in facts:
            fail(f"{record_path} lacks {key}")
    layouts.add(facts.get("layout", "?"))
    period, grade = sets.get(name, (None, "-"))
    if period is not None and "period" in facts and abs(float(facts["period"]) - period) > 1e-3:
        fail(f"{name} {corner}: the session's clock period is {float(facts['period']):.3f} ps, not {period:.3f} ps")
    if not referenced or not plain:
        fail(f"{name} {corner}: no port slacks to compare")
        continue
    worst = 0.0
    for port in sorted(set(referenced) | set(plain)):
        if port not in referenced or port not in plain:
            fail(f"{name} {corner} {port}: slack missing from one of the sessions")
            continue
        for side, before, after in zip(("setup", "hold"), referenced[port], plain[port]):
            if math.isinf(before) or math.isinf(after):
                if before != after:
                    fail(f"{name} {corner} {port} {side}: timed under one constraint file only")
                continue
            worst = max(worst, abs(after - before))
            if abs(after - before) > LIMIT_PS:
                fail(f"{name} {corner} {port} {side} slack: {before:.2f} ps referenced, {after:.2f} ps plain")
    print(f"{name} {corner}: {len(referenced)} ports, largest slack difference {worst:.3f} ps")
    if all(key in facts for key in ("early", "late", "mean")):
        rows.append((corner, name, float(facts["mean"]), float(facts["early"]), float(facts["late"]),
                     worst, facts.get("reference", "?"), facts.get("layout", "?")))

    # CREDIT
    # The credit is the port's slack less its slack with common path pessimism removal off. It must
    # be found for every budgeted port that the mode neither holds nor ties, and equal the credit
    # written into the plain file's budget.
    if args.credit is None:
        continue
    if not budgets:
        fail(f"{name} {corner}: the record holds no budget, so no credit can be measured")
    skipped = held.get(mode_of(name), set()) | constant
    for port in sorted(budgets):
        if port in skipped:
            continue
        budget = budgets[port]
        for index, (side, key) in enumerate((("setup", "max"), ("hold", "min"))):
            if key not in budget:
                fail(f"{name} {corner} {port} {side}: no budget in the plain file")
                continue
            with_credit = referenced.get(port, (math.inf, math.inf))[index]
            without = uncredited.get(port, (math.inf, math.inf))[index]
            if math.isinf(with_credit) or math.isinf(without):
                fail(f"{name} {corner} {port} {side}: no credit measured, the port has no timed path "
                     f"{'with' if math.isinf(with_credit) else 'without'} common path pessimism removal")
                continue
            credit = with_credit - without
            if credit < -0.001:
                fail(f"{name} {corner} {port} {side}: removing the credit raised the slack by {-credit:.3f} ps")
            if abs(credit - budget[key]) > LIMIT_PS:
                fail(f"{name} {corner} {port} {side}: credit {credit:.3f} ps measured, "
                     f"{budget[key]:.3f} ps written into the plain file")
            credits[(name, port, corner, side)] = (budget["direction"], credit)

# TABLE
order = {corner: index for index, corner in enumerate(("SS", "TT", "FF"))}
rows.sort(key=lambda row: (order.get(row[0], 9), row[1]))
lines = ["Mean clock arrival at the block's registers, in ps from the clk port, behind the routed tree with the",
         "extracted parasitics. The port budgets count from the register nearest that mean, whose early and",
         "late arrivals the plain constraint files add. The last column is the largest change of a port's slack",
         "between the referenced and the plain constraints. A mode that is written for more than one speed",
         "grade has a row for each, named as its files are.", ""]
lines.append(f"{'corner':6s} {'mode':8s} {'mean':>8s} {'early':>8s} {'late':>8s} {'slack diff':>10s}  reference register")
for corner, name, mean, early, late, worst, reference, layout in rows:
    lines.append(f"{corner:6s} {name:8s} {mean:8.1f} {early:8.1f} {late:8.1f} {worst:10.3f}  {reference}")
lines += ["", f"Layout: {', '.join(sorted({row[7] for row in rows}))}"]
args.output.write_text("\n".join(lines) + "\n")

# CREDIT TABLE
# One row for each port group and set, with the largest credit over the group's bits at each corner
# and side, and a row of the largest over all outputs and all inputs.
if args.credit is not None:
    corners = sorted({key[2] for key in credits}, key=lambda corner: order.get(corner, 9))
    names = [run.split(":")[0] for run in args.runs]
    names = sorted(set(names), key=names.index)
    groups = {}
    for (name, port, corner, side), (direction, credit) in credits.items():
        group = re.sub(r"\[\d+\]$", "", port)
        entry = groups.setdefault((name, direction, group), {"bits": set(), "values": {}})
        entry["bits"].add(port)
        key = (corner, side)
        entry["values"][key] = max(entry["values"].get(key, -math.inf), credit)
        total = groups.setdefault((name, direction, {"in": "all_inputs", "out": "all_outputs"}[direction]),
                                  {"bits": set(), "values": {}})
        total["bits"].add(port)
        total["values"][key] = max(total["values"].get(key, -math.inf), credit)
    columns = [(corner, side) for side in ("setup", "hold") for corner in corners]
    table = [
        "Clock path credit in the port budgets of the plain constraint files, in ps. The budgets count from a",
        "reference register inside the block, and the timer credits a port path with the clock path that the",
        "port's register shares with that register. A register in the SoC shares none of it, so the budget",
        "outside the block is shorter than the file's by this figure. Each figure is the port's worst slack in",
        "the session that wrote the file less its worst slack there with common path pessimism removal off,",
        "the largest over the group's bits. An input budget gets no credit from the timer, so it shows 0.0.",
        "",
        f"{'group':14s} {'dir':3s} {'mode':5s} {'grade':6s} "
        + " ".join(f"{side + ' ' + corner:>8s}" for corner, side in columns) + f" {'bits':>5s}",
    ]

    def sort_key(item):
        (name, direction, group), _ = item
        return (names.index(name) if name in names else 99, group.startswith("all_"), direction, group)

    for (name, direction, group), entry in sorted(groups.items(), key=sort_key):
        cells = []
        for column in columns:
            value = entry["values"].get(column)
            if value is None:
                fail(f"{name} {group}: no credit at {column[0]} {column[1]}")
                cells.append(f"{'-':>8s}")
            else:
                cells.append(f"{value:8.1f}")
        table.append(f"{group:14s} {direction:3s} {mode_of(name):5s} {sets.get(name, (None, '-'))[1]:6s} "
                     + " ".join(cells) + f" {len(entry['bits']):5d}")
    skipped = sorted({port for ports in held.values() for port in ports} | constant)
    table += ["",
              "Without a figure: " + ", ".join(f"{port} held in {mode}" for mode, ports in sorted(held.items())
                                               for port in sorted(ports))
              + (f", and {', '.join(sorted(constant))} tied to 0" if constant else "") + ".",
              f"Layout: {', '.join(sorted(layouts))}"]
    if not credits:
        fail("no port credit was measured")

    # A table with a figure missing or in doubt is not left behind to be quoted.
    if failures:
        args.credit.unlink(missing_ok=True)
    else:
        args.credit.write_text("\n".join(table) + "\n")

if failures or not rows:
    if not rows:
        print("FAIL no run was compared")
    sys.exit(1)
print(f"constraints: PASS, table in {args.output}" + (f", credit in {args.credit}" if args.credit else ""))
