#!/usr/bin/env python3
import argparse
import fnmatch
import json
import math
import re
import sys
import tomllib


def snap_up(value, grid, origin=0.0):
    return origin + math.ceil((value - origin) / grid - 1e-9) * grid


def snap_down(value, grid, origin=0.0):
    return origin + math.floor((value - origin) / grid + 1e-9) * grid


def outline(design, settings):
    site_w, site_h = design["site"]
    aspect = settings["outline"]["aspect"]
    macro_area = sum(m["width"] * m["height"] for m in design["macros"])
    sizing_area = settings["outline"].get("cell_area", design["cell_area"])
    core_area = (sizing_area + macro_area) / settings["outline"]["utilization"]

    # An even number of rows makes a core of exactly 3:2 in whole sites.
    rows = 2 * round(math.sqrt(core_area / aspect) / site_h / 2)
    core_h = rows * site_h
    core_w = round(aspect * core_h / site_w) * site_w
    margin_y = settings["outline"]["core_margin_y"]
    margin_x = round(aspect * margin_y / site_w) * site_w
    die = (0.0, 0.0, core_w + 2 * margin_x, core_h + 2 * margin_y)
    core = (margin_x, margin_y, margin_x + core_w, margin_y + core_h)
    return die, core, macro_area


def keepout(box, core):
    x1, y1, x2, y2 = box
    clipped = (max(x1, core[0]), max(y1, core[1]), min(x2, core[2]), min(y2, core[3]))
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


def halo_boxes(x, y, w, h, halo, pin_side, pin_keepout=0.0):
    """Boxes of halo on every side but the pin side, corners included, and a narrower strip
    along the pin side where the settings ask for one."""
    west = x if pin_side == "west" else x - halo
    east = x + w if pin_side == "east" else x + w + halo
    boxes = [(west, y - halo, east, y), (west, y + h, east, y + h + halo)]
    if pin_side != "west":
        boxes.append((x - halo, y, x, y + h))
    if pin_side != "east":
        boxes.append((x + w, y, x + w + halo, y + h))
    if pin_keepout > 0 and pin_side == "west":
        boxes.append((x - pin_keepout, y, x, y + h))
    if pin_keepout > 0 and pin_side == "east":
        boxes.append((x + w, y, x + w + pin_keepout, y + h))
    return boxes


def strap_bands(settings, core):
    """x ranges of the M9 supply straps, as the power grid lays them from the core's west edge."""
    grid = settings.get("grid")
    if not grid:
        return []
    bands = []
    first = core[0] + grid["strap_offset"]
    half = grid["strap_width"] / 2
    pair = grid["strap_width"] + grid["strap_spacing"]
    centre = first
    while centre - half < core[2]:
        bands += [(centre - half, centre + half), (centre + pair - half, centre + pair + half)]
        centre += grid["strap_pitch"]
    return bands


def pin_edge_clear(edge, pin_side, bands, clearance):
    """True when no strap crosses the strip of the given width inside the macro's pin edge."""
    low, high = (edge, edge + clearance) if pin_side == "west" else (edge - clearance, edge)
    return all(right <= low or left >= high for left, right in bands)


def track_inset(edge, pin_side, track):
    """Distance from a pin edge inwards to the nearest vertical track inside the macro."""
    offset, pitch = track["offset"], track["pitch"]
    if pin_side == "west":
        return (offset - edge) % pitch
    return (edge - offset) % pitch


def fed_rows(place, width, pin_side, feed):
    """True when the rows beyond the halo on the side without pins start within the feed distance
    of a strap pair: the VSS strap (the pair's west one) east of the row starts beyond an east
    halo, the VDD strap west of the row ends before a west halo."""
    if pin_side == "west":
        start = place + width + feed["halo"]
        return any(start - 1e-6 <= centre <= start + feed["distance"] + 1e-6 for centre in feed["vss"])
    end = place - feed["halo"]
    if end <= feed["core_west"] + 1e-6:
        return True
    return any(end - feed["distance"] - 1e-6 <= centre <= end + 1e-6 for centre in feed["vdd"])


