import argparse
import struct
import zlib

import numpy as np

parser = argparse.ArgumentParser(description="Draw the worst ratio of guide demand to free tracks per gcell, "
                                 "horizontal layers beside vertical ones, from the gcell table of the cut analysis.")
parser.add_argument("table", help="gcell table written by flow/route_cuts.tcl")
parser.add_argument("png_file")
parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
args = parser.parse_args()

# table header
source = None
settings = {"macro": [], "cut": []}
data_lines = []
with open(args.table) as table:
    for number, line in enumerate(table, 1):
        if not line.startswith("#"):
            data_lines.append(line)
            continue
        words = line[1:].split()
        if words[:4] == ["generated", "by", "flow/route_cuts.tcl", "from"] and len(words) == 5:
            source = words[4]
        elif words and words[0] in ("macro", "cut"):
            settings[words[0]].append([int(word) for word in words[1:]])
        elif words and words[0] in ("dbu", "boundary"):
            settings[words[0]] = int(words[1])
        elif words and words[0] in ("column_edges", "row_edges"):
            settings[words[0]] = np.array([int(word) for word in words[1:]])
        elif words and words[0] in ("horizontal", "vertical"):
            settings[words[0]] = words[1:]
        else:
            raise SystemExit(f"{args.table}:{number}: unknown header line: {line.strip()}")
for key in ("dbu", "boundary", "column_edges", "row_edges", "horizontal", "vertical"):
    if key not in settings:
        raise SystemExit(f"{args.table}: no '{key}' line in the header")
if source is None or not settings["macro"] or not settings["cut"]:
    raise SystemExit(f"{args.table}: the header lacks the source database, the macros or the cuts")

# gcell values
columns = data_lines[0].strip().split(",")
values = np.loadtxt(data_lines[1:], delimiter=",", dtype=np.int64, ndmin=2)
column_count = len(settings["column_edges"]) - 1
row_count = len(settings["row_edges"]) - 1
if values.shape != (column_count * row_count, len(columns)):
    raise SystemExit(f"{args.table}: {values.shape[0]} rows of {values.shape[1]} values, "
                     f"expected {column_count * row_count} of {len(columns)}")
demand = {}
free = {}
for layer in settings["horizontal"] + settings["vertical"]:
    for kind, store in (("demand", demand), ("free", free)):
        grid = np.full((row_count, column_count), -1, dtype=np.int64)
        grid[values[:, 1], values[:, 0]] = values[:, columns.index(f"{layer}_{kind}")]
        if (grid < 0).any():
            raise SystemExit(f"{args.table}: gcells without a {layer} {kind} value")
        store[layer] = grid


def worst_ratio(layers):
    ratios = []
    for layer in layers:
        used = demand[layer].astype(float)
        ratio = np.divide(used, free[layer], out=np.zeros_like(used), where=free[layer] > 0)
        ratio[(free[layer] == 0) & (demand[layer] > 0)] = np.inf
        ratios.append(ratio)
    return np.max(ratios, axis=0)


# colours: a ramp up to a ratio of 1, red above it, dark red from 1.2
ramp_points = [0.0, 0.25, 0.5, 0.75, 1.0]
ramp_colours = np.array([[68, 1, 84], [59, 82, 139], [33, 145, 140], [94, 201, 98], [253, 231, 37]], dtype=float)
over_points = [1.0, 1.2]
over_colours = np.array([[255, 70, 40], [150, 0, 0]], dtype=float)


def colour(ratio):
    below = np.clip(ratio, 0.0, 1.0)
    above = np.clip(ratio, 1.0, 1.2)
    rgb = np.stack([np.interp(below, ramp_points, ramp_colours[:, channel]) for channel in range(3)], axis=-1)
    red = np.stack([np.interp(above, over_points, over_colours[:, channel]) for channel in range(3)], axis=-1)
    rgb[ratio > 1.0] = red[ratio > 1.0]
    return rgb.astype(np.uint8)


# 3x5 glyphs for the labels
glyphs = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", " ": "000000000000000",
    "A": "010101111101101", "C": "111100100100111", "E": "111100110100111", "H": "101101111101101",
    "I": "111010010010111", "L": "100100100100111", "M": "101111101101101", "N": "111101101101101",
    "O": "111101101101111", "R": "110101110101101", "T": "111010010010010", "V": "101101101101010",
    "Z": "111001010100111",
}
glyph_scale = 2


