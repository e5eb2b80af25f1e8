#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

LIMIT_PS = 5.0

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

wrapper = commands.add_parser("wrapper", help="write a netlist that holds the block's model as one instance")
wrapper.add_argument("netlist", type=Path, help="the block's netlist")
wrapper.add_argument("--top", required=True)
wrapper.add_argument("--output", type=Path, required=True)
wrapper.add_argument("--name", required=True, help="module name of the wrapper")

compare = commands.add_parser("compare", help="compare the model's port timing with the block's")
compare.add_argument("runs", nargs="+", help="MODE:CORNER:BLOCK:MODEL, the port timing of block and model")
compare.add_argument("--output", type=Path, required=True, help="the table")
compare.add_argument("--explain", action="append", default=[], metavar="PORTS:ARC:LIMIT:REASON",
                     help="a known difference up to LIMIT ps on ports matching PORTS (a regular expression)")
args = parser.parse_args()


# WRAPPER
def ports_of(netlist, top):
    text = netlist.read_text()
    module = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"FAIL the netlist has no module {top}")
    found = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(1), re.M):
        for name in names.split(","):
            found.append((direction, f"[{msb}:{lsb}] " if msb else "", name.strip()))
    return found


if args.command == "wrapper":
    ports = ports_of(args.netlist, args.top)
    lines = [f"module {args.name} ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width}{name};" for direction, width, name in ports]
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    lines += [f"  {args.top} u_model (\n    {connections});", "endmodule", ""]
    args.output.write_text("\n".join(lines))
    print(f"wrapper: {len(ports)} ports")
    sys.exit(0)


# PORT TIMING
# With every outside delay at zero and no uncertainty, setup is the period less the setup slack,
# hold the negated hold slack, and the late and early clock-to-output the period less the setup
# slack and the hold slack, all counted from the clk port's edge.
def read_timing(path):
    values = {}
    period = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                if fields[0] in ("period", "slew"):
                    if fields[0] == "period":
                        period = float(fields[1])
                    continue
                kind, port, edge, setup_slack, hold_slack = fields
                if "none" in (setup_slack, hold_slack):
                    continue
                setup_slack, hold_slack = float(setup_slack), float(hold_slack)
            except (IndexError, ValueError):
                sys.exit(f"FAIL {path} line {number} is not port timing: {line.strip()}")
            if kind == "input":
                values[(port, f"setup {edge}")] = period - setup_slack
                values[(port, f"hold {edge}")] = -hold_slack
            elif kind == "output":
                values[(port, f"clock-to-output max {edge}")] = period - setup_slack
                values[(port, f"clock-to-output min {edge}")] = hold_slack
            else:
                sys.exit(f"FAIL {path} line {number} is not port timing: {line.strip()}")
    if period is None or not values:
        sys.exit(f"FAIL {path} holds no port timing")
    return values


def bus(port):
    return re.sub(r"\[\d+\]$", "[*]", port)


explanations = []
for entry in args.explain:
    ports, arc, limit, reason = entry.split(":", 3)
    explanations.append((re.compile(ports), re.compile(arc), float(limit), reason))


def explain(port, arc, difference):
    for ports, arcs, limit, reason in explanations:
        if ports.fullmatch(port) and arcs.search(arc) and abs(difference) <= limit:
            return reason
    return None


rows = []
failures = []
for run in args.runs:
    mode, corner, block_path, model_path = run.split(":")
    block = read_timing(block_path)
    model = read_timing(model_path)
    for key in sorted(set(block) | set(model)):
        port, arc = key
        block_value = block.get(key, math.inf)
        model_value = model.get(key, math.inf)
        if math.isinf(block_value) and math.isinf(model_value):
            continue
        if math.isinf(block_value) or math.isinf(model_value):
            side = "the model" if math.isinf(model_value) else "the block"
            failures.append(f"{mode} {corner} {port} {arc}: {side} has no path")
            continue
        difference = model_value - block_value
        reason = ""
        if abs(difference) > LIMIT_PS:
            reason = explain(port, arc, difference)
            if reason is None:
                failures.append(f"{mode} {corner} {port} {arc}: model {model_value:.1f} ps, block "
                                f"{block_value:.1f} ps, {difference:+.1f} ps")
                reason = "unexplained"
        rows.append((port, arc, corner, mode, model_value, block_value, difference, reason))

# TABLE
header = f"{'port':22s} {'arc':28s} {'corner':6s} {'mode':5s} {'model':>9s} {'block':>9s} {'diff':>7s}  note"
lines = ["Port arcs of the timing models against the block's own timing on the layout, in ps, counted from",
         f"the clk port at the input slew of each run, with every outside delay at zero. Limit {LIMIT_PS:.0f} ps.",
         "", "Worst bit of each port group", header]
worst = {}
for row in rows:
    key = (bus(row[0]), row[1], row[2], row[3])
    if key not in worst or abs(row[6]) > abs(worst[key][6]):
        worst[key] = row
order = {corner: index for index, corner in enumerate(("SS", "TT", "FF"))}
for key in sorted(worst, key=lambda key: (key[3], order.get(key[2], 9), key[0], key[1])):
    port, arc, corner, mode, model_value, block_value, difference, reason = worst[key]
    lines.append(f"{bus(port):22s} {arc:28s} {corner:6s} {mode:5s} {model_value:9.1f} {block_value:9.1f} "
                 f"{difference:+7.1f}  {reason}".rstrip())
lines += ["", "Every bit", header]
for port, arc, corner, mode, model_value, block_value, difference, reason in rows:
    lines.append(f"{port:22s} {arc:28s} {corner:6s} {mode:5s} {model_value:9.1f} {block_value:9.1f} "
                 f"{difference:+7.1f}  {reason}".rstrip())
args.output.write_text("\n".join(lines) + "\n")

largest = max((abs(row[6]) for row in rows), default=0.0)
print(f"accuracy: {len(rows)} arcs compared, largest difference {largest:.1f} ps, table in {args.output}")
for text in failures:
    print(f"FAIL {text}")
if failures or not rows:
    if not rows:
        print("FAIL no arc was compared")
    sys.exit(1)
print("accuracy: PASS")
