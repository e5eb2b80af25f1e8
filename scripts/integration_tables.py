#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import textwrap
from collections import Counter, defaultdict

from scan_shift import read_netlist, trace_chains

LOADS = (("full load", "workload"), ("half load", "halfload"), ("idle", "idle"))
COPIES = 4
EDGES = ("west", "north", "east", "south")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")


class Unparsed(Exception):
    pass


def nm(text):
    try:
        return round(float(text) * 1000)
    except ValueError:
        raise Unparsed(f"{text!r} is not a length in um")


def um(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def table(headers, rows):
    cells = [[str(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return lines + [rule]


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise Unparsed(f"cannot read {path} ({error.strerror})")


# ABSTRACT
# The reader takes the statements that the layout tool writes into a block abstract and
# stops at any other, so that a shape it cannot place never drops silently out of a table.
def read_lef(path):
    macro = None
    pin = None
    section = None
    layer = None
    closed = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        where = f"{path} line {number}"

        if macro is None:
            if keyword == "MACRO":
                macro = {"name": words[1], "size": None, "pins": {}, "obs": defaultdict(list), "symmetry": None}
            elif keyword not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"):
                raise Unparsed(f"{where}: {keyword} outside the macro is not read")
            continue

        if section in ("port", "obs"):
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and layer:
                try:
                    box = tuple(nm(value) for value in words[1:5])
                except Unparsed as error:
                    raise Unparsed(f"{where}: {error}")
                (macro["obs"][layer] if section == "obs" else pin["shapes"]).append((layer, *box))
            elif keyword == "END" and len(words) == 1:
                section = "pin" if section == "port" else None
                layer = None
            else:
                raise Unparsed(f"{where}: {keyword} in a {'port' if section == 'port' else 'blockage'} is not read")
        elif section == "pin":
            if keyword in ("DIRECTION", "USE"):
                pin[keyword.lower()] = words[1]
            elif keyword == "PORT":
                section = "port"
            elif keyword == "END" and words[1:2] == [pin["name"]]:
                section = None
            elif keyword not in ("SHAPE",) and not keyword.startswith("ANTENNA"):
                raise Unparsed(f"{where}: {keyword} in pin {pin['name']} is not read")
        elif keyword == "SIZE":
            macro["size"] = (nm(words[1]), nm(words[3]))
        elif keyword == "ORIGIN":
            if nm(words[1]) or nm(words[2]):
                raise Unparsed(f"{where}: an origin other than 0 0 is not read")
        elif keyword == "SYMMETRY":
            macro["symmetry"] = " ".join(word for word in words[1:] if word != ";")
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][pin["name"]] = pin
            section = "pin"
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "END" and words[1:2] == [macro["name"]]:
            closed = True
            break
        elif keyword not in ("CLASS", "FOREIGN", "SITE", "PROPERTY"):
            raise Unparsed(f"{where}: {keyword} in the macro is not read")

    if macro is None:
        raise Unparsed(f"{path} holds no MACRO")
    if not closed:
        raise Unparsed(f"{path}: macro {macro['name']} has no END, so the file is cut off")
    if macro["size"] is None:
        raise Unparsed(f"{path}: macro {macro['name']} has no SIZE")
    if not macro["obs"]:
        raise Unparsed(f"{path}: macro {macro['name']} has no OBS section")
    for name, entry in macro["pins"].items():
        if not entry["shapes"]:
            raise Unparsed(f"{path}: pin {name} has no shape")
    return macro


# Routing layers of the technology, in order from the substrate up.
def read_tech_layers(path):
    layers = []
    for block in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", read_text(path), re.S | re.M):
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", block[2], re.M):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", block[2], re.M)
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)", block[2], re.M)
        if not direction or not pitch:
            raise Unparsed(f"{path}: routing layer {block[1]} has no direction or pitch")
        layers.append({"name": block[1], "direction": direction[1].lower(), "pitch": nm(pitch[1])})
    if not layers:
        raise Unparsed(f"{path} holds no routing layer")
    return layers


# CORE
# The abstract has no core, so the core is the extent of the rows in the final DEF. Only its
# head is read: rows come before the components.
def read_def_core(path, size):
    die = None
    rows = []
    sites = set()
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("COMPONENTS"):
                    break
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = int(line.split()[3])
                    if scale != 1000:
                        raise Unparsed(f"{path}: {scale} database units a micron are not read")
                match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    die = tuple(int(value) for value in match.groups())
                match = re.match(r"ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0", line)
                if match:
                    x, y, count, step = (int(value) for value in match.groups())
                    rows.append((x, y, x + count * step))
                    sites.add(step)
    except OSError as error:
        raise Unparsed(f"cannot read {path} ({error.strerror})")
    if die is None:
        raise Unparsed(f"{path} has no DIEAREA")
    if die != (0, 0, *size):
        raise Unparsed(f"{path}: the die {um(die[2])} x {um(die[3])} um differs from the abstract's "
                       f"{um(size[0])} x {um(size[1])} um")
    heights = sorted({y for x, y, end in rows})
    if len(heights) < 2:
        raise Unparsed(f"{path} has fewer than two rows of horizontal sites")
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    if len(sites) != 1:
        raise Unparsed(f"{path}: rows step by {sorted(sites)} database units, one site width is read")
    core = (min(x for x, y, end in rows), heights[0], max(end for x, y, end in rows), heights[-1] + row_height)
    return core, (sites.pop(), row_height)


# PINS
def edge_of(box, size):
    layer, x0, y0, x1, y1 = box
    width, height = size
    touching = [edge for edge, on in (("west", x0 == 0), ("east", x1 == width),
                                      ("south", y0 == 0), ("north", y1 == height)) if on]
    return touching[0] if len(touching) == 1 else None


def along(box, edge):
    layer, x0, y0, x1, y1 = box
    return (y0 + y1) // 2 if edge in ("west", "east") else (x0 + x1) // 2


def pin_rows(macro):
    groups = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = BUS_BIT.match(name)
        base, bit = (match[1], int(match[2])) if match else (name, None)
        if len(pin["shapes"]) != 1:
            raise Unparsed(f"pin {name} has {len(pin['shapes'])} shapes, one is read")
        box = pin["shapes"][0]
        edge = edge_of(box, macro["size"])
        if edge is None:
            raise Unparsed(f"pin {name} lies on no single edge of the die")
        groups.setdefault(base, []).append((bit, name, edge, box[0], along(box, edge), pin["direction"]))
    if not groups:
        raise Unparsed("the abstract has no signal pins")

    rows = []
    for base, bits in groups.items():
        edges = {entry[2] for entry in bits}
        layers = {entry[3] for entry in bits}
        directions = {entry[5] for entry in bits}
        if len(edges) != 1 or len(layers) != 1 or len(directions) != 1:
            raise Unparsed(f"bus {base} spans edges {sorted(edges)}, layers {sorted(layers)} or directions {sorted(directions)}")
        places = [entry[4] for entry in bits]
        if len(bits) == 1:
            order = ""
        elif [entry[0] for entry in sorted(bits, key=lambda entry: entry[4])] == sorted(entry[0] for entry in bits):
            order = "by index"
        elif [entry[1] for entry in sorted(bits, key=lambda entry: entry[4])] == sorted(entry[1] for entry in bits):
            order = "by name, as text ([0], [10], [11], ...)"
        else:
            order = "mixed"
        indices = [entry[0] for entry in bits]
        name = f"``{base}[{max(indices)}:{min(indices)}]``" if indices[0] is not None else f"``{base}``"
        edge = edges.pop()
        rows.append((EDGES.index(edge), min(places), name, directions.pop().lower(), len(bits), edge,
                     layers.pop(), min(places), max(places), order))
    rows.sort()
    return [row[2:] for row in rows]


def pin_grid(macro, layers):
    pitch = {layer["name"]: layer["pitch"] for layer in layers}
    residues = defaultdict(set)
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        box = pin["shapes"][0]
        if box[0] not in pitch:
            raise Unparsed(f"pin {name} is on {box[0]}, which the technology has no routing layer for")
        residues[box[0]].add(along(box, edge_of(box, macro["size"])) % pitch[box[0]])
    return {layer: (sorted(found), pitch[layer]) for layer, found in sorted(residues.items())}


# SUPPLY
# A strap is a supply shape at least 2 um long in its layer's direction. Straps of one net on
# one centre line are a single strap, though the abstract may hold it in pieces.
def supply_rows(macro, layers):
    direction = {layer["name"]: layer["direction"] for layer in layers}
    rows = []
    pads = Counter()
    for net in ("VDD", "VSS"):
        pin = macro["pins"].get(net)
        if pin is None or pin["use"] not in ("POWER", "GROUND"):
            raise Unparsed(f"the abstract has no supply pin {net}")
        lines = defaultdict(list)
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            vertical = direction.get(layer) == "vertical"
            length, width = (y1 - y0, x1 - x0) if vertical else (x1 - x0, y1 - y0)
            if length >= 2000 and length > 5 * width:
                centre = (x0 + x1) // 2 if vertical else (y0 + y1) // 2
                lines[(layer, centre)].append((width, (y0, y1) if vertical else (x0, x1)))
            else:
                pads[(net, layer)] += 1
        by_layer = defaultdict(list)
        for (layer, centre), pieces in lines.items():
            by_layer[layer].append((centre, pieces))
        for layer, straps in sorted(by_layer.items()):
            centres = sorted(centre for centre, pieces in straps)
            steps = sorted({upper - lower for lower, upper in zip(centres, centres[1:])})
            widths = sorted({width for centre, pieces in straps for width, span in pieces})
            spans = [span for centre, pieces in straps for width, span in pieces]
            axis = "x" if direction.get(layer) == "vertical" else "y"
            rows.append((net, layer, direction.get(layer, "?"), len(centres),
                         "/".join(um(width) for width in widths),
                         f"{axis} = {um(centres[0])} to {um(centres[-1])}",
                         "/".join(um(step) for step in steps) if steps else "",
                         f"{um(min(low for low, high in spans))} to {um(max(high for low, high in spans))}",
                         len(spans)))
        if not by_layer:
            raise Unparsed(f"supply pin {net} has no straps")
    return rows, pads


def blockage_rows(macro, layers):
    width, height = macro["size"]
    whole = set()
    rows = []
    for layer, boxes in macro["obs"].items():
        area = sum((box[3] - box[1]) * (box[4] - box[2]) for box in boxes)
        if any(box[1:] == (0, 0, width, height) for box in boxes):
            whole.add(layer)
        else:
            rows.append(f"{layer} is obstructed in {len(boxes)} boxes ({100 * area / (width * height):.1f}% of the die, overlaps counted twice)")
    supply_layers = {shape[0] for net in ("VDD", "VSS") for shape in macro["pins"][net]["shapes"]}
    routing = []
    for layer in layers:
        if layer["name"] in whole:
            state = "obstructed over the whole die"
        elif layer["name"] in supply_layers:
            state = "open between the supply pins"
        elif layer["name"] in macro["obs"]:
            state = "partly obstructed"
        else:
            state = "open"
        routing.append((layer["name"], layer["direction"], um(layer["pitch"]), state))
    others = sorted(whole - {layer["name"] for layer in layers})
    return routing, others, rows


# CLOCK CHECK
def read_clock_report(path):
    text = read_text(path)
    header = re.search(r"^clock arrival at (\d+) register and (\d+) macro clock pins of \S+", text, re.M)
    if not header:
        raise Unparsed(f"{path}: no header line with the clock pins counted")
    table_head = re.search(r"^corner\s+min \(ps\)\s+mean \(ps\)\s+max \(ps\)\s+skew \(ps\)\s+registers \(ps\)\s+unclocked\s*$",
                           text, re.M)
    if not table_head:
        raise Unparsed(f"{path}: no corner table")
    corners = []
    for line in text[table_head.end():].splitlines()[1:]:
        if not line.strip():
            break
        match = re.match(r"^(\w+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+(\d+)\s*$", line)
        if not match:
            raise Unparsed(f"{path}: corner row not read: {line.strip()}")
        corners.append(match.groups())
    if not corners:
        raise Unparsed(f"{path}: the corner table has no rows")
    offsets = [float(value) for value in re.findall(r"^\S+/\w+\s+\w+\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+(-?[\d.]+)\s*$", text, re.M)]
    verdict = text.strip().splitlines()[-1].strip()
    if verdict != "PASS":
        raise Unparsed(f"{path}: the clock check ended {verdict}, not PASS")
    return {"registers": int(header[1]), "macros": int(header[2]), "corners": corners, "offsets": offsets}


# POWER
def read_power(name, path):
    try:
        report = json.load(open(path))
    except OSError as error:
        raise Unparsed(f"{name}: cannot read {path} ({error.strerror})")
    except ValueError as error:
        raise Unparsed(f"{name}: {path} is not JSON ({error})")
    power = report.get("checks", {}).get("power")
    if power is None or "power" in report.get("not_run", []):
        raise Unparsed(f"{name}: the power check did not run in {path}")
    if power.get("status") != "pass":
        raise Unparsed(f"{name}: the power check ended {power.get('status')} in {path}")
    figures = {}
    for figure, entry in power.get("figures", {}).items():
        figures[figure] = entry.get("value") if isinstance(entry, dict) else entry
    for figure in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(figure), (int, float)):
            raise Unparsed(f"{name}: no {figure} in {path}")
    total = next((item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"), "")
    match = re.search(r"on the run (\S+(?: \+\S+)*), mode (\S+), corner (\S+)", total)
    if not match:
        raise Unparsed(f"{name}: the run, mode and corner are not stated in {path}")
    return {"total": figures["power_mw"], "macros": figures["macro_power_mw"],
            "run": match[1], "mode": match[2], "corner": match[3]}


# SCAN CHAINS
def trace_netlist(path):
    if not os.path.isfile(path):
        raise Unparsed(f"cannot read {path} (no such file)")
    instances, aliases = read_netlist(path)
    chains, errors = trace_chains(instances, aliases)
    if errors:
        raise Unparsed(f"{path}: {errors[0]}" + (f" (and {len(errors) - 1} more)" if len(errors) > 1 else ""))
    if not chains or min(length for length, parity in chains) == 0:
        raise Unparsed(f"{path}: the scan chains could not be traced")
    return chains


# TABLES
# Each table stands between BEGIN and END comments, where the notes include it from.
def block(name, parts):
    lines = [f".. BEGIN {name}", ""]
    for part in filter(None, parts):
        if isinstance(part, str):
            lines += textwrap.wrap(part, 100, break_on_hyphens=False)
        else:
            lines += part
        lines.append("")
    return lines + [f".. END {name}", ""]


def layout_tables(args, macro, layers):
    width, height = macro["size"]
    core, (site_width, row_height) = read_def_core(args.def_file, macro["size"])
    lines = block("outline", [
        f"Outline of {args.run}: the die from the abstract ({args.lef}), the core from the rows of the final "
        f"DEF ({args.def_file}).",
        table(["outline", "x (um)", "y (um)", "width (um)", "height (um)"], [
            ["die", f"0 to {um(width)}", f"0 to {um(height)}", um(width), um(height)],
            ["core", f"{um(core[0])} to {um(core[2])}", f"{um(core[1])} to {um(core[3])}",
             um(core[2] - core[0]), um(core[3] - core[1])],
        ]),
        f"The die is {width / height:.4f}:1, and measures {width / site_width:g} sites of {um(site_width)} um by "
        f"{height / row_height:g} rows of {um(row_height)} um. "
        f"The abstract states {'SYMMETRY ' + macro['symmetry'] if macro['symmetry'] else 'no SYMMETRY'}.",
    ])

    positions = []
    for layer, (residues, pitch) in pin_grid(macro, layers).items():
        offsets = ", ".join(um(residue) for residue in residues)
        positions.append(f"{layer} pin centres lie at {offsets} + {um(pitch)} k um along their edge.")
    lines += block("pins", [
        f"Signal pins of {args.run}, from the abstract. A position is a pin's centre along its edge, "
        "measured from the south-west corner of the die (y on the west and east edges, x on the north edge).",
        table(["pin or bus", "direction", "bits", "edge", "layer", "from (um)", "to (um)", "bit order"],
               [[name, direction, bits, edge, layer, um(low), um(high), order]
                for name, direction, bits, edge, layer, low, high, order in pin_rows(macro)]),
        " ".join(positions),
    ])

    straps, pads = supply_rows(macro, layers)
    pad_text = ", ".join(f"{count} on {layer} for {net}" for (net, layer), count in sorted(pads.items()))
    lines += block("supply", [
        f"Supply straps of {args.run}, from the pin shapes of VDD and VSS in the abstract. A strap is a "
        "shape at least 2 um long, and pieces of one strap on one centre line count once.",
        table(["net", "layer", "direction", "straps", "width (um)", "centres", "pitch (um)", "extent (um)", "pieces"],
               [list(row) for row in straps]),
        f"The other supply pin shapes are via pads: {pad_text}." if pads else "The supply pins have no via pads.",
    ])

    routing, others, partial = blockage_rows(macro, layers)
    lines += block("blockage", [
        f"Routing layers over the block in {args.run}, from the abstract's obstructions and the kit's "
        "technology LEF.",
        table(["layer", "direction", "pitch (um)", "over the block"], [list(row) for row in routing]),
        (f"The abstract also obstructs {', '.join(others)} over the whole die." if others else
         "The abstract obstructs no other layer over the whole die.") + (" " + " ".join(partial) if partial else ""),
    ])
    return lines


def chain_table(args, chains):
    rows = [[chain, f"``scan_in[{chain}]``", f"``scan_out[{chain}]``", f"{length:,}", "yes" if parity else "no"]
            for chain, (length, parity) in enumerate(chains)]
    total = sum(length for length, parity in chains)
    return block("chains", [
        f"Scan chains of {args.run}, traced in the final netlist ({args.netlist}) from each output back "
        "to its input. A chain is inverting when an odd number of inversions lies between its ports.",
        table(["chain", "input", "output", "flops", "inverting"], rows),
        f"The {len(chains)} chains hold {total:,} flops, {min(length for length, parity in chains):,} to "
        f"{max(length for length, parity in chains):,} each.",
    ])


def clock_table(args, clock):
    rows = [[corner, low, mean, high, skew, registers, unclocked]
            for corner, low, mean, high, skew, registers, unclocked in clock["corners"]]
    note = ""
    if clock["offsets"]:
        note = (f"Every macro clock pin is {min(clock['offsets']):.1f} to {max(clock['offsets']):.1f} ps ahead of "
                "the mean of the registers that launch into it, at every corner.")
    return block("clock", [
        f"Clock arrival from the ``clk`` pin in {args.run}, by the routed clock-tree check ({args.clock_report}) "
        f"over {clock['registers']:,} register and {clock['macros']} macro clock pins, on extracted wires, midway "
        "between early and late arrival. Skew is the spread over all of them, and the registers' column "
        "the spread over the registers alone.",
        table(["corner", "min (ps)", "mean (ps)", "max (ps)", "skew (ps)", "registers (ps)", "unclocked"], rows),
        note,
    ])


def power_table(args, grades):
    rows = []
    for grade, power in grades:
        full = power["full load"]["total"] - power["full load"]["macros"]
        for label, run in LOADS:
            entry = power[label]
            cells = entry["total"] - entry["macros"]
            rows.append(([grade] if grade else []) + [
                label, f"``{entry['run']}``", f"{entry['mode']}, {entry['corner']}", f"{entry['total']:.2f}",
                f"{entry['macros']:.2f}", f"{cells:.2f}", f"{100 * cells / full:.1f}%" if full > 0 else "",
                f"{COPIES * entry['total']:.1f}"])
    folders = ", ".join(os.path.relpath(os.path.abspath(folder)) for folder in args.power_folders)
    return block("power", [
        f"Power of {args.run}, from the sign-off power check on the final netlist with each bench run's "
        f"activity ({folders}). Standard cells are the total less the macros, and their share is taken "
        "against the standard cells at full load of the same grade.",
        table((["grade"] if grades[0][0] else []) + ["load", "bench run", "mode, corner", "total (mW)", "macros (mW)",
               "standard cells (mW)", "share", f"{COPIES} copies (mW)"], rows),
    ])


DROP_ITEM = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+?) \(")


def read_drop(name, path):
    try:
        report = json.load(open(path))
    except OSError as error:
        raise Unparsed(f"{name}: cannot read {path} ({error.strerror})")
    except ValueError as error:
        raise Unparsed(f"{name}: {path} is not JSON ({error})")
    check = report.get("checks", {}).get("ir")
    if check is None or check.get("status") != "pass":
        raise Unparsed(f"{name}: the drop check did not pass in {path}")
    rails = {}
    for item in check.get("items", []):
        match = DROP_ITEM.match(item.get("text", ""))
        if not item.get("name", "").startswith("drop/") or not match:
            raise Unparsed(f"{name}: drop item {item.get('name')} is not read in {path}")
        rails[item["name"].split("/", 1)[1]] = (float(match[1]), float(match[2]), float(match[3]), match[4])
    if set(rails) != {"VDD", "VSS"}:
        raise Unparsed(f"{name}: {path} gives the drop of {sorted(rails)}, not of VDD and VSS")
    return rails


def drop_table(args, drops):
    rows = []
    for grade, rails in drops:
        for rail, (percent, limit, millivolts, where) in sorted(rails.items()):
            rows.append([grade, rail, f"{percent:.2f}%", f"{millivolts:.2f}", f"{limit:g}%", where])
    return block("drop", [
        f"Static drop of {args.run} at each grade's full-load power, from the sign-off drop check.",
        table(["grade", "rail", "drop", "drop (mV)", "limit", "worst point"], rows),
    ])


# VIEWS
ACCURACY_LINE = re.compile(r"^(\S+)\s+(setup|hold|clock-to-output max|clock-to-output min) (rise|fall)\s+"
                           r"(SS|TT|FF)\s+(func|shift)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([+-]?[\d.]+)(.*)$")


def read_accuracy(path):
    """{(port, arc): {(corner, mode): (model, block, diff)}}, the larger difference of rise and fall."""
    text = read_text(path)
    if "Worst bit of each port group" not in text:
        raise Unparsed(f"{path}: no table of the worst bit of each port group")
    section = text.split("Worst bit of each port group", 1)[1].split("\n\n", 1)[0].splitlines()[2:]
    found = {}
    for line in section:
        match = ACCURACY_LINE.match(line)
        if not match:
            raise Unparsed(f"{path}: unread line {line!r}")
        port, arc, _, corner, mode, model, block, diff, _ = match.groups()
        entry = found.setdefault((port, arc), {})
        old = entry.get((corner, mode))
        if old is None or abs(float(diff)) > abs(old[2]):
            entry[(corner, mode)] = (float(model), float(block), float(diff))
    if not found:
        raise Unparsed(f"{path}: the table of the worst bit of each port group is empty")
    return found


ARRIVAL_LINE = re.compile(r"^(SS|TT|FF)\s+(func|shift)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+(\S+)$")


def read_arrival(path):
    rows = [ARRIVAL_LINE.match(line).groups() for line in read_text(path).splitlines() if ARRIVAL_LINE.match(line)]
    if not rows:
        raise Unparsed(f"{path}: no clock arrival rows")
    return rows


def accuracy_table(args, accuracy):
    columns = [(corner, mode) for mode in ("func", "shift") for corner in ("SS", "TT", "FF")]
    rows = []
    worst = 0.0
    for (port, arc), entry in sorted(accuracy.items()):
        cells = []
        for column in columns:
            if column in entry:
                model, _, diff = entry[column]
                worst = max(worst, abs(diff))
                cells.append(f"{model:.1f} ({diff:+.1f})")
            else:
                cells.append("held")
        rows.append([f"``{port}``", arc] + cells)
    return block("accuracy", [
        f"Model arcs against the block's own timing of the same ports in {args.run} ({args.accuracy}), in ps "
        "from the ``clk`` port, each as the model's value with the model less the block in brackets, for the "
        "bit and edge of each port group that differ most. The largest difference is "
        f"{worst:.1f} ps. A held port has no arc in that mode.",
        table(["port", "arc"] + [f"{corner} {mode}" for corner, mode in columns], rows),
    ])


def arrival_table(args, rows):
    body = [[corner, mode, mean, early, late, f"``{reference}``"] for corner, mode, mean, early, late, _, reference in rows]
    return block("arrival", [
        f"Mean clock arrival at the block's registers in {args.run} ({args.arrival}), in ps from the ``clk`` "
        "port, and the register nearest that mean, from whose early and late arrival the plain constraint "
        "files count the port budgets.",
        table(["corner", "mode", "mean (ps)", "early (ps)", "late (ps)", "reference register"], body),
    ])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--tech-lef", required=True, help="technology LEF of the kit")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the core")
    parser.add_argument("--netlist", required=True, help="final netlist with the stitched chains")
    parser.add_argument("--clock-report", required=True, help="routed clock-tree check")
    parser.add_argument("--power", required=True, action="append",
                        help="folder holding power_workload, power_halfload and power_idle, as GRADE=FOLDER for each "
                             "grade, or the folder alone for one")
    parser.add_argument("--drop", action="append", default=[],
                        help="GRADE=REPORT: a whole sign-off run's report.json, for the grade's static drop")
    parser.add_argument("--run", required=True, help="the run that made the layout, as the tables name it")
    parser.add_argument("--out", required=True, help="RST file to write")
    parser.add_argument("--accuracy", help="model accuracy table of the hand-off views")
    parser.add_argument("--arrival", help="clock arrival table of the hand-off constraints")
    args = parser.parse_args()

    failures = []
    results = {}
    steps = (
        ("lef", lambda: read_lef(args.lef)),
        ("layers", lambda: read_tech_layers(args.tech_lef)),
        ("chains", lambda: trace_netlist(args.netlist)),
        ("clock", lambda: read_clock_report(args.clock_report)),
    )
    if args.accuracy:
        steps += (("accuracy", lambda: read_accuracy(args.accuracy)),)
    if args.arrival:
        steps += (("arrival", lambda: read_arrival(args.arrival)),)
    for key, step in steps:
        try:
            results[key] = step()
        except Unparsed as error:
            failures.append(str(error))
    grades = []
    args.power_folders = []
    for entry in args.power:
        grade, folder = entry.split("=", 1) if "=" in entry else ("", entry)
        args.power_folders.append(folder)
        power = {}
        for label, run in LOADS:
            try:
                power[label] = read_power(f"{grade} {label}".strip(), os.path.join(folder, f"power_{run}", "report.json"))
            except Unparsed as error:
                failures.append(str(error))
        grades.append((grade, power))
    if len(grades) > 1 and not all(grade for grade, _ in grades):
        failures.append("several power folders need a grade each (GRADE=FOLDER)")
    drops = []
    for entry in args.drop:
        if "=" not in entry:
            failures.append(f"--drop {entry} names no grade")
            continue
        grade, path = entry.split("=", 1)
        try:
            drops.append((grade, read_drop(grade, path)))
        except Unparsed as error:
            failures.append(str(error))
    if not args.run.strip():
        failures.append("no run is named for the tables")

    lines = []
    if "lef" in results and "layers" in results:
        try:
            lines = layout_tables(args, results["lef"], results["layers"])
        except Unparsed as error:
            failures.append(str(error))
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"integration tables: not written, {len(failures)} {'failure' if len(failures) == 1 else 'failures'}")
        return 1

    lines += chain_table(args, results["chains"])
    lines += clock_table(args, results["clock"])
    lines += power_table(args, grades)
    if drops:
        lines += drop_table(args, drops)
    if "arrival" in results:
        lines += arrival_table(args, results["arrival"])
    if "accuracy" in results:
        lines += accuracy_table(args, results["accuracy"])

    build = os.path.commonpath([os.path.abspath(path) for path in (args.lef, args.def_file, args.netlist, args.clock_report)])
    head = textwrap.wrap(f".. Generated by scripts/integration_tables.py from {os.path.relpath(build)} (layout) and "
                         f"{', '.join(os.path.relpath(os.path.abspath(folder)) for folder in args.power_folders)} (power), "
                         f"{args.run}. Do not edit by hand.",
                         100, subsequent_indent="   ", break_on_hyphens=False) + [""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(head + lines).rstrip() + "\n")
    pins = sum(1 for pin in results["lef"]["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    print(f"integration tables: {pins} signal pins, {len(results['chains'])} chains, "
          f"{len(results['clock']['corners'])} corners, {sum(len(power) for _, power in grades)} power runs, "
          f"written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
