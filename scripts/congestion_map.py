#!/usr/bin/env python3
import argparse
import re
import struct
import zlib
from pathlib import Path

import numpy as np

# The machine has numpy but neither matplotlib nor PIL, so the picture is drawn into an array and
# written as PNG here, with a 5 x 7 font of its own: printable ASCII from the space on, seven
# rows of five bits a glyph, each row one base-32 digit. The tails of g, p, q and y are drawn two
# rows below the line.
FONT = (
    "00000004444404AA00000AAVAVAA4FKE5U4OP248J3CIK8LID44000002488842842224804LEL40044V4400000648"
    "000V00000000CC01248G0EHJLPHE4C4444EEH1248VV2421HE26AIV22VGU11HE68GUHHEV124888EHHEHHEEHHF12C"
    "0CC0CC00CC0C48248G84200V0V008421248EH12404EH1DLLEEHHVHHHUHHUHHUEHGGGHESIHHHISVGGUGGVVGGUGGG"
    "EHGNHHFHHHVHHHE44444E72222ICHIKOKIHGGGGGGVHRLLHHHHHPLJHHEHHHHHEUHHUGGGEHHHLIDUHHUKIHFGGE11U"
    "V444444HHHHHHEHHHHHA4HHHLLLAHHA4AHHHHHA444V1248GVE88888E0G84210E22222E4AH0000000000V8420000"
    "00E1FHFGGMPHHU00EGGHE11DJHHF00EHVGE698S888FHHF11EGGMPHHH40C444E20622ICGGIKOKIC44444E00QLLHH"
    "00MPHHH00EHHHEUHHUGGGFHHF11100MPGGG00EGE1U88S889600HHHJD00HHHA400HHLLA00HA4AHHHHF11E00V248V"
    "244844244444448442448008L200"
)
DESCENDERS = "gpqy"

# Colour by usage over capacity, and the one colour of a gcell over capacity
SCALE = [
    (0.0, (12, 20, 70)),
    (0.3, (30, 70, 160)),
    (0.5, (20, 140, 170)),
    (0.7, (60, 180, 80)),
    (0.8, (215, 210, 40)),
    (0.9, (250, 140, 20)),
    (1.0, (200, 20, 25)),
]
OVER = (255, 0, 255)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
DIRECTIONS = {"H": "horizontal", "V": "vertical"}


def read_table(path):
    with open(path) as file:
        header = file.readline().split()
    data = np.loadtxt(path, skiprows=1, ndmin=2)
    column = data[:, header.index("column")].astype(int)
    row = data[:, header.index("row")].astype(int)
    shape = (row.max() + 1, column.max() + 1)
    x_edges = np.zeros(shape[1] + 1)
    y_edges = np.zeros(shape[0] + 1)
    x_edges[column] = data[:, header.index("xlo")]
    x_edges[column + 1] = data[:, header.index("xhi")]
    y_edges[row] = data[:, header.index("ylo")]
    y_edges[row + 1] = data[:, header.index("yhi")]
    layers = {}
    for index, name in enumerate(header):
        match = re.fullmatch(r"(\w+)_([HV])_(capacity|usage)", name)
        if match:
            layer = layers.setdefault(match[1], {"direction": match[2]})
            layer[match[3]] = np.zeros(shape)
            layer[match[3]][row, column] = data[:, index]
    if not layers:
        raise SystemExit(f"FAIL no layer columns in {path}")
    return x_edges, y_edges, layers


def read_macros(paths):
    masters = {}
    for path in paths:
        master = block = layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                master, block, layer, obstructions = words[1], False, None, []
            elif not master:
                continue
            elif words[:2] == ["CLASS", "BLOCK"]:
                block = True
            elif words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif words == ["OBS"]:
                layer = ""
            elif layer is not None and words[:1] == ["LAYER"]:
                layer = words[1]
            elif layer and words[:1] == ["RECT"]:
                obstructions.append((layer, *map(float, words[-4:])))
            elif words == ["END", master]:
                if block:
                    masters[master] = (size, obstructions)
                master = None
    return masters


def read_def(path, masters):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    points = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", text)[1]
    corners = np.array(re.findall(r"-?\d+", points), float).reshape(-1, 2) / units
    die = (*corners.min(axis=0), *corners.max(axis=0))
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    names = "|".join(re.escape(master) for master in masters)
    macros = []
    if names:
        pattern = rf"-\s+(\S+)\s+({names})\s[^;]*?\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
        for name, master, x, y, orient in re.findall(pattern, section):
            (width, height), obstructions = masters[master]
            if orient not in ("N", "S", "FN", "FS"):
                raise SystemExit(f"FAIL macro {name} is turned ({orient})")
            x, y = int(x) / units, int(y) / units
            blocked = []
            for layer, xlo, ylo, xhi, yhi in obstructions:
                if orient in ("S", "FN"):
                    xlo, xhi = width - xhi, width - xlo
                if orient in ("S", "FS"):
                    ylo, yhi = height - yhi, height - ylo
                blocked.append((layer, x + xlo, y + ylo, x + xhi, y + yhi))
            macros.append((name, (x, y, x + width, y + height), blocked))
    return die, macros


