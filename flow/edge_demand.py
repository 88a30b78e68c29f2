import argparse
import csv
import sys

parser = argparse.ArgumentParser(description="Global route demand against free tracks in the gcell columns along the west edge.")
parser.add_argument("table", help="5_route_gcells.csv of the cut report")
parser.add_argument("--columns", type=int, nargs="+", default=[1, 4, 10], help="widths of the edge strip, in gcell columns")
args = parser.parse_args()

with open(args.table) as stream:
    header = {}
    lines = []
    for line in stream:
        if line.startswith("# "):
            words = line[2:].split()
            header[words[0]] = words[1:]
        else:
            lines.append(line)
rows = list(csv.DictReader(lines))
if not rows or "column_edges" not in header or "horizontal" not in header or "vertical" not in header:
    sys.exit(f"{args.table}: no gcell table or no grid header")
layers = [layer for layer in ("M2", "M3", "M4", "M5", "M6", "M7") if f"{layer}_demand" in rows[0]]
if not layers:
    sys.exit(f"{args.table}: no layer columns")
edges = [int(value) for value in header["column_edges"]]
dbu = int(header["dbu"][0])

print()
print("West edge, along the pin wall (every gcell row; demand and free tracks summed over the strip)")
print(f"{'strip (um)':<14}" + "".join(f"{layer + ' use':>10}{layer + ' free':>10}{layer + ' over':>8}" for layer in layers))
for width in args.columns:
    cells = [row for row in rows if int(row["column"]) < width]
    line = f"{'0.000-' + format(edges[width] / dbu, '.3f'):<14}"
    for layer in layers:
        demand = sum(int(row[f"{layer}_demand"]) for row in cells)
        free = sum(int(row[f"{layer}_free"]) for row in cells)
        over = sum(int(row[f"{layer}_demand"]) > int(row[f"{layer}_free"]) for row in cells)
        line += f"{demand:>10}{free:>10}{over:>8}"
    print(line)
print("A gcell counts as over where its demand exceeds its free tracks.")
