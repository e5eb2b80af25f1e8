"""Count the hold buffers of a flat netlist by the class of path that they delay.

A hold buffer is a cell whose instance name starts with 'hold' (the name that the layout's
hold repair gives). Each is followed forward through buffers and inverters until the pins it
feeds, and it counts to the class of those pins:

  scan        the SI pin of a scan flop (a shift path, Q to SI)
  scan_enable the SE pin of a scan flop or a clock gate's test enable
  sram        an input pin of an SRAM macro
  output      an output port
  functional  any other pin (D pins, clock gate enables, logic)

The walk passes through the kit's single-input cells, whose master name begins with BUF, INV or
HB (BUFx2_ASAP7_75t_R, INVxp67_ASAP7_75t_L, HB1xp67_ASAP7_75t_SL), from pin A to pin Y. Every
other cell ends it, clock inverters (CKINVDC) included. The walk back from a scan flop's SI pin
to the flop that launches the hop passes through the same cells.

A buffer whose pins fall in more than one class counts to each of them under 'shared', so that
the classes add up to the number of buffers. Scan hops are also counted by the threshold of the
flop that launches them (RVT, LVT, SLVT), with the share that passes through a hold buffer. The
area of each class is summed from the cells' LEF sizes. The script fails when the netlist names
no hold buffer it can follow, or a cell that no LEF gives.

    python3 scripts/hold_buffers.py NETLIST --lef LEF... [--json OUT]
"""
import argparse
import json
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(")
MACROS = ("fakeram", "fakeregfile")
MASTER = re.compile(r"([A-Z]+)\d*x\w*_ASAP7_75t_(R|L|SL)$")
THROUGH = {"BUF", "INV", "HB"}
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:]
    insts = {}
    ports = set()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "endmodule", "assign", "inout")):
            if statement.startswith("output"):
                for name in re.findall(r"(\\\S+|\w+)\s*(?:,|$)", statement.split(None, 1)[1]):
                    ports.add(name)
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            continue
        cell, name, pins = match.groups()
        insts[name.strip()] = (cell, read_pins(pins))
    return insts, ports


def read_pins(text):
    """{pin: [net, ...]} of an instance's connections, buses in their concatenation's order."""
    pins = {}
    at = 0
    while True:
        match = PIN.search(text, at)
        if not match:
            return pins
        depth, end = 1, match.end()
        while depth:
            char = text[end]
            if char == "\\":
                end = text.index(" ", end)
            elif char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            end += 1
        inner = text[match.end():end - 1].strip().strip("{}")
        pins[match.group(1)] = [net.strip() for net in inner.split(",") if net.strip()]
        at = end


def read_areas(lefs):
    areas = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                areas[macro] = float(words[1]) * float(words[3])
                macro = None
    return areas


def kind(cell):
    """Family and threshold of a kit cell (INVxp67_ASAP7_75t_L is INV, L), else None, None."""
    match = MASTER.match(cell)
    return match.groups() if match else (None, None)


def is_output(cell, pin):
    if cell.startswith(MACROS):
        return pin == "rd_out"
    return pin in OUTPUT_PINS


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--json")
    args = parser.parse_args()

    insts, ports = read_netlist(args.netlist)
    areas = read_areas(args.lef)
    loads = defaultdict(list)
    outputs = {}
    for name, (cell, pins) in insts.items():
        for pin, nets in pins.items():
            for net in nets:
                if is_output(cell, pin):
                    outputs[name] = net
                else:
                    loads[net].append((name, cell, pin))

    holds = [name for name in insts if name.split("/")[-1].startswith("hold")]
    if not holds:
        fail(f"{args.netlist} names no hold buffer")

    def sinks(hold):
        classes = set()
        seen = {hold}
        stack = [hold]
        while stack:
            name = stack.pop()
            net = outputs.get(name)
            if net is None:
                fail(f"hold buffer {hold} drives no net" if name == hold
                     else f"{name}, after hold buffer {hold}, drives no net")

            # A bit of an output bus is named by its bus and index.
            if net in ports or re.sub(r"\[\d+\]$", "", net) in ports:
                classes.add("output")
            for load, cell, pin in loads[net]:
                family = kind(cell)[0]
                if family in THROUGH and pin == "A":
                    if load not in seen:
                        seen.add(load)
                        stack.append(load)
                elif cell.startswith(MACROS):
                    classes.add("sram")
                elif family == "SDFH" and pin == "SI":
                    classes.add("scan")
                elif family in ("SDFH", "ICG") and pin == "SE":
                    classes.add("scan_enable")
                else:
                    classes.add("functional")
        return classes

    count = Counter()
    area = Counter()
    for name in holds:
        cell = insts[name][0]
        if cell not in areas:
            fail(f"no LEF gives the size of {cell}")
        classes = sinks(name)
        if not classes:
            fail(f"hold buffer {name} feeds no pin")
        label = classes.pop() if len(classes) == 1 else "shared"
        count[label] += 1
        area[label] += areas[cell]

    total = sum(count.values())
    print(f"{total} hold buffers, {sum(area.values()):.1f} um2, in {args.netlist}")
    for label in ("scan", "scan_enable", "functional", "sram", "output", "shared"):
        print(f"{label:12s} {count[label]:6d} {100 * count[label] / total:5.1f}%  {area[label]:8.1f} um2")

    # SCAN HOPS BY THRESHOLD
    drivers = {net: name for name, net in outputs.items()}
    hops = Counter()
    buffered = Counter()
    for name, (cell, pins) in insts.items():
        if kind(cell)[0] != "SDFH" or not pins.get("SI"):
            continue
        net, through_hold, passed = pins["SI"][0], False, set()
        while net in drivers and net not in passed:
            passed.add(net)
            source = drivers[net]
            source_cell, source_pins = insts[source]
            family, flavour = kind(source_cell)
            if family == "SDFH":
                hops[flavour] += 1
                buffered[flavour] += through_hold
                break
            if family not in THROUGH or not source_pins.get("A"):
                break
            through_hold |= source.split("/")[-1].startswith("hold")
            net = source_pins["A"][0]
    print("scan hops by the launching flop's threshold, and the share through a hold buffer")
    for flavour in ("R", "L", "SL"):
        if hops[flavour]:
            print(f"{flavour:12s} {hops[flavour]:6d} {buffered[flavour]:6d} {100 * buffered[flavour] / hops[flavour]:5.1f}%")
    if args.json:
        json.dump({"total": total, "count": count, "area_um2": area, "scan_hops": hops, "scan_hops_buffered": buffered},
                  open(args.json, "w"), indent=1)


if __name__ == "__main__":
    main()