def colours(values):
    stops = np.array([stop for stop, _ in SCALE])
    rgb = np.array([colour for _, colour in SCALE], float)
    clipped = np.clip(values, 0.0, 1.0)
    result = np.stack([np.interp(clipped, stops, rgb[:, channel]) for channel in range(3)], axis=-1)
    result[values > 1.0] = OVER
    return result.astype(np.uint8)


def text_width(text, scale):
    return len(text) * 6 * scale - scale


def draw_text(image, x, y, text, scale=2, colour=BLACK):
    for position, char in enumerate(text):
        code = ord(char) - 32 if 32 <= ord(char) < 127 else ord("?") - 32
        rows = FONT[7 * code:7 * code + 7]
        bits = np.array([[(int(digit, 32) >> (4 - bit)) & 1 for bit in range(5)] for digit in rows], bool)
        mask = np.kron(bits, np.ones((scale, scale), bool))
        left = x + position * 6 * scale
        drop = 2 * scale if char in DESCENDERS else 0
        region = image[y + drop:y + drop + mask.shape[0], left:left + mask.shape[1]]
        region[mask[:region.shape[0], :region.shape[1]]] = colour


def draw_box(image, left, top, right, bottom, colour, thickness=1):
    height, width, _ = image.shape
    left, right = max(left, 0), min(right, width - 1)
    top, bottom = max(top, 0), min(bottom, height - 1)
    image[top:top + thickness, left:right + 1] = colour
    image[bottom - thickness + 1:bottom + 1, left:right + 1] = colour
    image[top:bottom + 1, left:left + thickness] = colour
    image[top:bottom + 1, right - thickness + 1:right + 1] = colour


def write_png(path, image):
    height, width, _ = image.shape
    lines = np.concatenate([np.zeros((height, 1), np.uint8), image.reshape(height, -1)], axis=1)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(lines.tobytes(), 9)) + chunk(b"IEND", b""))


def tick_step(span):
    for step in (5, 10, 20, 25, 50, 100, 200, 250, 500, 1000, 2000, 5000):
        if span / step <= 6:
            return step
    return 10000


parser = argparse.ArgumentParser(description="Draw a global route's usage over capacity per gcell.")
parser.add_argument("table", help="gcell table written by flow/congestion_map.tcl")
parser.add_argument("def_file", help="the stage's DEF, for its die and macro outlines")
parser.add_argument("--lef", nargs="+", default=[], help="LEF files of the macros")
parser.add_argument("--title", default="global route congestion")
parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
parser.add_argument("-o", "--output", required=True, help="PNG file")
args = parser.parse_args()

x_edges, y_edges, layers = read_table(args.table)
die, macros = read_def(args.def_file, read_macros(args.lef))


def covered(xlo, ylo, xhi, yhi):
    columns = (x_edges[:-1] >= xlo - 1e-6) & (x_edges[1:] <= xhi + 1e-6)
    rows = (y_edges[:-1] >= ylo - 1e-6) & (y_edges[1:] <= yhi + 1e-6)
    return np.outer(rows, columns)


# The router counts a layer that a macro obstructs as full, so over a macro such layers are left
# out and the gcell shows the layers that wires can take there.
for layer in layers.values():
    layer["free"] = np.ones(layer["capacity"].shape, bool)
for _, _, blocked in macros:
    for name, *box in blocked:
        if name in layers:
            layers[name]["free"] &= ~covered(*box)

# USAGE OVER CAPACITY
# Each direction adds up its layers, and a gcell shows the worse direction.
ratios = {}
for direction in DIRECTIONS:
    members = [layer for layer in layers.values() if layer["direction"] == direction]
    if members:
        capacity = sum(layer["capacity"] * layer["free"] for layer in members)
        usage = sum(layer["usage"] * layer["free"] for layer in members)
        with np.errstate(divide="ignore", invalid="ignore"):
            ratios[direction] = np.where(capacity > 0, usage / capacity, np.nan)
value = np.fmax(*ratios.values()) if len(ratios) == 2 else next(iter(ratios.values()))
counted = ~np.isnan(value)

# SUMMARY
over_full = counted & (value > 1.0)
over_ninety = counted & (value > 0.9)
row, column = np.unravel_index(np.argmax(np.where(counted, value, -np.inf)), value.shape)
worst_direction = max(ratios, key=lambda direction: np.nan_to_num(ratios[direction][row, column], nan=-1))

