import argparse
import re
import sys
import xml.etree.ElementTree as xml
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser(description="Lists the layers of a GDS with their names and shape counts.")
parser.add_argument("gds", type=Path)
parser.add_argument("--layer-properties", type=Path, required=True, help="KLayout layer properties with the names")
parser.add_argument("--command", required=True, help="the command that writes the list, for its first line")
parser.add_argument("-o", "--output", type=Path, required=True)
args = parser.parse_args()

names = {}
for properties in xml.parse(args.layer_properties).getroot().iter("properties"):
    source = properties.findtext("source", "")
    name = properties.findtext("name", "")
    match = re.fullmatch(r"(\d+)/(\d+)@\d+", source)
    label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name).strip()
    if match and label:
        names[(int(match[1]), int(match[2]))] = label
if not names:
    sys.exit(f"handoff_layers: no layer names in {args.layer_properties}")

layout = db.Layout()
layout.read(str(args.gds))
rows = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
    if shapes:
        rows.append((info.layer, info.datatype, names.get((info.layer, info.datatype), "unnamed"), shapes))
if not rows:
    sys.exit(f"handoff_layers: {args.gds} has no shapes")

lines = [f"# written by {args.command} from {args.gds.name}", "layer datatype name shapes"]
lines += [f"{layer} {datatype} {name.replace(' ', '_')} {shapes}" for layer, datatype, name, shapes in sorted(rows)]
args.output.write_text("\n".join(lines) + "\n")
