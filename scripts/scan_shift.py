#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

CHAINS = 16
MARGIN = 256
BENCH = "tests/scan/prach_scan_tb.sv"
PINLESS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$")


def net_name(text):
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    instances = {}
    aliases = {}
    for statement in open(path).read().split(";"):
        match = ASSIGN.match(statement)
        if match:
            aliases[net_name(match[1])] = net_name(match[2])
            continue
        match = STATEMENT.match(statement)
        if not match or match[1] in KEYWORDS or match[1].startswith("module"):
            continue
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(match[3])}
        instances[net_name(match[2])] = (match[1], pins)
    return instances, aliases


# places, where given, gets each scan flop's chain, its place counted from scan_out (1 is the
# last flop) and the inversions between its QN and scan_out.
def trace_chains(instances, aliases, places=None):
    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell.startswith("SDFH"):
            output = "QN"
        elif cell.startswith(("BUF", "INV")):
            output = "Y"
        else:
            continue
        if output in pins:
            drivers[pins[output]] = (name, cell)

    scan_flops = {name for name, (cell, pins) in instances.items() if cell.startswith("SDFH")}
    chained = set()
    chains = []
    errors = []

    # Each chain is walked back from its output, through buffers and inverters, to its input.
    for chain in range(CHAINS):
        net = aliases.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
        length = 0
        inversions = 0
        visited = set()
        while True:
            net = aliases.get(net, net)
            if net == f"scan_in[{chain}]":
                break
            if net in visited:
                errors.append(f"chain {chain}: net {net} closes a loop")
                break
            visited.add(net)
            if net.startswith("scan_in["):
                errors.append(f"chain {chain} starts at {net}")
                break
            if net not in drivers:
                errors.append(f"chain {chain}: net {net} is driven by no scan flop, buffer or inverter")
                break
            name, cell = drivers[net]
            pins = instances[name][1]
            if cell.startswith("SDFH"):
                if name in chained:
                    errors.append(f"chain {chain}: {name} is reached twice")
                    break
                chained.add(name)
                length += 1
                if places is not None:
                    places[name] = (chain, length, inversions)
                inversions += 1
                net = pins.get("SI", "")
            else:
                inversions += cell.startswith("INV")
                net = pins.get("A", "")
        chains.append((length, inversions % 2))

    unchained = scan_flops - chained
    if unchained:
        errors.append(f"{len(unchained)} scan flops are in no chain, such as {sorted(unchained)[0]}")
    return chains, errors


# The first file that models a cell is taken, because the kit's folder also holds a
# second, plainer model of some flops.
def read_models(folder):
    models = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.v"))):
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)\bendmodule", text, re.S):
            directions = re.findall(r"^\s*(input|output|inout)\s+([^;]+);", match[3], re.M)
            ports = [(kind, [name.strip() for name in names.split(",")]) for kind, names in directions]
            models.setdefault(match[1], (path, ports))
    return models


def write_aliases(path, cells, models):
    # The kit models only the RVT cells. The other flavours have the same function, so each one
    # that the netlist uses becomes a wrapper around its RVT twin.
    lines = []
    missing = []
    for cell in sorted(cells):
        if cell in models:
            continue
        twin = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
        if twin in models:
            ports = [name for kind, names in models[twin][1] for name in names]
            lines.append(f"module {cell} ({', '.join(ports)});")
            for kind, names in models[twin][1]:
                lines.append(f"  {kind} {', '.join(names)};")
            connections = ", ".join(f".{name}({name})" for name in ports)
            lines.append(f"  {twin} rvt ({connections});")
            lines.append("endmodule")
        elif PINLESS.match(cell):
            lines.append(f"module {cell};")
            lines.append("endmodule")
        else:
            missing.append(cell)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return missing


# The cells' model files, the flavour wrappers and the macro models come ahead of the sources.
# Cells that have no model are returned.
def write_file_list(path, instances, models, macro_models, sources, options=()):
    cells = {cell for cell, pins in instances.values()}
    used = {models[cell][0] for cell in cells if cell in models}
    for cell in cells:
        twin = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
        if twin in models:
            used.add(models[twin][0])
    alias_file = os.path.join(os.path.dirname(path), "cell_flavours.v")
    missing = write_aliases(alias_file, cells - set(models), models)
    macros = {os.path.splitext(os.path.basename(model))[0] for model in macro_models}
    with open(path, "w") as handle:
        for line in list(options) + sorted(used) + [alias_file] + list(macro_models) + list(sources):
            handle.write(line + "\n")
    return [cell for cell in missing if cell not in macros]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist with stitched chains")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro-models", nargs="*", default=[], help="simulation models of the macros")
    parser.add_argument("--work", required=True, help="folder for the chain table, file list and log")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs the bench; a file list follows it")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    instances, aliases = read_netlist(args.netlist)
    chains, errors = trace_chains(instances, aliases)
    for chain, (length, parity) in enumerate(chains):
        print(f"chain {chain:2d}: {length:5d} flops, {'inverting' if parity else 'not inverting'}")
    for error in errors:
        print(f"FAIL {error}")
    if errors or not chains or min(length for length, parity in chains) == 0:
        print("scan shift: the chains could not be traced")
        return 1

    # CHAIN TABLE
    # One word a chain: bit 20 the inversion, bits 19:0 the length.
    table = os.path.join(args.work, "chains.hex")
    with open(table, "w") as handle:
        for length, parity in chains:
            handle.write(f"{(parity << 20) | length:06x}\n")

    # FILE LIST
    file_list = os.path.join(args.work, "files.f")
    missing = write_file_list(file_list, instances, read_models(args.cell_models), args.macro_models,
                              [args.netlist, BENCH])
    if missing:
        print(f"FAIL no model for {', '.join(missing)}")
        return 1

    # SHIFT
    cycles = max(length for length, parity in chains) + MARGIN
    command = shlex.split(args.simulator) + ["-f", file_list, f"+chains={table}", f"+cycles={cycles}"]
    log = os.path.join(args.work, "shift.log")
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    lines = open(log).read().splitlines()
    for line in lines:
        if line.startswith(("SCAN", "chain")) or "rror" in line:
            print(line)
    passed = status == 0 and any(line.startswith("SCAN PASS") for line in lines) and not any(line.startswith("SCAN FAIL") for line in lines)
    print(f"scan shift: {cycles} cycles through {len(chains)} chains, {'pass' if passed else 'FAIL'} (log {log})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
