import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


# The kit's .lyp names each GDS layer as "19 / 0 M1 drawing", so the word after the numbers is the mask.
def layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).iter("properties"):
        source = entry.findtext("source") or ""
        label = entry.findtext("name") or ""
        found = re.match(r"\s*(\d+)/(\d+)", source)
        named = re.match(r"\s*\d+\s*/\s*\d+\s+(\S+)\s*(.*)", label)
        if found and named:
            names[(int(found.group(1)), int(found.group(2)))] = (named.group(1), named.group(2).strip())
    if not names:
        sys.exit(f"no layer names read from {path}")
    return names


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        sys.exit(f"{path}: expected one top cell, found {len(layout.top_cells())}")
    return layout
