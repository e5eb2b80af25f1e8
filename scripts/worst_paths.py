"""Table of the worst paths of a timing report, each with its unit and what limits it.

    python3 scripts/worst_paths.py REPORT --check setup|hold --title TEXT [--count 10]

The report is the timer's full path report (report_checks with the fanout, cap and slew
fields). Each path is sorted into one class:

  port budget        it starts or ends at a port, whose budget takes part of the period
  SRAM clock-to-Q    it starts at an SRAM's output
  SRAM input         it ends at an SRAM's input pin
  scan hop           a hold path into a scan flop's SI pin
  scan enable        a hold path into an SE pin
  multiplier depth   a setup path into or out of a multiplier, or with more than a quarter of its
                     cells full adders, half adders or majority gates
  wire               wires take more than 30% of the data path's delay, clock-to-output included
  logic depth        any other setup path
  short path         any other hold path

The script fails when the report holds fewer paths than asked for, or a path it can't read.
With --against, each path of sign-off's own report (in ns) is looked up by its endpoint among
the session's paths, and the script fails when one is missing or its slack differs by more
than --tolerance ps.
"""
import argparse
import re
import sys

ADDERS = re.compile(r"\((FA|HA|MAJ)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_paths(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        match = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not match or not slack:
            fail(f"a path from {start} has no endpoint or slack")
        lines = block.splitlines()
        arrival = [i for i, line in enumerate(lines) if line.strip().endswith("data arrival time")]
        if not arrival:
            fail(f"the path from {start} has no data arrival")
        body = lines[:arrival[0]]
        launch = None
        for i, line in enumerate(body):
            if re.search(r"\s(\^|v)\s", line) and (start + "/" in line or line.rstrip().endswith("(in)") and start in line):
                launch = i
        if launch is None:
            fail(f"the launch of the path from {start} is not in the report")
        cells = float(body[launch].split()[-5])
        wires = 0.0
        cell_count = adders = 0
        for line in body[launch + 1:]:
            words = line.split()
            if len(words) < 4 or words[-3] not in "^v":
                continue
            delay = float(words[-5])
            if len(words) >= 8:
                cells += delay
                cell_count += 1
                adders += bool(ADDERS.search(line))
            else:
                wires += delay
        start_line = body[launch]
        paths.append({
            "start": start,
            "end": match.group(1),
            "slack": float(slack.group(1)),
            "from_port": start_line.rstrip().endswith("(in)"),
            "to_port": "(out)" in block.split("data arrival time")[0].splitlines()[-2] or "/" not in match.group(1),
            "from_sram": "(fakeram" in start_line or "(fakeregfile" in start_line,
            "end_line": body[-1],
            "cells": cells,
            "wires": wires,
            "depth": cell_count,
            "adders": adders,
        })
    return paths


def classify(path, check):
    end = path["end_line"]
    if path["from_port"] or path["to_port"]:
        return "port budget"
    if path["from_sram"]:
        return "SRAM clock-to-Q"
    if "(fakeram" in end or "(fakeregfile" in end:
        return "SRAM input"
    if check == "hold":
        if "/SI " in end:
            return "scan hop"
        if "/SE " in end:
            return "scan enable"
    total = path["cells"] + path["wires"]
    multiplier = any(word in path["start"] + path["end"] for word in ("multipl", "u_correlate"))
    if check == "setup" and (multiplier or path["depth"] and path["adders"] * 4 > path["depth"]):
        return "multiplier depth"
    if total > 0 and path["wires"] > 0.3 * total:
        return "wire"
    return "logic depth" if check == "setup" else "short path"


def compare(paths, args):
    try:
        text = open(args.against).read()
    except OSError as error:
        fail(f"no sign-off report: {error}")
    theirs = []
    for block in text.split("Startpoint: ")[1:]:
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not end or not slack:
            fail(f"a path of {args.against} has no endpoint or slack")
        theirs.append((end.group(1), 1000 * float(slack.group(1))))
    if not theirs:
        fail(f"{args.against} holds no path")
    ours = {}
    for path in paths:
        ours.setdefault(path["end"], path["slack"])
    print(f"against sign-off ({args.against})")
    print(f"{'sign-off (ps)':>13}  {'session (ps)':>12}  {'difference':>10}  endpoint")
    failures = []
    for end, slack in theirs:
        if end not in ours:
            print(f"{slack:13.2f}  {'':>12}  {'':>10}  {end}")
            failures.append(f"{end} is not among the session's paths")
            continue
        difference = ours[end] - slack
        print(f"{slack:13.2f}  {ours[end]:12.2f}  {difference:+10.2f}  {end}")
        if abs(difference) > args.tolerance:
            failures.append(f"{end} differs by {difference:+.2f} ps")
    print()
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)


def unit(name):
    return name.split("/")[0] if "/" in name else "port"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--check", choices=["setup", "hold"], required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--against", help="sign-off's report of the same check, mode and corner, in ns")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    args = parser.parse_args()

    try:
        text = open(args.report).read()
    except OSError as error:
        fail(f"no report: {error}")
    paths = read_paths(text)
    if len(paths) < args.count:
        fail(f"{args.report} holds {len(paths)} paths, not {args.count}")

    if args.against:
        compare(paths, args)

    print(args.title)
    print()
    print(f"{'slack (ps)':>10}  {'unit':12}  {'class':17}  {'depth':>5}  {'wire (ps)':>9}  start -> end")
    for path in paths[:args.count]:
        print(f"{path['slack']:10.1f}  {unit(path['end']):12}  {classify(path, args.check):17}  {path['depth']:5d}  "
              f"{path['wires']:9.1f}  {path['start']} -> {path['end']}")


if __name__ == "__main__":
    main()
