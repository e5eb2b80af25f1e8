#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("views_read_back.tcl")

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

constraints = commands.add_parser("sdc", help="read a hand-off SDC with the block's netlist")
constraints.add_argument("sdc", type=Path)
constraints.add_argument("--netlist", type=Path, required=True)
constraints.add_argument("--spef", type=Path, help="parasitics of the netlist, read before the constraints")
constraints.add_argument("--held", nargs="*", default=[], help="ports that the mode holds constant")
constraints.add_argument("--constant", nargs="*", default=[], help="outputs tied to a constant")
constraints.add_argument("--record", type=Path,
                         help="port slacks of the layout session, to which this session's are compared")

models = commands.add_parser("models", help="read timing models")
models.add_argument("models", nargs="+", help="LIB:HELD, a model and the input that its mode holds constant")
models.add_argument("--netlist", type=Path, required=True, help="the block's netlist, for its ports")
models.add_argument("--wrapper", type=Path, required=True, help="a netlist that holds the block as one instance")
models.add_argument("--wrapper-top", required=True)
models.add_argument("--constant", nargs="*", default=[], help="outputs tied to a constant, which have no arcs")

for command in (constraints, models):
    command.add_argument("--top", required=True)
    command.add_argument("--libs", nargs="*", default=[], help="Liberty of the kit and the SRAMs")
    command.add_argument("--log", type=Path, required=True)
    command.add_argument("--timer", default="sta")
    command.add_argument("--threads", default="1")
args = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def finish(summary):
    if failures:
        print(f"{len(failures)} failures, log in {args.log}")
        sys.exit(1)
    print(f"{summary}: PASS")
    sys.exit(0)


# NETLIST PORTS
def ports_of(netlist, top):
    text = netlist.read_text()
    module = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        fail(f"{netlist} has no module {top}")
        return {}
    found = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(1), re.M):
        for name in names.split(","):
            name = name.strip()
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                found.update({f"{name}[{bit}]": direction for bit in range(low, high + 1)})
            else:
                found[name] = direction
    return found


