import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description="Wire length by layer of named nets in a DEF, beside a reference DEF.")
parser.add_argument("def_file")
parser.add_argument("--nets", required=True, help="list of 'net kind' lines, as the layout change writes it")
parser.add_argument("--reference", help="DEF before the change, for the nets it names")
args = parser.parse_args()

with open(args.nets) as stream:
    wanted = [line.split() for line in stream if line.strip()]
if not wanted or any(len(entry) != 2 for entry in wanted):
    sys.exit(f"{args.nets}: expected 'net kind' lines")
names = {name for name, kind in wanted}


def layers_of(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    start = text.find("\nNETS ")
    if not units or start < 0:
        sys.exit(f"{path}: no UNITS line or no NETS section")
    scale = int(units.group(1))
    found = {}
    for block in re.finditer(r"^\s*- (\S+) (.*?);\s*$", text[start:], re.M | re.S):
        name = block.group(1).replace("\\", "")
        if name not in names:
            continue
        lengths = defaultdict(float)
        vias = defaultdict(int)
        for segment in re.split(r"\+ ROUTED|\bNEW\b", block.group(2))[1:]:
            layer = segment.split()[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
            x0 = y0 = None
            for x, y in points:
                x = x0 if x == "*" else int(x)
                y = y0 if y == "*" else int(y)
                if x0 is not None:
                    lengths[layer] += (abs(x - x0) + abs(y - y0)) / scale
                x0, y0 = x, y
            for via in re.findall(r"\b(VIA\d\d|V\d\S*)\b", segment):
                vias[via[:5]] += 1
        found[name] = (lengths, vias)
    return found


def describe(entry):
    if entry is None:
        return "not in the DEF"
    lengths, vias = entry
    if not lengths and not vias:
        return "no wires"
    parts = [f"{layer} {length:.1f}" for layer, length in sorted(lengths.items()) if length > 0]
    return " ".join(parts) + f" um, {sum(vias.values())} vias"


after = layers_of(args.def_file)
before = layers_of(args.reference) if args.reference else {}
totals = defaultdict(float)
for name, kind in wanted:
    line = f"{name:<34} {kind:<7} {describe(after.get(name))}"
    if kind == "moved" and args.reference:
        line += f"   (before: {describe(before.get(name))})"
    print(line)
    if name in after:
        for layer, length in after[name][0].items():
            totals[layer] += length
print("total " + " ".join(f"{layer} {length:.1f}" for layer, length in sorted(totals.items())) + " um")
