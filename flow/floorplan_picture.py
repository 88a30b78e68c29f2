import argparse
import csv
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw the floorplan of a routed DEF with its main groups marked.")
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
parser.add_argument("--spares", required=True, help="spare map, a CSV file with a name column")
parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
args = parser.parse_args()

# master classes and sizes
masters = {}
for path in args.lef:
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None

# routed design, with instance and net names as properties
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
config.instance_property_name = 1
config.net_property_name = 1
config.produce_special_routing = False
config.produce_fills = False
config.produce_obstructions = False
config.produce_via_geometry = False
design = db.Layout()
design.read(args.def_file, options)
top = design.top_cell()
dbu = design.dbu
layer_names = {design.get_info(index).name: index for index in design.layer_indexes()}
die = top.bbox_per_layer(layer_names["OUTLINE"])

# Flattened names keep the DEF escapes (g_bank\[3\]), and some writers turn
# brackets into underscores (g_bank_3_), so both forms are matched.
index = r"(?:\[(\d+)\]|_(\d+)_?)"
bank_pattern = re.compile(rf"g_bank{index}")
patterns = {
    "read": re.compile(rf"^u_banks[./]g_bank{index}[./]read_q"),
    "result": re.compile(rf"^u_xbar[./]g_lane{index}[./]result_q"),
    "slave": re.compile(r"^u_ctrl[./]u_slave[./]"),
    "trunk": re.compile(r"^clk_trunk\d*$"),
    "tree": re.compile(r"^(clkbuf_|sram_clock)"),
}

spare_group = {}
with open(args.spares) as spare_map:
    for row in csv.DictReader(spare_map):
        spare_group[row["name"]] = re.sub(r"_[^_]+$", "", row["name"])

# instances by group
cells = []
macros = []
groups = {key: [] for key in patterns}
spares = {}
for inst in top.each_inst():
    master = masters.get(inst.cell.name)
    if master is None or master["class"] in ("CORE SPACER", "CORE WELLTAP"):
        continue
    width, height = master["size"]
    box = inst.trans * db.Box(0, 0, round(width / dbu), round(height / dbu))
    name = str(inst.property(1)).replace("\\", "")
    if master["class"].startswith("BLOCK"):
        found = bank_pattern.search(name)
        macros.append((box, (found.group(1) or found.group(2)) if found else "?"))
        continue
    cells.append(box)
    if name in spare_group:
        spares.setdefault(spare_group[name], []).append(box)
        continue
    for key, pattern in patterns.items():
        if pattern.match(name):
            groups[key].append(box)
            break
for key, members in list(groups.items()) + [("spare", list(spares))]:
    if not members:
        raise SystemExit(f"floorplan picture: no instance found for {key}")

# wires of the clock port, the trunk and the tree root
trunk_wires = db.Region()
net_names = {}
for name, layer_index in layer_names.items():
    if not re.fullmatch(r"M\d+", name or ""):
        continue
    for shape in top.shapes(layer_index).each():
        if not shape.prop_id:
            continue
        if shape.prop_id not in net_names:
            net_names[shape.prop_id] = str(dict(design.properties(shape.prop_id)).get(1, ""))
        net = net_names[shape.prop_id]
        if net == "clk" or patterns["trunk"].match(net):
            trunk_wires.insert(shape.polygon)
if trunk_wires.is_empty():
    raise SystemExit("floorplan picture: no wire found on clk or its trunk")

# signal pins by interface
interfaces = {
    "lookup": re.compile(r"^lookup_"),
    "result": re.compile(r"^result_"),
    "table write": re.compile(r"^table_"),
    "AHB": re.compile(r"^h(?!clk$)"),
    "scan": re.compile(r"^scan_"),
    "clock and reset": re.compile(r"^(clk|hclk|rst_n)$"),
}
pins = {label: [] for label in interfaces}
for name, layer_index in layer_names.items():
    if not (name or "").endswith(".LABEL"):
        continue
    for shape in top.shapes(layer_index).each(db.Shapes.STexts):
        for label, pattern in interfaces.items():
            if pattern.match(shape.text.string):
                pins[label].append((shape.text.string, shape.text.x, shape.text.y))
                break
for label, members in pins.items():
    if not members:
        raise SystemExit(f"floorplan picture: no {label} pin found")

# picture
picture = db.Layout()
picture.dbu = dbu
sheet = picture.create_cell("floorplan")
layers = {}


def layer(key):
    if key not in layers:
        layers[key] = picture.layer(len(layers) + 1, 0)
    return sheet.shapes(layers[key])


def um(value):
    return round(value / dbu)


# Labels are struck twice a quarter micron apart, because the view draws its
# scalable font one pixel wide.
def text(string, x, y, height, align="left"):
    halign = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter, "right": db.HAlign.HAlignRight}[align]
    for shift in (0.0, 0.25):
        label = db.Text(string, db.Trans(db.Vector(um(x + shift), um(y))))
        label.size = um(height)
        label.halign = halign
        label.valign = db.VAlign.VAlignBottom
        layer("label").insert(label)


# cells and banks
# Bank numbers are glyph polygons, so that they take a colour of their own.
for box in cells:
    layer("cells").insert(box)
glyphs = db.TextGenerator.default_generator()
for box, bank in macros:
    layer("macro").insert(box)
    number = glyphs.text(bank, dbu, 6.0 / (glyphs.height() * glyphs.dbu()))
    number_box = number.bbox()
    layer("bank").insert(number.moved(box.center().x - number_box.center().x, box.center().y - number_box.center().y))

# Registers are a fraction of a micron tall, so they are drawn grown by half a
# micron to show at README width.
grow = um(0.5)
for key in ("read", "result", "slave", "tree"):
    for box in groups[key]:
        layer(key).insert(box.enlarged(grow, grow))
