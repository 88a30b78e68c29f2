import argparse
import sys
import time

import klayout.db as db

from layer_map import layer_names, read_layout

parser = argparse.ArgumentParser(description="XOR two GDS files layer by layer and list the layers that differ.")
parser.add_argument("reference")
parser.add_argument("revision")
parser.add_argument("--layer-map", required=True, help="KLayout layer properties of the kit (.lyp)")
parser.add_argument("--free", nargs="+", required=True, help="layer names that the revision may change")
parser.add_argument("--list", required=True, help="file for the layers that differ")
parser.add_argument("--threads", type=int, default=1)
args = parser.parse_args()

names = layer_names(args.layer_map)

# Base layers are all that a metal-only change must leave alone, which is every layer
# whose mask name is not among --free (wells, fins, gate, gate cut, active, implants,
# threshold layers, local interconnect, V0, the grid above the signal metals, markers).
free = set(args.free)
unknown = free - {mask for mask, purpose in names.values()}
if unknown:
    sys.exit(f"not in the layer map: {' '.join(sorted(unknown))}")


def describe(key):
    mask, purpose = names.get(key, ("unnamed", "not in the layer map"))
    return mask, purpose, mask not in free


# both layouts
started = time.time()
reference = read_layout(args.reference)
revision = read_layout(args.revision)
if reference.dbu != revision.dbu:
    sys.exit(f"database units differ: {reference.dbu} and {revision.dbu}")
reference_top = reference.top_cell()
revision_top = revision.top_cell()


def layer_keys(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


reference_layers = layer_keys(reference)
revision_layers = layer_keys(revision)


# texts are compared as sets of string and place, since a polygon XOR does not see them
def texts(layout, top, layers, key):
    if key not in layers:
        return set()
    found = set()
    shapes = top.begin_shapes_rec(layers[key])
    shapes.shape_flags = db.Shapes.STexts
    for item in shapes.each():
        text = item.shape().text.transformed(item.trans())
        found.add((text.string, text.x, text.y))
    return found


# layer by layer, hierarchical XOR
# Both layouts go into one deep shape store, so cells placed alike in both cancel without being flattened.
store = db.DeepShapeStore()
store.threads = args.threads


def region(layout, top, layers, key):
    if key not in layers:
        return db.Region()
    return db.Region(top.begin_shapes_rec(layers[key]), store)


rows = []
for key in sorted(set(reference_layers) | set(revision_layers)):
    difference = (region(reference, reference_top, reference_layers, key)
                  ^ region(revision, revision_top, revision_layers, key))
    text_changes = len(texts(reference, reference_top, reference_layers, key)
                       ^ texts(revision, revision_top, revision_layers, key))
    mask, purpose, base = describe(key)
    rows.append((key, mask, purpose, base, difference.count(), difference.area() * reference.dbu ** 2, text_changes))

# report
differing = [row for row in rows if row[4] or row[6]]
base_differing = [row for row in differing if row[3]]
with open(args.list, "w") as listing:
    listing.write(f"# {' '.join(sys.argv)}\n")
    listing.write("# layer  mask  purpose  kind  xor_polygons  xor_area_um2  texts_changed\n")
    for key, mask, purpose, base, count, area, text_changes in differing:
        kind = "base" if base else "free"
        listing.write(f"{key[0]}/{key[1]}  {mask}  {purpose.replace(' ', '_') or '-'}  {kind}  {count}  {area:.6f}  {text_changes}\n")

masks = list(dict.fromkeys(row[1] for row in differing))
print(f"compared {len(rows)} layers in {time.time() - started:.0f} s: {len(differing)} differ, "
      f"{len(base_differing)} of them base layers")
print("masks that differ: " + (" ".join(masks) if masks else "none"))
for key, mask, purpose, base, count, area, text_changes in base_differing:
    print(f"base layer differs: {key[0]}/{key[1]} {mask} {purpose}, {count} polygons, "
          f"{area:.6f} um2, {text_changes} texts")
print(f"wrote {args.list}")
sys.exit(1 if base_differing else 0)
