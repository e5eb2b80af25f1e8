#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("views", type=Path, help="folder of the hand-off views")
parser.add_argument("--name", required=True, help="file name of the views")
parser.add_argument("--top", required=True, help="cell name of the block")
parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"], help="corners of the Liberty views")
parser.add_argument("--modes", nargs="+", default=["func", "shift"], help="modes of the models and constraints")
parser.add_argument("--sets", nargs="*",
                    help="SET:PERIOD:GRADE, a set of plain constraint files, the clock period in ps that they must "
                         "hold (empty for any) and the speed grade in the credit table; one set for each mode if "
                         "none is given")
parser.add_argument("--held", nargs="*", default=["func:scan_en", "shift:rst_n"],
                    help="MODE:PORT, the input that a mode holds constant, which has no arcs in its models")
parser.add_argument("--constant", nargs="*", default=[], help="outputs tied to a constant, which have no arcs")
parser.add_argument("--output", default="m_axis_tvalid", help="output whose clock-to-output is compared")
parser.add_argument("--clock", default="clk")
args = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def expand(name, msb, lsb):
    if not msb:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


# FILES
# The functional models keep the block's name; those of other modes carry the mode in theirs.
def model_name(mode):
    return args.name if mode == "func" else f"{args.name}_{mode}"


held = dict(entry.split(":") for entry in args.held)
sets = {}
for entry in args.sets or [f"{mode}::" for mode in args.modes]:
    name, period, grade = entry.split(":")
    sets[name] = (float(period) if period else None, grade)
files = {kind: args.views / f"{args.name}.{kind}" for kind in ("gds", "lef", "v", "spef")}
for table in ("clock_arrival", "accuracy", "port_credit"):
    files[table] = args.views / f"{args.name}_{table}.txt"
files["layout_v"] = args.views / f"{args.name}_layout.v"
for mode in args.modes:
    for corner in args.corners:
        files[("lib", mode, corner)] = args.views / f"{model_name(mode)}_{corner}.lib"
for name in sets:
    for corner in args.corners:
        files[("sdc", name, corner)] = args.views / f"{args.name}_{name}_{corner}.sdc"
present = {}
for kind, path in files.items():
    if not path.is_file():
        fail(f"{path} is missing")
    elif path.stat().st_size == 0:
        fail(f"{path} is empty")
    else:
        present[kind] = path

