#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

# TARGETS
ASPECT = 1.5
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
CHANNEL_MIN = 14.0
HALO = 5.0
ROW_MIN = 14.0
CHAINS = 16
SIDES = {
    "west": ["s_axis_*", "scan_in*"],
    "east": ["m_axis_*", "scan_out*"],
    "north": ["clk", "rst_n", "scan_en"],
}
POWER_LAYERS = {"M8", "M9"}
RAIL_LAYER = "M1"

# Pin edge of a macro whose LEF pins lie on its west edge, by DEF orientation.
PIN_SIDE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}


# A routed segment with two points is a wire, and one point with a via name is a via.
# DRCFILL pads belong to via stacks.
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+\d+(?!\s+\+\s+SHAPE\s+DRCFILL)(?:\s+\+\s+SHAPE\s+\S+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)")
WIRE = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+\d++(?!\s+\+\s+SHAPE\s+DRCFILL)(?:\s+\+\s+SHAPE\s+\S+)?\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\(")


def layer_number(name):
    return int(re.fullmatch(r"M(\d+)", name).group(1))


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*([A-Z_]+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match[1]] = match[2]
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
        self.die = self.box(re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups())
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
            x, y, count, step = (int(v) for v in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu))
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[unescape(name)] = (master, status, int(x) / self.dbu, int(y) / self.dbu, orient)
            else:
                match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
                self.components[unescape(match[1])] = (match[2], "UNPLACED", None, None, None)
        self.pins = {}
        for statement in self.section(text, "PINS"):
            name = unescape(statement.split()[1])
            layers = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            use = re.search(r"\+\s+USE\s+(\S+)", statement)
            self.pins[name] = {
                "layers": layers,
                "at": (int(place[1]) / self.dbu, int(place[2]) / self.dbu) if place else None,
                "use": use[1] if use else "SIGNAL",
            }
        self.blockages = []
        for statement in self.section(text, "BLOCKAGES"):
            if "PLACEMENT" in statement:
                for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                    self.blockages.append(self.box(rect.groups()))
        # A supply segment shorter than a micron on a layer between the rails and the straps is
        # the pad of a via stack (the grid lengthens the M2 pads of its rail stacks), not a strap.
        self.special_layers = set()
        for statement in self.section(text, "SPECIALNETS"):
            for segment in re.finditer(SEGMENT, statement):
                layer = segment.group(1)
                x1, y1 = int(segment.group(2)), int(segment.group(3))
                x2 = x1 if segment.group(4) == "*" else int(segment.group(4))
                y2 = y1 if segment.group(5) == "*" else int(segment.group(5))
                length = (abs(x2 - x1) + abs(y2 - y1)) / self.dbu
                if layer in POWER_LAYERS or layer == RAIL_LAYER or length >= 1.0:
                    self.special_layers.add(layer)
        self.nets = {}
        self.signal_layers = set()
        for statement in self.section(text, "NETS"):
            name = unescape(statement.split()[1])
            head = statement.split("+")[0]
            self.nets[name] = [(unescape(comp), pin) for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            self.signal_layers.update(re.findall(WIRE, statement))

    def box(self, values):
        x1, y1, x2, y2 = (int(v) / self.dbu for v in values)
        return (x1, y1, x2, y2)

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            return []
        return [s.strip() for s in match[1].split(";") if s.strip().startswith("-")]


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, what):
        if condition:
            self.passes += 1
        else:
            self.failures.append(what)


def macro_box(component, sizes):
    master, status, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def halo_boxes(box, pin_side):
    x1, y1, x2, y2 = box
    west = x1 if pin_side == "west" else x1 - HALO
    east = x2 if pin_side == "east" else x2 + HALO
    boxes = [(west, y1 - HALO, east, y1), (west, y2, east, y2 + HALO)]
    if pin_side != "west":
        boxes.append((x1 - HALO, y1, x1, y2))
    if pin_side != "east":
        boxes.append((x2, y1, x2 + HALO, y2))
    return boxes