candidates = {name: layer["usage"][row, column] / layer["capacity"][row, column]
              for name, layer in layers.items() if layer["direction"] == worst_direction
              and layer["free"][row, column] and layer["capacity"][row, column]}
worst_layer = max(candidates, key=candidates.get)
layer = layers[worst_layer]
summary = (
    f"{args.title}: {over_full.sum()} gcells over 100% and {over_ninety.sum()} over 90% of {counted.sum()};"
    f" worst {value[row, column]:.1%} {DIRECTIONS[worst_direction]}"
    f" ({worst_layer} {layer['usage'][row, column]:.0f} of {layer['capacity'][row, column]:.0f} tracks)"
    f" at x {x_edges[column]:.2f}-{x_edges[column + 1]:.2f}, y {y_edges[row]:.2f}-{y_edges[row + 1]:.2f} um"
)
overflow = {name: np.sum(layer["free"] & (layer["usage"] > layer["capacity"])) for name, layer in layers.items()}
if any(overflow.values()):
    summary += "; over capacity by layer: " + ", ".join(
        f"{name} {count}" for name, count in overflow.items() if count)

# PICTURE
left, right, top, bottom = 70, 150, 60, 70
map_width = args.width - left - right
scale = map_width / (die[2] - die[0])
map_height = round((die[3] - die[1]) * scale)
image = np.full((top + map_height + bottom, args.width, 3), 255, np.uint8)

x_centres = die[0] + (np.arange(map_width) + 0.5) / scale
y_centres = die[3] - (np.arange(map_height) + 0.5) / scale
pixel_columns = np.clip(np.searchsorted(x_edges, x_centres, side="right") - 1, 0, value.shape[1] - 1)
pixel_rows = np.clip(np.searchsorted(y_edges, y_centres, side="right") - 1, 0, value.shape[0] - 1)
image[top:top + map_height, left:left + map_width] = colours(
    np.where(counted, value, 0.0)[np.ix_(pixel_rows, pixel_columns)])


def to_pixel(x, y):
    return left + round((x - die[0]) * scale), top + round((die[3] - y) * scale)


for _, (xlo, ylo, xhi, yhi), _ in macros:
    (x0, y1), (x1, y0) = to_pixel(xlo, ylo), to_pixel(xhi, yhi)
    draw_box(image, x0, y0, x1, y1, WHITE, 2)

# Gcells over capacity are a few pixels wide, so each gets a ring.
for over_row, over_column in zip(*np.nonzero(over_full)):
    x, y = to_pixel(x_edges[over_column:over_column + 2].mean(), y_edges[over_row:over_row + 2].mean())
    draw_box(image, x - 7, y - 7, x + 7, y + 7, BLACK, 2)
    draw_box(image, x - 9, y - 9, x + 9, y + 9, WHITE, 1)

# Frame and axes in um
draw_box(image, left - 1, top - 1, left + map_width, top + map_height, BLACK)
step = tick_step(die[2] - die[0])
for tick in np.arange(np.ceil(die[0] / step) * step, die[2] + 1e-6, step):
    x, _ = to_pixel(tick, die[1])
    image[top + map_height:top + map_height + 6, x] = BLACK
    label = f"{tick:g}"
    draw_text(image, x - text_width(label, 2) // 2, top + map_height + 10, label)
for tick in np.arange(np.ceil(die[1] / step) * step, die[3] + 1e-6, step):
    _, y = to_pixel(die[0], tick)
    image[y, left - 6:left] = BLACK
    label = f"{tick:g}"
    draw_text(image, left - 10 - text_width(label, 2), y - 7, label)
draw_text(image, left + map_width - text_width("um", 2), top + map_height + 10, "um")

draw_text(image, left, 18, args.title, 3)
legend = "usage over capacity, worse direction, less blocked layers over macros; ringed: over 100%"
draw_text(image, left, top + map_height + 40, legend)

# Colour bar
bar_left, bar_width = left + map_width + 30, 24
bar_top, bar_bottom = top + 40, top + map_height
image[top:top + 24, bar_left:bar_left + bar_width] = OVER
draw_box(image, bar_left - 1, top - 1, bar_left + bar_width, top + 24, BLACK)
draw_text(image, bar_left + bar_width + 8, top + 5, ">100%")
levels = np.linspace(1.0, 0.0, bar_bottom - bar_top)
image[bar_top:bar_bottom, bar_left:bar_left + bar_width] = colours(levels)[:, None, :]
draw_box(image, bar_left - 1, bar_top - 1, bar_left + bar_width, bar_bottom, BLACK)
for percent in range(0, 101, 20):
    y = bar_bottom - 1 - round(percent / 100 * (bar_bottom - bar_top - 1))
    image[y, bar_left + bar_width:bar_left + bar_width + 5] = BLACK
    draw_text(image, bar_left + bar_width + 8, y - 7, f"{percent}%")

write_png(args.output, image)
print(summary)