def write_text(image, x, y, text, rgb=(0, 0, 0)):
    for character in text:
        bits = np.array([int(bit) for bit in glyphs[character]], dtype=bool).reshape(5, 3)
        bits = np.kron(bits, np.ones((glyph_scale, glyph_scale), dtype=bool))
        image[y:y + bits.shape[0], x:x + bits.shape[1]][bits] = rgb
        x += 4 * glyph_scale


# layout
dbu = settings["dbu"]
column_edges = settings["column_edges"]
row_edges = settings["row_edges"]
width_um = (column_edges[-1] - column_edges[0]) / dbu
height_um = (row_edges[-1] - row_edges[0]) / dbu
panel_width = int(round(width_um * args.scale))
panel_height = int(round(height_um * args.scale))
margin = 20
title_height = 8 * glyph_scale
bar_height = 12
image_width = 2 * panel_width + 3 * margin
image_height = margin + title_height + panel_height + margin + bar_height + 6 * glyph_scale + margin
image = np.full((image_height, image_width, 3), 255, dtype=np.uint8)

# pixel centres to gcells, north up
pixel_x = column_edges[0] + (np.arange(panel_width) + 0.5) / args.scale * dbu
pixel_y = row_edges[-1] - (np.arange(panel_height) + 0.5) / args.scale * dbu
pixel_column = np.clip(np.searchsorted(column_edges, pixel_x, side="right") - 1, 0, column_count - 1)
pixel_row = np.clip(np.searchsorted(row_edges, pixel_y, side="right") - 1, 0, row_count - 1)


def to_pixel(x, y):
    return (int(round((x - column_edges[0]) / dbu * args.scale)),
            int(round((row_edges[-1] - y) / dbu * args.scale)))


top = margin + title_height
for panel, direction in enumerate(("horizontal", "vertical")):
    left = margin + panel * (panel_width + margin)
    layers = settings[direction]
    write_text(image, left, margin, " ".join([direction.upper()] + layers))
    ratio = worst_ratio(layers)
    view = image[top:top + panel_height, left:left + panel_width]
    view[:] = colour(ratio[pixel_row[:, None], pixel_column[None, :]])

    # macro outlines in white, cuts and the field boundary dashed in magenta
    for x0, y0, x1, y1 in settings["macro"]:
        (a, b), (c, d) = to_pixel(x0, y1), to_pixel(x1, y0)
        c, d = min(c, panel_width - 1), min(d, panel_height - 1)
        view[b, a:c + 1] = view[d, a:c + 1] = 255
        view[b:d + 1, a] = view[b:d + 1, c] = 255
    dash = (np.arange(max(panel_width, panel_height)) // 4) % 2 == 0
    for (x,) in settings["cut"]:
        a, _ = to_pixel(x, 0)
        view[dash[:panel_height], min(a, panel_width - 1)] = (255, 0, 255)
    _, b = to_pixel(0, settings["boundary"])
    view[min(b, panel_height - 1), dash[:panel_width]] = (255, 0, 255)

# scale bar from 0 to 1.2
bar_top = top + panel_height + margin
bar_width = min(360, panel_width)
bar = colour(np.linspace(0.0, 1.2, bar_width))
image[bar_top:bar_top + bar_height, margin:margin + bar_width] = bar[None, :, :]
for value in ("0", "0.5", "1.0", "1.2"):
    x = margin + int(round(float(value) / 1.2 * (bar_width - 1)))
    image[bar_top + bar_height:bar_top + bar_height + 3, x] = 0
    label_x = min(max(margin, x - 2 * glyph_scale * len(value)), margin + bar_width - 4 * glyph_scale * len(value))
    write_text(image, label_x, bar_top + bar_height + 4, value)


# PNG with the source database in a text chunk
def chunk(kind, payload):
    return struct.pack(">I", len(payload)) + kind + payload + struct.pack(">I", zlib.crc32(kind + payload))


description = ("Worst ratio of global route guide demand to tracks clear of supply shapes per gcell, "
               f"horizontal layers ({' '.join(settings['horizontal'])}) left and vertical layers "
               f"({' '.join(settings['vertical'])}) right, 0 to 1.2, red above 1. Macros in white, "
               "cuts and the macro field boundary dashed in magenta.")
rows = b"".join(b"\x00" + row.tobytes() for row in image)
with open(args.png_file, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", image_width, image_height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"tEXt", b"Source\x00" + source.encode("latin-1")))
    png.write(chunk(b"tEXt", b"Description\x00" + description.encode("latin-1")))
    png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    png.write(chunk(b"IEND", b""))
print(f"{args.png_file}: {image_width} x {image_height} pixels from {source}")