def check_outline(check, design, plan, utilization):
    die = design.die
    die_ratio = (die[2] - die[0]) / (die[3] - die[1])
    check.expect(abs(die_ratio - ASPECT) < 0.005, f"outline is {die_ratio:.3f}:1, not 3:2")
    if plan:
        core = plan["core"]
        core_ratio = (core[2] - core[0]) / (core[3] - core[1])
        check.expect(abs(core_ratio - ASPECT) < 0.005, f"core is {core_ratio:.3f}:1, not 3:2")
        check.expect(abs(plan["utilization"] - utilization) <= UTILIZATION_TOLERANCE,
                     f"starting utilization {100 * plan['utilization']:.1f}% is not {100 * utilization:.0f}% within a point")
        check.expect(all(abs(a - b) < 0.01 for a, b in zip(plan["die"], die)), "die differs from the floorplan plan")


def check_macros(check, design, sizes, fp_settings):
    sram = fp_settings["sram"]
    pattern = re.compile(sram["bank_pattern"])
    banks = {}
    pdp = []
    for name, component in design.components.items():
        master = component[0]
        if master not in sizes or master not in (sram["bank_master"], sram["pdp_master"]):
            continue
        check.expect(component[1] in ("FIXED", "FIRM", "PLACED"), f"macro {name} is not placed")
        if component[2] is None:
            continue
        check.expect(component[4] in PIN_SIDE, f"macro {name} has orientation {component[4]}, not N, FN, S or FS")
        match = pattern.search(name)
        if master == sram["bank_master"] and match:
            banks[(int(match["pair"]), match["set"])] = (name, component)
        elif master == sram["pdp_master"]:
            pdp.append((name, component))
    pairs = sram["north_pairs"] + sram["south_pairs"]
    check.expect(len(banks) == 2 * len(pairs), f"{len(banks)} bank SRAMs found by pattern, not {2 * len(pairs)}")
    check.expect(len(pdp) == 1, f"{len(pdp)} PDP SRAMs found, not 1")

    boxes = {}
    for name, component in list(banks.values()) + pdp:
        if component[4] in PIN_SIDE:
            boxes[name] = (macro_box(component, sizes), PIN_SIDE[component[4]])
    names = sorted(boxes)
    for i, first in enumerate(names):
        box = boxes[first][0]
        check.expect(box[0] >= design.die[0] and box[1] >= design.die[1] and box[2] <= design.die[2] and box[3] <= design.die[3],
                     f"macro {first} lies outside the die")
        for second in names[i + 1:]:
            check.expect(not overlap(box, boxes[second][0]), f"macros {first} and {second} overlap")

    # Each pair faces its pin edges across a channel of rows.
    for pair in pairs:
        if (pair, "a") not in banks or (pair, "b") not in banks:
            continue
        name_a, name_b = banks[(pair, "a")][0], banks[(pair, "b")][0]
        if name_a not in boxes or name_b not in boxes:
            continue
        (box_a, side_a), (box_b, side_b) = boxes[name_a], boxes[name_b]
        west, east = (box_a, box_b) if box_a[0] < box_b[0] else (box_b, box_a)
        west_side = side_a if west is box_a else side_b
        east_side = side_b if west is box_a else side_a
        check.expect(west_side == "east" and east_side == "west", f"pair {pair}: pin edges do not face each other")
        check.expect(abs(west[1] - east[1]) < 0.01, f"pair {pair}: sets A and B are not level")
        channel = east[0] - west[2]
        check.expect(channel >= CHANNEL_MIN - 0.001, f"pair {pair}: channel of {channel:.2f} um, under {CHANNEL_MIN} um")
        covered = defaultdict(float)
        for x1, y, x2 in design.rows:
            if west[1] <= y < west[3]:
                covered[y] += max(0.0, min(x2, east[0]) - max(x1, west[2]))
        check.expect(covered and min(covered.values()) >= CHANNEL_MIN - 0.06,
                     f"pair {pair}: the channel holds under {CHANNEL_MIN} um of rows")
    pdp_side = sram.get("pdp_pin_side", "west")
    for name, component in pdp:
        if name in boxes:
            check.expect(boxes[name][1] == pdp_side, f"PDP SRAM {name} does not face its pins {pdp_side}")

    # Halos on the sides without pins, none on the pin side.
    row_boxes = [(x1, y, x2, y + 0.27) for x1, y, x2 in design.rows]
    cells = []
    for name, component in design.components.items():
        master, status, x, y, orient = component
        if x is not None and master in sizes and name not in boxes:
            width, height = sizes[master]
            cells.append((x + width / 2, y + height / 2))
    for name, (box, pin_side) in boxes.items():
        for halo in halo_boxes(box, pin_side):
            inner = (halo[0] + 0.06, halo[1] + 0.06, halo[2] - 0.06, halo[3] - 0.06)
            check.expect(not any(overlap(inner, row) for row in row_boxes), f"macro {name}: rows inside its halo")
            check.expect(not any(inner[0] < cx < inner[2] and inner[1] < cy < inner[3] for cx, cy in cells),
                         f"macro {name}: cells inside its halo")
        if pin_side == "west":
            pin_strip = (box[0] - 0.2, box[1] + 1, box[0], box[3] - 1)
        else:
            pin_strip = (box[2], box[1] + 1, box[2] + 0.2, box[3] - 1)
        inside_die = pin_strip[0] >= design.die[0] + 2 and pin_strip[2] <= design.die[2] - 2
        check.expect(not inside_die or any(overlap(pin_strip, row) for row in row_boxes),
                     f"macro {name}: no rows against its pin side")

    for x1, y, x2 in design.rows:
        check.expect(x2 - x1 >= ROW_MIN - 0.001, f"row at y {y:.2f} from x {x1:.2f} is {x2 - x1:.2f} um wide, under {ROW_MIN} um")