def clear_position(x, width, pin_side, bands, clearance, site_w, origin, track=None, feed=None):
    """The first site position at or east of x whose pin edge no strap crosses, where a track
    window is given, whose nearest track inside the pin edge lies within it, and where a feed is
    given, whose rows beyond the halo start at a strap pair."""
    for step in range(200):
        place = snap_up(x, site_w, origin) + step * site_w
        edge = place if pin_side == "west" else place + width
        if bands and not pin_edge_clear(edge, pin_side, bands, clearance):
            continue
        if track and not track["inset"][0] - 1e-6 <= track_inset(edge, pin_side, track) <= track["inset"][1] + 1e-6:
            continue
        if feed and not fed_rows(place, width, pin_side, feed):
            continue
        return place
    sys.exit(f"floorplan: no place near x = {x:.3f} keeps the pin edge clear of the straps and on its tracks")


def place_macros(design, settings, core):
    site_w = design["site"][0]
    sram = settings["sram"]
    halo = sram["halo"]
    pattern = re.compile(sram["bank_pattern"])
    banks = {}
    pdp = None
    for macro in design["macros"]:
        match = pattern.search(macro["name"].replace("\\", ""))
        if macro["master"] == sram["bank_master"] and match:
            banks[(int(match["pair"]), match["set"])] = macro
        elif macro["master"] == sram["pdp_master"]:
            pdp = macro
        else:
            sys.exit(f"floorplan: no place planned for {macro['name']} ({macro['master']})")
    pairs = sram["north_pairs"] + sram["south_pairs"]
    missing = [f"pair {p} set {s}" for p in pairs for s in "ab" if (p, s) not in banks]
    if missing or pdp is None or len(banks) != 2 * len(pairs):
        sys.exit(f"floorplan: bank SRAMs found {sorted(banks)}, missing {missing}, PDP {pdp is not None}")

    # Where the settings give the supply straps, no strap may cross the strip inside a macro's
    # pin edge, so that no grid via lands beside the pins.
    bands = strap_bands(settings, core)
    clearance = settings.get("grid", {}).get("pin_clearance", 0.0)
    pin_keepout = sram.get("pin_keepout", 0.0)
    feed = None
    if settings.get("grid", {}).get("row_feed"):
        vss = [left + settings["grid"]["strap_width"] / 2 for left, right in bands[0::2]]
        feed = {"halo": halo, "distance": settings["grid"]["row_feed"], "core_west": core[0], "vss": vss,
                "vdd": [centre + settings["grid"]["strap_width"] + settings["grid"]["strap_spacing"] for centre in vss]}

    places = []
    keepouts = []
    channels = []
    band = [core[1], core[3]]
    for row, row_pairs in (("north", sram["north_pairs"]), ("south", sram["south_pairs"])):
        x = core[0]
        for pair in row_pairs:
            set_a = banks[(pair, "a")]
            set_b = banks[(pair, "b")]
            width, height = set_a["width"], set_a["height"]
            if row == "north":
                y = snap_down(core[3] - height, sram["grid"])
                band[1] = min(band[1], y - halo)
            else:
                y = snap_up(core[1], sram["grid"])
                band[0] = max(band[0], y + height + halo)

            # Set A is mirrored so that its pins face east into the channel, set B keeps them west.
            x_a = clear_position(x, width, "east", bands, clearance, site_w, core[0], feed=feed)
            if x_a != x and x == core[0]:
                sys.exit(f"floorplan: pair {pair} cannot stand flush with the core's edge with its pin edge clear")
            channel_start = snap_up(x_a + width, site_w, core[0])
            x_b = clear_position(channel_start + math.ceil(sram["channel"] / site_w - 1e-9) * site_w,
                                 width, "west", bands, clearance, site_w, core[0], feed=feed)
            places.append((set_a["name"], "MY", x_a, y))
            places.append((set_b["name"], "R0", x_b, y))
            keepouts += halo_boxes(x_a, y, width, height, halo, "east", pin_keepout)
            keepouts += halo_boxes(x_b, y, width, height, halo, "west", pin_keepout)
            channels.append((pair, channel_start, x_b))
            x = snap_up(x_b + width + 2 * halo, site_w, core[0])

    # The PDP SRAM sits east of the centre with its pins facing west into the lane, or east
    # (mirrored) where the settings turn them to the combiner and peak picker.
    pdp_side = sram.get("pdp_pin_side", "west")
    x_pdp = clear_position(core[0] + sram["pdp_x"] * (core[2] - core[0]), pdp["width"], pdp_side,
                           bands, clearance, site_w, core[0], sram.get("pdp_track"), feed)
    y_pdp = snap_down((core[1] + core[3] - pdp["height"]) / 2, sram["grid"])
    places.append((pdp["name"], "R0" if pdp_side == "west" else "MY", x_pdp, y_pdp))
    keepouts += halo_boxes(x_pdp, y_pdp, pdp["width"], pdp["height"], halo, pdp_side, pin_keepout)

    keepouts = [box for box in (keepout(b, core) for b in keepouts) if box]
    return places, keepouts, channels, band


