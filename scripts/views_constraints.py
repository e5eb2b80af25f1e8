#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

LIMIT_PS = 1.0

parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", help="MODE:CORNER:RECORD:SLACKS, the referenced session's record and "
                                            "the port slacks under the plain constraints")
parser.add_argument("--output", type=Path, required=True, help="the table of mean clock arrivals")
args = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def read(path):
    facts, slacks = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) == 4 and fields[0] == "slack":
                try:
                    slacks[fields[1]] = (float(fields[2]), float(fields[3]))
                except ValueError:
                    fail(f"{path} line {number} has no slacks: {line.strip()}")
            elif len(fields) == 2:
                facts[fields[0]] = fields[1]
            else:
                fail(f"{path} line {number} is not understood: {line.strip()}")
    return facts, slacks


# AGREEMENT
# Every port's setup and hold slack under the plain file must equal that under the referenced
# constraints of the same session setup.
rows = []
for run in args.runs:
    mode, corner, record_path, slacks_path = run.split(":")
    facts, referenced = read(record_path)
    _, plain = read(slacks_path)
    for key in ("layout", "reference", "early", "late", "mean"):
        if key not in facts:
            fail(f"{record_path} lacks {key}")
    if not referenced or not plain:
        fail(f"{mode} {corner}: no port slacks to compare")
        continue
    worst = 0.0
    for port in sorted(set(referenced) | set(plain)):
        if port not in referenced or port not in plain:
            fail(f"{mode} {corner} {port}: slack missing from one of the sessions")
            continue
        for side, before, after in zip(("setup", "hold"), referenced[port], plain[port]):
            if math.isinf(before) or math.isinf(after):
                if before != after:
                    fail(f"{mode} {corner} {port} {side}: timed under one constraint file only")
                continue
            worst = max(worst, abs(after - before))
            if abs(after - before) > LIMIT_PS:
                fail(f"{mode} {corner} {port} {side} slack: {before:.2f} ps referenced, {after:.2f} ps plain")
    print(f"{mode} {corner}: {len(referenced)} ports, largest slack difference {worst:.3f} ps")
    if all(key in facts for key in ("early", "late", "mean")):
        rows.append((corner, mode, float(facts["mean"]), float(facts["early"]), float(facts["late"]),
                     worst, facts.get("reference", "?"), facts.get("layout", "?")))

# TABLE
order = {corner: index for index, corner in enumerate(("SS", "TT", "FF"))}
rows.sort(key=lambda row: (order.get(row[0], 9), row[1]))
lines = ["Mean clock arrival at the block's registers, in ps from the clk port, behind the routed tree with the",
         "extracted parasitics. The port budgets count from the register nearest that mean, whose early and",
         "late arrivals the plain constraint files add. The last column is the largest change of a port's slack",
         "between the referenced and the plain constraints.", ""]
lines.append(f"{'corner':6s} {'mode':5s} {'mean':>8s} {'early':>8s} {'late':>8s} {'slack diff':>10s}  reference register")
for corner, mode, mean, early, late, worst, reference, layout in rows:
    lines.append(f"{corner:6s} {mode:5s} {mean:8.1f} {early:8.1f} {late:8.1f} {worst:10.3f}  {reference}")
layouts = sorted({row[7] for row in rows})
lines += ["", f"Layout: {', '.join(layouts)}"]
args.output.write_text("\n".join(lines) + "\n")

if failures or not rows:
    if not rows:
        print("FAIL no run was compared")
    sys.exit(1)
print(f"constraints: PASS, table in {args.output}")