def check_pins(check, design):
    die = design.die
    for side, patterns in SIDES.items():
        for name, pin in design.pins.items():
            if pin["use"] in ("POWER", "GROUND") or not any(fnmatch.fnmatchcase(name, p) for p in patterns):
                continue
            if pin["at"] is None:
                check.expect(False, f"pin {name} is not placed")
                continue
            x, y = pin["at"]
            found = {"west": abs(x - die[0]) < 0.5, "east": abs(x - die[2]) < 0.5,
                     "north": abs(y - die[3]) < 0.5, "south": abs(y - die[1]) < 0.5}
            check.expect(found[side], f"pin {name} is not on the {side} edge")
    clock = design.pins.get("clk")
    if clock and clock["at"]:
        middle = (die[0] + die[2]) / 2
        check.expect(abs(clock["at"][0] - middle) < 0.1 * (die[2] - die[0]), "clk is not at the middle of the north edge")


def check_layers(check, design, settings, limits):
    top = layer_number(limits["routing"]["top_layer"])
    check.expect(layer_number(settings["MAX_ROUTING_LAYER"]) <= top,
                 f"the flow routes signals up to {settings['MAX_ROUTING_LAYER']}, above {limits['routing']['top_layer']}")
    for name, pin in design.pins.items():
        for layer in pin["layers"]:
            if pin["use"] in ("POWER", "GROUND"):
                check.expect(layer in POWER_LAYERS, f"supply pin {name} on {layer}")
            else:
                check.expect(layer_number(layer) <= top, f"signal pin {name} on {layer}")
    for layer in design.signal_layers:
        check.expect(layer_number(layer) <= top, f"signal wires on {layer}")
    extra = design.special_layers - POWER_LAYERS - {RAIL_LAYER}
    check.expect(not extra, f"supply wires on {sorted(extra)}")
    check.expect(POWER_LAYERS <= design.special_layers, f"no supply straps on {sorted(POWER_LAYERS - design.special_layers)}")
    supply_pins = [pin for pin in design.pins.values() if pin["use"] in ("POWER", "GROUND")]
    check.expect(supply_pins and all(set(pin["layers"]) <= {"M9"} for pin in supply_pins), "block supply pins are not M9 straps")