# SESSIONS
# One for the constraints, or one for each model, since the models share their cell's name.
def run(environment, log):
    try:
        status = subprocess.run([args.timer, "-no_splash", "-threads", args.threads, "-exit", str(SCRIPT)], env=environment,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    except FileNotFoundError:
        fail(f"the timer {args.timer} is not installed")
        finish("read back")
    if status != 0:
        fail(f"the timer ended with status {status}")


environment = dict(os.environ, READ_LIBS=" ".join(args.libs), READ_TOP=args.top)
args.log.parent.mkdir(parents=True, exist_ok=True)
with open(args.log, "w") as log:
    if args.command == "sdc":
        environment.update(READ_NETLIST=str(args.netlist), READ_SDC=str(args.sdc))
        if args.spef:
            environment["READ_SPEF"] = str(args.spef)
        run(environment, log)
    else:
        for entry in args.models:
            log.flush()
            run(dict(environment, READ_MODEL=entry.split(":")[0], READ_WRAPPER=str(args.wrapper),
                     READ_WRAPPER_TOP=args.wrapper_top), log)
lines = args.log.read_text().splitlines()
if not lines:
    fail("the timer wrote nothing")

# Errors fail anywhere. Warnings fail while the constraints, the parasitics or the models are
# read; the kit's own libraries warn about arcs of their own, which are let pass.
for line in lines:
    if re.match(r"\s*Error\b", line) or "invalid command name" in line:
        fail(f"timer error: {line.strip()}")
# The spare flip-flops have their clock tied low until a fix wires them, so check_setup lists
# their clock pins as unclocked. Those pins, and the count that names them alone, are let pass.
section = None
spares = 0
unclocked = None
for line in lines:
    marker = re.match(r"read back: (\w+) (begin|end)$", line)
    if marker:
        section = marker.group(1) if marker.group(2) == "begin" else None
        continue
    if section == "check_setup" and re.fullmatch(r"\s*spare_c\d+_flop/CLK\s*", line):
        spares += 1
        continue
    count = re.match(r"\s*Warning: There are (\d+) unclocked register/latch pins\.", line)
    if section == "check_setup" and count:
        unclocked = int(count.group(1))
        continue
    warning = re.match(r"\s*Warning\b", line)
    if warning and (section is not None or args.command == "models"
                    or (args.command == "sdc" and args.spef and ".spef" in line)):
        fail(f"timer warning: {line.strip()}")
    elif section == "check_setup" and line.strip():
        fail(f"check_setup: {line.strip()}")
if unclocked is not None and unclocked != spares:
    fail(f"check_setup: {unclocked} unclocked register pins, of which {spares} are spare flip-flops")
if spares:
    print(f"spare flip-flops left unclocked: {spares}")

ports = ports_of(args.netlist, args.top)

# CONSTRAINTS
if args.command == "sdc":
    for marker in ("read back: linked", "read back: constraints end", "read back: check_setup end", "read back: done"):
        if marker not in lines:
            fail(f"the log lacks '{marker}', so the session stopped early")
    # A port is timed when it has a finite setup and hold slack. Held and tied ports are passed
    # by, because the open timer can give a port under case analysis the slack of its arrival.
    slacks = {}
    for line in lines:
        match = re.match(r"port (\S+) (\S+) (\S+)$", line)
        if match:
            try:
                slacks[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"no slacks for port {match.group(1)}: {line.strip()}")
    timed = {port: all(abs(value) < 1e20 for value in values) for port, values in slacks.items()}
    for port in sorted(ports):
        if port not in timed:
            if "read back: done" in lines:
                fail(f"port {port} is missing from the session")
        elif port == "clk" or port in args.held or port in args.constant:
            continue
        elif not timed[port]:
            fail(f"port {port} has no constrained setup and hold path")
    paths = sum(1 for line in lines if re.search(r"\((MET|VIOLATED)\)\s*$", line))
    if not paths and "read back: done" in lines:
        fail("the session reports no constrained path")

    # The layout tool's slacks, for the record only: the two timers' delay calculations differ.
    if args.record:
        layout = {}
        for line in args.record.read_text().splitlines():
            fields = line.split()
            if len(fields) == 4 and fields[0] == "slack":
                layout[fields[1]] = (float(fields[2]), float(fields[3]))
        compared = set(layout) & set(slacks) - set(args.held) - set(args.constant) - {"clk"}
        differences = [abs(ours - theirs) for port in compared if timed.get(port)
                       for ours, theirs in zip(slacks[port], layout[port])]
        if differences:
            print(f"largest port slack difference against the layout session: {max(differences):.2f} ps")
    finish(f"read back {args.sdc.name}: {sum(timed.get(port, False) for port in ports)} ports timed, "
           f"{paths} paths reported")

# TIMING MODELS
# Every input but the clock and the mode's held one has a setup and a hold arc from the clock,
# every output a clock-to-output arc, and the held input none.
if lines.count("read back: model done") != len(args.models):
    fail("the log lacks a 'read back: model done' for every model, so a session stopped early")
pins = {}
arcs = {}
for line in lines:
    match = re.match(r"model (\S+) pin (\S+) (\S+)$", line)
    if match:
        pins.setdefault(match.group(1), {})[match.group(2)] = match.group(3)
    match = re.match(r"model (\S+) arc (\S+) (.+)$", line)
    if match:
        arcs.setdefault(match.group(1), {}).setdefault(match.group(2), set()).add(match.group(3))
for entry in args.models:
    path, held = entry.split(":")
    library = Path(path).stem
    if library not in pins:
        fail(f"{path}: the timer found no cell {args.top} in library {library}")
        continue
    signal = {name for name, direction in pins[library].items() if direction in ("input", "output")}
    signal -= {name for name in signal if any(other.startswith(f"{name}[") for other in signal)}
    for name in sorted(set(ports) - signal):
        fail(f"{library}: port {name} of the netlist is not a pin of the model")
    for name in sorted(signal - set(ports)):
        fail(f"{library}: pin {name} is not a port of the netlist")
    roles = arcs.get(library, {})
    for name, direction in sorted(ports.items()):
        if name == "clk" or name in args.constant:
            continue
        if name == held:
            if roles.get(name):
                fail(f"{library}: {name} has arcs although the mode holds it")
        elif direction == "input" and not {"setup", "hold"} <= roles.get(name, set()):
            fail(f"{library}: input {name} lacks its setup or hold arc")
        elif direction == "output" and "Reg Clk to Q" not in roles.get(name, set()):
            fail(f"{library}: output {name} lacks its clock-to-output arc")
    print(f"{library}: {len(signal)} pins, arcs from the clock to {len(roles)} of them")
finish(f"read back of {len(args.models)} models")