for members in spares.values():
    bound = db.Box()
    for box in members:
        bound += box
    layer("spare").insert(bound.enlarged(grow, grow))
for box in groups["trunk"]:
    layer("trunk").insert(db.Box(box.center(), box.center()).enlarged(um(2.0), um(2.0)))
layer("trunk").insert(trunk_wires.sized(um(0.5)).merged())

# die and pin ticks
# Clock and reset pins stand alone among the others, so their ticks are
# longer and wider.
layer("die").insert(die)
for label, members in pins.items():
    tick = um(5.0 if label == "clock and reset" else 3.0)
    half = um(0.4 if label == "clock and reset" else 0.15)
    for _, x, y in members:
        if y >= die.top - um(1.0):
            box = db.Box(x - half, die.top, x + half, die.top + tick)
        elif y <= die.bottom + um(1.0):
            box = db.Box(x - half, die.bottom - tick, x + half, die.bottom)
        elif x <= die.left + um(1.0):
            box = db.Box(die.left - tick, y - half, die.left, y + half)
        else:
            box = db.Box(die.right, y - half, die.right + tick, y + half)
        layer("pin " + label).insert(box)

# lane numbers over the north pins
buses = {}
for label in ("lookup", "result"):
    for name, x, _ in pins[label]:
        found = re.match(r"^(lookup_index|lookup_mask|result_data)\[(\d+)\]$", name)
        if found:
            buses.setdefault(found.group(1), []).append((int(found.group(2)), x))
lane_count = len(buses["lookup_mask"])
lane_pins = {}
for bits in buses.values():
    for bit, x in bits:
        lane_pins.setdefault(bit // (len(bits) // lane_count), []).append(x)
label_y = die.top * dbu + 4.0
for lane, xs in lane_pins.items():
    text(str(lane), (min(xs) + max(xs)) / 2 * dbu, label_y, 2.8, "centre")
text("lane", -1.0, label_y, 2.8, "right")
text("lookup and result pins by lane", die.center().x * dbu, label_y + 4.5, 2.8, "centre")

# interface names on the west and south edges
for label in ("table write", "AHB"):
    ys = [y * dbu for _, _, y in pins[label]]
    lines = label.split()
    for number, word in enumerate(lines):
        text(word, -4.0, (min(ys) + max(ys)) / 2 + (len(lines) / 2 - number - 1) * 4.0 + 0.6, 2.8, "right")
south = [x * dbu for label in ("scan", "clock and reset") for _, x, _ in pins[label]]
text("scan, clk, rst_n", max(south), -7.5, 2.8, "right")

# legend
legend = [
    ("macro", "SRAM bank"),
    ("cells", "standard cells"),
    ("read", "read registers"),
    ("result", "result registers"),
    ("slave", "register slave"),
    ("spare", "spare groups"),
    ("trunk", "clk trunk and root"),
    ("tree", "clock buffers"),
] + [("pin " + label, label + " pins") for label in interfaces]
columns = 4
rows = (len(legend) + columns - 1) // columns
column_width = (die.width() * dbu + 14.0) / columns
legend_top = -14.0
for number, (key, label) in enumerate(legend):
    x = -14.0 + (number // rows) * column_width
    y = legend_top - (number % rows + 1) * 5.0
    layer(key).insert(db.Box(um(x), um(y), um(x + 3.0), um(y + 3.0)))
    text(label, x + 4.5, y, 2.8)
frame = db.DBox(-20.0, legend_top - rows * 5.0 - 3.0, die.right * dbu + 5.0, die.top * dbu + 14.0)

# styles, bottom to top
styles = {
    "cells": ("#e0e0e0", "#e0e0e0"),
    "macro": ("#f2ede0", "#8a8170"),
    "die": (None, "#000000"),
    "pin lookup": ("#00a0c0", "#00a0c0"),
    "pin result": ("#66a61e", "#66a61e"),
    "pin table write": ("#b8860b", "#b8860b"),
    "pin AHB": ("#b7a4d6", "#b7a4d6"),
    "pin scan": ("#e7298a", "#e7298a"),
    "pin clock and reset": ("#d7191c", "#d7191c"),
    "read": ("#2166ac", "#2166ac"),
    "result": ("#1a9850", "#1a9850"),
    "slave": ("#54278f", "#54278f"),
    "spare": ("#f0a000", "#a05a00"),
    "tree": ("#f4a582", "#b2182b"),
    "trunk": ("#d7191c", "#d7191c"),
    "bank": ("#8a8170", "#8a8170"),
    "label": (None, "#ffffff"),
}

# The view marks every text origin with a dot in the frame colour, so labels
# take the text colour and a white frame.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#202020")
view.show_layout(picture, False)
view.clear_layers()
for key, (fill, outline) in styles.items():
    properties = lay.LayerProperties()
    properties.source = f"{picture.get_info(layers[key]).layer}/0@1"
    properties.fill_color = 0xFF000000 | int((fill or outline)[1:], 16)
    properties.frame_color = 0xFF000000 | int(outline[1:], 16)
    properties.dither_pattern = 1 if fill is None else 0
    properties.width = 2 if key == "die" else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
height = round(args.width * frame.height() / frame.width())
view.save_image_with_options(args.png_file, args.width, height, 0, 1, 0, frame, False)
print(f"floorplan picture: {args.png_file}, {len(macros)} macros, {len(cells)} cells, "
      + ", ".join(f"{len(members)} {key}" for key, members in groups.items())
      + f", {len(spares)} spare groups, {sum(len(members) for members in pins.values())} pins")