def check_scan(check, design, settings):
    check.expect(int(settings["SCAN_CHAINS"]) == CHAINS, f"the flow stitches {settings['SCAN_CHAINS']} chains, not {CHAINS}")
    masters = {name: component[0] for name, component in design.components.items()}
    flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    plain = [name for name, master in masters.items() if re.match(r"DFF|SDFL", master) and not name.startswith("spare_")]
    check.expect(not plain, f"{len(plain)} flops without scan, such as {plain[:3]}")

    net_of = {}
    for net, terminals in design.nets.items():
        for terminal in terminals:
            net_of[terminal] = net

    # Repairs may split a chain net with buffers or pairs of inverters, so the walk goes
    # through both and holds the polarity.
    def next_scan_input(net):
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, inversions = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for comp, pin in design.nets.get(current, []):
                master = masters.get(comp, "")
                if comp == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin, inversions))
                elif pin == "SI" and comp in flops:
                    found.append((comp, pin, inversions))
                elif master.startswith(("BUF", "INV")) and pin == "A" and (comp, "Y") in net_of:
                    queue.append((net_of[(comp, "Y")], inversions + master.startswith("INV")))
        return found

    lengths = []
    chained = set()
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        net = net_of.get(("PIN", port))
        length = 0
        while net is not None:
            reached = next_scan_input(net)
            if len(reached) != 1:
                check.expect(False, f"chain {chain}: a scan output reaches {len(reached)} scan inputs")
                break
            comp, pin, inversions = reached[0]
            check.expect(inversions % 2 == 0, f"chain {chain}: an odd number of inverters before {comp}/{pin}")
            if comp == "PIN":
                check.expect(pin == f"scan_out[{chain}]", f"chain {chain} ends at {pin}")
                break
            if comp in chained:
                check.expect(False, f"chain {chain}: {comp} is in two chains")
                break
            chained.add(comp)
            length += 1
            net = net_of.get((comp, "QN"))
        lengths.append(length)
    check.expect(len(chained) == len(flops), f"{len(flops) - len(chained)} scan flops are in no chain")
    if lengths and min(lengths) > 0:
        check.expect(max(lengths) - min(lengths) <= max(1, 0.01 * max(lengths)),
                     f"chains are not balanced: {min(lengths)} to {max(lengths)} flops")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed design")
    parser.add_argument("--plan", help="floorplan plan (default: floorplan_plan.json beside the DEF)")
    parser.add_argument("--settings", default="flow/config.mk")
    parser.add_argument("--floorplan", default="flow/floorplan.toml")
    parser.add_argument("--limits", default="signoff/prach.limits.toml")
    parser.add_argument("--utilization", type=float, default=UTILIZATION, help="starting utilization of the outline")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    with open(args.floorplan, "rb") as handle:
        fp_settings = tomllib.load(handle)
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    plan_path = args.plan or os.path.join(os.path.dirname(args.def_file), "floorplan_plan.json")
    plan = json.load(open(plan_path)) if os.path.exists(plan_path) else None

    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    sizes = read_lef_sizes([os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))
                            if name.startswith(("asap7sc7p5t_28", "fakeram_256x64", "fakeregfile_128x64"))])

    check = Checker()
    check.expect(fp_settings["outline"]["aspect"] == ASPECT, "the flow's outline is not 3:2")
    check.expect(abs(fp_settings["outline"]["utilization"] - args.utilization) <= UTILIZATION_TOLERANCE,
                 "the flow's starting utilization is off target")
    check.expect(fp_settings["sram"]["channel"] >= CHANNEL_MIN, "the flow's pair channel is under 14 um")
    check.expect(abs(fp_settings["sram"]["halo"] - HALO) < 0.5, "the flow's halo is not 5 um")
    check.expect(plan is not None, f"no floorplan plan at {plan_path}")

    design = Def(args.def_file)
    check_outline(check, design, plan, args.utilization)
    check_macros(check, design, sizes, fp_settings)
    check_pins(check, design)
    check_layers(check, design, settings, limits)
    lengths = check_scan(check, design, settings)

    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"floorplan: {len(check.failures)} failed, {check.passes} passed; scan chains of {lengths}")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
