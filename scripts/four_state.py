#!/usr/bin/env python3
import argparse
import json
import os
import shlex
import subprocess
import sys

BENCH = "tests/fourstate/prach_fourstate_tb.sv"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", nargs="*", help="sources in place of the design's own")
    parser.add_argument("--models", nargs="*", default=[], help="models of the kit cells and macros that the RTL instantiates")
    parser.add_argument("--work", required=True, help="folder for the file list and log")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs the bench; a file list follows it")
    args = parser.parse_args()

    design = json.load(open(args.design))
    sources = args.rtl if args.rtl else design["files"]
    os.makedirs(args.work, exist_ok=True)
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        for folder in design.get("inc") or []:
            handle.write(f"+incdir+{folder}\n")
        for define in design.get("defines") or []:
            handle.write(f"+define+{define}\n")
        for path in args.models + sources + [BENCH]:
            handle.write(path + "\n")

    log = os.path.join(args.work, "fourstate.log")
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(args.simulator) + ["-f", file_list], stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    lines = open(log).read().splitlines()
    for line in lines[-25:]:
        print(line)
    passed = status == 0 and any(line.startswith("FOURSTATE PASS") for line in lines) \
        and not any(line.startswith("FOURSTATE FAIL") for line in lines)
    print(f"four-state: {'pass' if passed else 'FAIL'} (log {log})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