def expand_ports(design, patterns):
    chosen = []
    for pattern in patterns:
        chosen += [p for p in design["ports"] if fnmatch.fnmatchcase(p, pattern) and p not in chosen]
    return chosen


def place_pins(design, settings, die, band):
    pins = settings["pins"]
    west = expand_ports(design, pins["west"])
    east = expand_ports(design, pins["east"])
    north = expand_ports(design, pins["north"])
    unplaced = set(design["ports"]) - set(west) - set(east) - set(north)
    if unplaced:
        sys.exit(f"floorplan: ports with no edge: {sorted(unplaced)}")

    places = []
    for side, names, x, middle, span in (("west", west, die[0], (band[0] + band[1]) / 2, band[1] - band[0]),
                                         ("east", east, die[2], (die[1] + die[3]) / 2, die[3] - die[1])):
        pitch = min(pins["pitch"], 0.8 * span / max(len(names), 1))
        start = middle - pitch * (len(names) - 1) / 2
        places += [(name, pins["side_layer"], x, start + i * pitch) for i, name in enumerate(names)]

    # The clock enters at the middle of the north edge, the other north pins beside it.
    middle = (die[0] + die[2]) / 2
    offsets = [pins["north_pitch"] * ((i + 1) // 2) * (1 if i % 2 else -1) for i in range(len(north))]
    order = sorted(north, key=lambda name: name != "clk")
    places += [(name, pins["north_layer"], middle + offset, die[3]) for name, offset in zip(order, offsets)]
    return places


def tcl_list(values):
    return "{" + " ".join(f"{v:.4f}" if isinstance(v, float) else str(v) for v in values) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="summary JSON from the floorplan stage")
    parser.add_argument("settings", help="flow/floorplan.toml")
    parser.add_argument("--plan", help="also write the plan as JSON")
    args = parser.parse_args()
    with open(args.design) as handle:
        design = json.load(handle)
    with open(args.settings, "rb") as handle:
        settings = tomllib.load(handle)
    settings["sram"].setdefault("grid", design["grid"])

    die, core, macro_area = outline(design, settings)
    macros, keepouts, channels, band = place_macros(design, settings, core)
    pins = place_pins(design, settings, die, band)

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (design["cell_area"] + macro_area) / core_area
    print(f"# cell area {design['cell_area']:.1f} um2, macro area {macro_area:.1f} um2, "
          f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, utilization {100 * utilization:.2f}%")
    print(f"set die_area {tcl_list(die)}")
    print(f"set core_area {tcl_list(core)}")
    print("set macro_places {")
    for name, orient, x, y in macros:
        print(f"  {{{{{name}}} {orient} {x:.4f} {y:.4f}}}")
    print("}")
    print("set keepouts {")
    for box in keepouts:
        print(f"  {tcl_list(box)}")
    print("}")
    print("set pin_places {")
    for name, layer, x, y in pins:
        print(f"  {{{{{name}}} {layer} {x:.4f} {y:.4f}}}")
    print("}")
    if settings.get("grid"):
        grid = settings["grid"]
        print(f"set strap_grid {tcl_list([grid[key] for key in ('strap_width', 'strap_spacing', 'strap_pitch', 'strap_offset')])}")

    if args.plan:
        plan = {"die": die, "core": core, "utilization": utilization, "cell_area": design["cell_area"],
                "macro_area": macro_area, "channels": channels}
        with open(args.plan, "w") as handle:
            json.dump(plan, handle, indent=1)


if __name__ == "__main__":
    main()
