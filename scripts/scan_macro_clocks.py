#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

from scan_shift import read_models, read_netlist, trace_chains, write_file_list

BENCH = "tests/scan/prach_scan_macro_tb.sv"
# Every enable register holds a 1 over as many shift cycles as the chains allow, up to STRETCH.
# Two enable registers in one chain, fewer places apart than the stretch and with opposite
# inversions from scan_in, need opposite bits on the same cycle, so the stretch is shortened to fit.
# Two such registers side by side can hold a 1 together only on every other shift edge, since
# each passes its inverse to the next, so the registers then hold a 1 on every other edge.
STRETCH = 32
MIN_STRETCH = 8
CAPTURES = 2
CLOCK_PINS = {
    "fakeram_256x64": ("clk",),
    "fakeregfile_128x64": ("rclk", "wclk"),
}
SEQUENTIAL = re.compile(r"^(ASYNC_|DFF|DHL|DLL|ICG|SDF)")
BUFFER = re.compile(r"^(BUF|HB)")
CONSTANT = re.compile(r"^\d*'[bh][0-9a-fA-F]+$")
INPUT = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
EDGES = re.compile(r"^EDGES (\d+) (shift|capture (\d+)) (\d+)$")


def read_inputs(path):
    ports = set()
    for high, low, names in INPUT.findall(open(path).read()):
        for name in (name.strip() for name in names.split(",")):
            if high:
                ports.update(f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
            else:
                ports.add(name)
    return ports


def pin_directions(cell, models):
    twin = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
    model = models.get(cell) or models.get(twin)
    if not model:
        return None
    return {name: kind for kind, names in model[1] for name in names}


# MACRO CLOCK GATES
# Each macro clock pin is followed back through buffers to its clock gate, and the gate's ENA
# through every cell without state to the scan flops and ports that it depends on.
def trace_gates(instances, aliases, models, inputs):
    drivers = {}
    directions = {}
    for name, (cell, pins) in instances.items():
        if cell not in directions:
            directions[cell] = pin_directions(cell, models)
        for pin, net in pins.items():
            if directions[cell] and directions[cell].get(pin) == "output":
                drivers[net] = name

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    gates = []
    errors = []
    for macro, (cell, pins) in sorted(instances.items()):
        for clock_pin in CLOCK_PINS.get(cell, ()):
            label = f"{macro}/{clock_pin}"
            net = resolve(pins.get(clock_pin, ""))
            while net in drivers and BUFFER.match(instances[drivers[net]][0]):
                net = resolve(instances[drivers[net]][1].get("A", ""))
            gate = drivers.get(net)
            if not gate or not instances[gate][0].startswith("ICG"):
                errors.append(f"{label} is not driven by a clock gate through buffers")
                continue

            registers = set()
            ports = set()
            pending = [instances[gate][1].get("ENA", "")]
            visited = set()
            while pending:
                net = resolve(pending.pop())
                if net in visited or CONSTANT.match(net):
                    continue
                visited.add(net)
                if net in inputs:
                    ports.add(net)
                    continue
                if net not in drivers:
                    errors.append(f"{label}: net {net} in the enable cone of {gate} has no driver")
                    continue
                driver = drivers[net]
                driver_cell, driver_pins = instances[driver]
                if driver_cell.startswith("SDFH"):
                    registers.add(driver)
                elif SEQUENTIAL.match(driver_cell):
                    errors.append(f"{label}: {driver} ({driver_cell}) lies in the enable cone of {gate}")
                else:
                    pending += [net for pin, net in driver_pins.items() if directions[driver_cell].get(pin) == "input"]
            if len(registers) != 1:
                errors.append(f"{label}: the enable of {gate} depends on {len(registers)} scan flops, not one")
                continue
            gates.append({"pin": label, "gate": gate, "register": registers.pop(), "ports": sorted(ports)})
    if not gates:
        errors.append("no macro clock pin was found")
    return gates, errors


# PATTERNS
# The flop at place k from scan_in holds, after edge e, the bit sent before edge e - k + 1,
# inverted once for each inverting stage between scan_in and its SI pin.
def set_bit(words, wanted, chain, cycle, value, register):
    previous = wanted.get((chain, cycle))
    if previous and previous[0] != value:
        return f"{register} and {previous[1]} need opposite bits in chain {chain} on cycle {cycle}"
    wanted[(chain, cycle)] = (value, register)
    words[cycle] = words[cycle] & ~(1 << chain) | value << chain
    return None


def shift_pattern(gates, places, load, stretch, step):
    words = [0] * (load + stretch)
    wanted = {}
    errors = []
    for gate in gates:
        chain, place, inversion = places[gate["register"]]
        for cycle in range(load - place, load + stretch - place + 1, step):
            error = set_bit(words, wanted, chain, cycle, 1 ^ inversion, gate["register"])
            if error:
                errors.append(error)
                break
    return words, errors


def capture_pattern(gates, places, load, capture):
    words = [0] * load
    for index, gate in enumerate(gates):
        chain, place, inversion = places[gate["register"]]
        value = (index + capture + 1) % 2
        gate.setdefault("capture", []).append(value)
        words[load - place] = words[load - place] & ~(1 << chain) | (value ^ inversion) << chain
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist with stitched chains")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro-models", nargs="*", default=[], help="simulation models of the macros")
    parser.add_argument("--work", required=True, help="folder for the patterns, file list and log")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs the bench; a file list follows it")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    instances, aliases = read_netlist(args.netlist)
    models = read_models(args.cell_models)
    places = {}
    chains, errors = trace_chains(instances, aliases, places)
    gates, gate_errors = trace_gates(instances, aliases, models, read_inputs(args.netlist))
    errors += gate_errors
    if errors or not chains or min(length for length, parity in chains) == 0:
        for error in errors:
            print(f"FAIL {error}")
        print("scan macro clocks: the chains or the macro clock gates could not be traced")
        return 1

    # Place counted from scan_in, and the inversions from scan_in to the SI pin
    for name, (chain, from_end, inversions) in places.items():
        length, parity = chains[chain]
        places[name] = (chain, length - from_end + 1, (parity - 1 - inversions) % 2)

    for gate in gates:
        chain, place, inversion = places[gate["register"]]
        inputs = f", inputs {' '.join(gate['ports'])}" if gate["ports"] else ""
        print(f"{gate['pin']}: gate {gate['gate']}, enable register {gate['register']} "
              f"(chain {chain}, place {place}){inputs}")

    # PATTERNS
    load = max(length for length, parity in chains)
    for step, stretch in [(1, length) for length in range(STRETCH, MIN_STRETCH - 1, -1)] + [(2, STRETCH)]:
        shift_words, errors = shift_pattern(gates, places, load, stretch, step)
        if not errors:
            break
    for error in errors:
        print(f"FAIL {error}")
    if errors:
        print(f"scan macro clocks: no stretch of {MIN_STRETCH} shift cycles or more holds every enable register at 1")
        return 1
    print(f"every enable register holds a 1 on {'every' if step == 1 else 'every other'} shift edge of the last {stretch + 1}")
    capture_words = []
    for capture in range(CAPTURES):
        capture_words += capture_pattern(gates, places, load, capture)
    shift_file = os.path.join(args.work, "shift.hex")
    capture_file = os.path.join(args.work, "capture.hex")
    for path, words in ((shift_file, shift_words), (capture_file, capture_words)):
        with open(path, "w") as handle:
            handle.write("".join(f"{word:04x}\n" for word in words))

    # MACRO CLOCK PINS
    # The bench includes one assignment a pin, to reach each macro's clock pin by its name.
    with open(os.path.join(args.work, "macro_clocks.svh"), "w") as handle:
        handle.write(f"localparam int MACRO_CLOCKS = {len(gates)};\n")
        handle.write("wire [MACRO_CLOCKS-1:0] macro_clocks;\n")
        for index, gate in enumerate(gates):
            macro, pin = gate["pin"].rsplit("/", 1)
            handle.write(f"assign macro_clocks[{index}] = dut.\\{macro} .{pin};\n")

    # SIMULATION
    file_list = os.path.join(args.work, "files.f")
    missing = write_file_list(file_list, instances, models, args.macro_models, [args.netlist, BENCH],
                              [f"+incdir+{args.work}"])
    if missing:
        print(f"FAIL no model for {', '.join(missing)}")
        return 1
    command = shlex.split(args.simulator) + ["-f", file_list, f"+shift={shift_file}", f"+capture={capture_file}",
                                             f"+load={load}", f"+stretch={stretch}", f"+captures={CAPTURES}"]
    log = os.path.join(args.work, "macro_clocks.log")
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    lines = open(log).read().splitlines()
    for line in lines:
        if "rror" in line:
            print(line)

    shift_edges = {}
    capture_edges = {}
    for line in lines:
        match = EDGES.match(line)
        if match and match[3] is None:
            shift_edges[int(match[1])] = int(match[4])
        elif match:
            capture_edges[(int(match[1]), int(match[3]))] = int(match[4])

    # RESULTS
    failures = []
    if status != 0 or "MACRO CLOCKS DONE" not in lines:
        failures.append(f"the simulation did not finish (exit {status})")
    rows = []
    for index, gate in enumerate(gates):
        shift = shift_edges.get(index)
        row = [gate["pin"], "-" if shift is None else str(shift)]
        if shift is None:
            failures.append(f"{gate['pin']}: no edge count in shift")
        elif shift > 0:
            failures.append(f"{gate['pin']}: {shift} rising edges in scan shift")
        for capture, value in enumerate(gate["capture"]):
            seen = capture_edges.get((index, capture))
            row.append(f"{value}: {'-' if seen is None else seen}")
            if seen != value:
                failures.append(f"{gate['pin']}: {'no' if seen is None else seen} rising edges at capture {capture + 1}, "
                                f"with its enable register at {value}")
        rows.append(row)

    header = ["macro clock pin", "edges in shift"] + [f"capture {capture + 1} (enable: edges)" for capture in range(CAPTURES)]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    print()
    for row in [header] + rows:
        print("  ".join(text.ljust(width) if column == 0 else text.rjust(width)
                        for column, (text, width) in enumerate(zip(row, widths))))
    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"scan macro clocks: {len(gates)} pins, {load} + {stretch} shift cycles and {CAPTURES} captures, "
          f"{'FAIL' if failures else 'pass'} (log {log})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