# NETLIST PORTS
ports = set()
if "v" in present:
    text = present["v"].read_text()
    module = re.search(rf"^module\s+{re.escape(args.top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        fail(f"the netlist has no module {args.top}")
    else:
        for direction, msb, lsb, names in re.findall(
                r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(1), re.M):
            for name in names.split(","):
                ports.update(expand(name.strip().lstrip("\\"), msb, lsb))
        print(f"netlist: {len(ports)} ports")

# NETLISTS
# The timing netlist holds no cell without signal pins. The layout netlist holds the same cells
# and the filler and tap cells besides.
PHYSICAL_ONLY = re.compile(r"^\s*((?:FILLER|FILLERxp5|TAPCELL|DECAP)\w*)\s+(\S+)\s*\(", re.M)
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_\w+|fake\w+)\s+(\S+)\s*\(", re.M)


def cells(path):
    every = {name: master for master, name in CELL.findall(path.read_text())}
    physical = {name for _, name in PHYSICAL_ONLY.findall(path.read_text())}
    return every, physical


if "v" in present:
    timing, physical = cells(present["v"])
    if physical:
        fail(f"the timing netlist holds {len(physical)} filler or tap cells, such as {min(physical)}")
    if "layout_v" in present:
        layout, layout_physical = cells(present["layout_v"])
        logic = {name: master for name, master in layout.items() if name not in layout_physical}
        if logic != {name: master for name, master in timing.items() if name not in physical}:
            fail("the layout netlist's logic cells differ from the timing netlist's")
        if not any("TAPCELL" in layout[name] for name in layout_physical):
            fail("the layout netlist holds no tap cell")
        print(f"netlists: {len(timing)} cells for timing, {len(layout)} for layout "
              f"({len(layout_physical)} filler and tap cells)")

# ABSTRACT
if "lef" in present:
    text = present["lef"].read_text()
    macro = re.search(rf"^MACRO\s+{re.escape(args.top)}\s*$(.*?)^END\s+{re.escape(args.top)}\s*$", text, re.S | re.M)
    if not macro:
        fail(f"the LEF has no macro {args.top}")
    else:
        signal_pins = set()
        supply_layers = {}
        for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
            use = re.search(r"USE\s+(\w+)", body)
            layers = set(re.findall(r"LAYER\s+(\S+)", body))
            if not layers:
                fail(f"LEF pin {name} has no shape")
            if use and use.group(1) in ("POWER", "GROUND"):
                supply_layers[name] = layers
            else:
                signal_pins.add(name)
        for name in sorted(signal_pins - ports):
            fail(f"LEF pin {name} is not a port of the netlist")
        for name in sorted(ports - signal_pins):
            fail(f"port {name} of the netlist is not a pin of the LEF")
        for name in ("VDD", "VSS"):
            if name not in supply_layers:
                fail(f"the LEF has no supply pin {name}")
        obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", macro.group(1), re.S | re.M)
        blocked = set(re.findall(r"LAYER\s+(\S+)", obstruction.group(1))) if obstruction else set()
        for layer in [f"M{number}" for number in range(1, 8)]:
            if layer not in blocked:
                fail(f"the LEF leaves {layer} open over the block")
        print(f"LEF: {len(signal_pins)} signal pins, supply on {sorted(set().union(*supply_layers.values()))}, "
              f"blockage on {sorted(blocked)}")

# LIBERTY
# Each model has the clock and every port, and every port but the clock and the mode's held
# input has its arcs: setup and hold on inputs, clock-to-output on outputs.
delays = {}
for mode in args.modes:
    for corner in args.corners:
        if ("lib", mode, corner) not in present:
            continue
        path = present[("lib", mode, corner)]
        text = (gzip.open(path, "rt") if path.suffix == ".gz" else open(path)).read()
        if not re.search(rf'library\s*\(\s*"?{re.escape(model_name(mode))}_{corner}"?\s*\)', text):
            fail(f"{path.name} is not library {model_name(mode)}_{corner}")
        if not re.search(rf'cell\s*\(\s*"?{re.escape(args.top)}"?\s*\)', text):
            fail(f"{path.name} has no cell {args.top}")
        pins = {}
        for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text, re.M):
            pins[match.group(1)] = match.end()
        starts = sorted(pins.values())
        bodies = {}
        for name, start in pins.items():
            following = [offset for offset in starts if offset > start]
            bodies[name] = text[start:following[0] if following else len(text)]
        if args.clock not in pins:
            fail(f"{path.name} has no clock pin {args.clock}")
        elif not re.search(r"clock\s*:\s*true", bodies[args.clock][:400]):
            fail(f"{path.name} does not mark {args.clock} as a clock")
        for name in sorted(ports - set(pins)):
            fail(f"{path.name} lacks port {name}")
        for name in sorted(set(pins) & ports - {args.clock} - set(args.constant)):
            body = bodies[name]
            kinds = set(re.findall(r"timing_type\s*:\s*(\w+)", body))
            direction = re.search(r"direction\s*:\s*(\w+)", body)
            direction = direction.group(1) if direction else "unknown"
            if name == held.get(mode):
                if kinds & {"setup_rising", "hold_rising", "rising_edge"}:
                    fail(f"{path.name}: {name} has arcs although mode {mode} holds it")
            elif direction == "input":
                for kind in ("setup_rising", "hold_rising"):
                    if kind not in kinds:
                        fail(f"{path.name}: input {name} has no {kind} arc")
            elif direction == "output" and "rising_edge" not in kinds:
                fail(f"{path.name}: output {name} has no clock-to-output arc")
        if args.output in pins:
            first = [float(value) for value in
                     re.findall(r'cell_(?:rise|fall)\s*\(\w+\)\s*\{\s*values\s*\(\s*"([-\d.]+)', bodies[args.output])]
            if first:
                delays[(mode, corner)] = max(first)
                print(f"{path.name}: {args.output} clock-to-output {delays[(mode, corner)]:.1f} ps")
            else:
                fail(f"{path.name} has no clock-to-output arc on {args.output}")
        else:
            fail(f"{path.name} lacks port {args.output}")

