import argparse
import hashlib
import multiprocessing
import re
import sys
import time

import klayout.db as db

from layer_map import layer_names, read_layout

parser = argparse.ArgumentParser(description="Digests of a layout's final DEF and of the base layers of its GDS, "
                                             "written as a table or checked against one.")
parser.add_argument("--level", required=True)
parser.add_argument("--def", dest="def_file")
parser.add_argument("--gds")
parser.add_argument("--layer-map", help="KLayout layer properties of the kit (.lyp)")
parser.add_argument("--free", nargs="+", help="layer names that a metal-only change may alter")
parser.add_argument("--table", required=True, help="table of released digests")
parser.add_argument("--write", metavar="RELEASE", help="add or replace this level's rows, for the named release")
parser.add_argument("--table-only", action="store_true", help="only read the table and require the level's rows")
parser.add_argument("--threads", type=int, default=1)
args = parser.parse_args()


# table: level  kind  release  digest  file
def read_table(path, missing_ok):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except FileNotFoundError:
        if not missing_ok:
            sys.exit(f"no table of released digests: {path}")
        lines = []
    recorded = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or fields[1] not in ("def", "gds_base") or not re.fullmatch(r"[0-9a-f]{64}", fields[3]):
            sys.exit(f"{path}:{number}: unreadable line: {line}")
        recorded[(fields[1], fields[0])] = (fields[2], fields[3])
    return lines, recorded


if args.table_only:
    lines, recorded = read_table(args.table, False)
    missing = [kind for kind in ("def", "gds_base") if (kind, args.level) not in recorded]
    for kind in ("def", "gds_base"):
        if (kind, args.level) in recorded:
            print(f"{args.level} {kind}: release {recorded[(kind, args.level)][0]}, {recorded[(kind, args.level)][1]}")
    if missing:
        sys.exit(f"FAIL {args.level}: no released digest of {' and '.join(missing)} in {args.table}")
    sys.exit(0)
if not (args.def_file and args.gds and args.layer_map and args.free):
    parser.error("--def, --gds, --layer-map and --free are needed unless --table-only is given")

names = {key: mask for key, (mask, purpose) in layer_names(args.layer_map).items()}
free = set(args.free)
unknown = free - set(names.values())
if unknown:
    sys.exit(f"not in the layer map: {' '.join(sorted(unknown))}")

started = time.time()
with open(args.def_file, "rb") as stream:
    def_digest = hashlib.sha256(stream.read()).hexdigest()

# base layers, flattened and merged, so that the digest follows the drawn shapes and not the hierarchy
def layer_digest(key):
    layout = worker_layout
    index = layout.find_layer(key[0], key[1])
    top = layout.top_cell()
    polygons = sorted(str(polygon) for polygon in db.Region(top.begin_shapes_rec(index)).merged().each())
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    labels = []
    for item in shapes.each():
        text = item.shape().text.transformed(item.trans())
        labels.append(f"{text.string}@{text.x},{text.y}")
    digest = hashlib.sha256(f"{key[0]}/{key[1]} {len(polygons)} {len(labels)}\n".encode())
    for line in polygons + sorted(labels):
        digest.update(line.encode() + b"\n")
    return digest.hexdigest()


def start_worker(path):
    global worker_layout
    worker_layout = read_layout(path)


layout = read_layout(args.gds)
keys = sorted((info.layer, info.datatype) for info in map(layout.get_info, layout.layer_indexes()))
base_keys = [key for key in keys if names.get(key, "unnamed") not in free]
if not base_keys:
    sys.exit(f"{args.gds}: no base layer")
with multiprocessing.Pool(max(1, args.threads), initializer=start_worker, initargs=(args.gds,)) as pool:
    layer_digests = pool.map(layer_digest, base_keys, chunksize=1)
gds_digest = hashlib.sha256("".join(f"{key[0]}/{key[1]} {digest}\n" for key, digest in zip(base_keys, layer_digests)).encode())
base_layers = len(base_keys)
rows = {("def", args.level): def_digest, ("gds_base", args.level): gds_digest.hexdigest()}
print(f"{args.level}: def {def_digest}, gds base layers ({base_layers}) {gds_digest.hexdigest()}, "
      f"{time.time() - started:.0f} s")

lines, recorded = read_table(args.table, bool(args.write))

if args.write:
    files = {"def": args.def_file, "gds_base": args.gds}
    kept = [line for line in lines if line.startswith("#") or not line.strip() or line.split()[0] != args.level]
    kept += [f"{args.level} {kind} {args.write} {digest} {files[kind]}" for (kind, level), digest in rows.items()]
    with open(args.table, "w") as stream:
        stream.write("\n".join(kept) + "\n")
    print(f"wrote {args.level}'s digests into {args.table}")
    sys.exit(0)

failed = False
for (kind, level), digest in rows.items():
    if (kind, level) not in recorded:
        print(f"FAIL {level} {kind}: no released digest in {args.table}")
        failed = True
        continue
    release, wanted = recorded[(kind, level)]
    if digest == wanted:
        print(f"PASS {level} {kind}: equals release {release}")
    else:
        print(f"FAIL {level} {kind}: {digest} is not release {release}'s {wanted}")
        failed = True
sys.exit(1 if failed else 0)
