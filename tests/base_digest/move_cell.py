import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Copies of a layout's DEF and GDS with one standard cell moved by a site.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
site_um = 0.054

# DEF: the first placed standard cell, one site east
with open(args.def_file) as stream:
    text = stream.read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not units:
    sys.exit(f"{args.def_file}: no UNITS line")
step = round(site_um * int(units.group(1)))
placed = re.compile(r"^(\s*- (\S+) (\S+) .*\+ PLACED \( )(-?\d+) (-?\d+)( \) \w+ ;)$", re.M)
for found in placed.finditer(text):
    if "_ASAP7_75t_" in found.group(3) and not found.group(3).startswith(("TAP", "FILLER", "DECAP")):
        break
else:
    sys.exit(f"{args.def_file}: no placed standard cell")
moved = text[:found.start()] + found.group(1) + f"{int(found.group(4)) + step} {found.group(5)}" + found.group(6) \
    + text[found.end():]
with open(os.path.join(args.out, "moved.def"), "w") as stream:
    stream.write(moved)
print(f"DEF: {found.group(2)} ({found.group(3)}) moved {step} units east")

# GDS: the first standard cell placed in the top cell, one site east
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if "_ASAP7_75t_" in name and not name.startswith(("TAP", "FILLER", "DECAP")):
        instance.transform(db.DTrans(site_um, 0.0))
        break
else:
    sys.exit(f"{args.gds}: no standard cell in the top cell")
layout.write(os.path.join(args.out, "moved.gds"))
print(f"GDS: an instance of {name} moved {site_um} um east")