# CORNER ORDER
for mode in args.modes:
    order = [corner for corner in ("FF", "TT", "SS") if (mode, corner) in delays]
    values = [delays[(mode, corner)] for corner in order]
    if len(order) == 3 and not values[0] < values[1] < values[2]:
        label = "" if mode == "func" else f" in mode {mode}"
        fail(f"{args.output} clock-to-output is not ordered FF < TT < SS{label}: "
             + ", ".join(f"{corner} {value:.1f} ps" for corner, value in zip(order, values)))

# PARASITICS
if "spef" in present:
    with open(present["spef"]) as handle:
        header = "".join(next(handle, "") for _ in range(40))
    design = re.search(r'^\*DESIGN\s+"([^"]*)"', header, re.M)
    if not design or design.group(1) != args.top:
        fail(f"the SPEF is not of {args.top}")

# CONSTRAINTS
# Plain files only: the clock on its port at the grade's period, propagated, every budget a number,
# nothing sourced, and a first line that names the layout and the mean clock arrival.
for name, (period, _) in sets.items():
    for corner in args.corners:
        if ("sdc", name, corner) not in present:
            continue
        path = present[("sdc", name, corner)]
        text = path.read_text()
        first = text.splitlines()[0] if text else ""
        if not re.match(rf"#.* on \S+\.odb at {corner}, mean register clock arrival [-\d.]+ ps", first):
            fail(f"{path.name} does not begin by naming its layout, corner and mean clock arrival")
        clock = re.search(rf"^create_clock\b(.*)get_ports\s+{re.escape(args.clock)}\b", text, re.M)
        if not clock:
            fail(f"{path.name} creates no clock on port {args.clock}")
        elif period is not None:
            found = re.search(r"-period\s+([-\d.]+)\s", clock.group(1))
            if not found:
                fail(f"{path.name} gives its clock no period as a number")
            elif abs(float(found.group(1)) - period) > 1e-3:
                fail(f"{path.name} has a clock period of {float(found.group(1)):g} ps, not {period:g} ps")
        if not re.search(r"^set_propagated_clock\b", text, re.M):
            fail(f"{path.name} does not propagate the clock")
        commands = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
        for word in ("source", "reference_pin", "at_mean_arrival", "mean_clock_arrival", "$"):
            if word in commands:
                fail(f"{path.name} still holds '{word}'")

# PORT CREDIT
# The credit table has a row of the largest credit over all outputs and all inputs for every set,
# with a figure at each corner for setup and hold.
if "port_credit" in present:
    text = present["port_credit"].read_text()
    for name, (_, grade) in sets.items():
        mode = name.split("_")[-1]
        for group, direction in (("all_outputs", "out"), ("all_inputs", "in")):
            label = re.escape(grade) if grade else r"\S+"
            figures = rf"((?:\s+-?[\d.]+){{{2 * len(args.corners)}}})"
            pattern = rf"^{group}\s+{direction}\s+{re.escape(mode)}\s+{label}{figures}\s+\d+\s*$"
            row = re.search(pattern, text, re.M)
            if not row:
                fail(f"{present['port_credit'].name} has no {group} row with every corner's credit for {name}"
                     + (f" at {grade}" if grade else ""))
            else:
                values = [float(value) for value in row.group(1).split()]
                print(f"port credit {name}: {group} up to {max(values):.1f} ps")

# LAYOUT
if "gds" in present:
    with open(present["gds"], "rb") as handle:
        if handle.read(4) != b"\x00\x06\x00\x02":
            fail("the GDS does not start with a header record")

if failures:
    print(f"{len(failures)} failures")
    sys.exit(1)
print("views: PASS")
