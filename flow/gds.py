import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells")
parser.add_argument("--black-box", nargs="*", default=[], help="masters that have no layout")
args = parser.parse_args()

# routed design from the DEF, cells as LEF abstracts for now
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# port pins onto the drawing layer
# The reader draws DEF pins on the pin datatype only, and the rule deck reads drawn metal alone.
pin_datatype = options.lefdef_config.pins_datatype
for info in list(layout.layer_infos()):
    if info.datatype == pin_datatype and layout.find_layer(info.layer, 0) is not None:
        top.shapes(layout.layer(info.layer, 0)).insert(top.shapes(layout.layer(info)))

# cells' own layouts in place of the abstracts
library = db.Layout()
for path in args.cells:
    library.read(path)
macros = set()
for path in args.lef[1:]:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
abstracts = {cell.name: cell for cell in layout.each_cell() if cell.name in macros}
missing = []
for name, cell in abstracts.items():
    source = library.cell(name)
    if source is None:
        if name in args.black_box:
            cell.clear()
        else:
            missing.append(name)
        continue
    cell.clear()
    cell.copy_tree(source)
if missing:
    sys.exit(f"no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

layout.write(args.gds_file)
print(f"wrote {args.gds_file}: {len(abstracts)} cells, {len(args.black_box)} black boxes")
