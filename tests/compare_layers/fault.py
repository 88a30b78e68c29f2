import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description="Copy a GDS with one box added to the top cell.")
parser.add_argument("gds_in")
parser.add_argument("gds_out")
parser.add_argument("--layer", required=True, help="layer/datatype, such as 7/0")
parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"), help="um")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds_in)
layer, datatype = (int(part) for part in args.layer.split("/"))
layout.top_cell().shapes(layout.layer(layer, datatype)).insert(db.DBox(*args.box))
layout.write(args.gds_out)
print(f"wrote {args.gds_out} with a box on {args.layer} at {args.box}")
