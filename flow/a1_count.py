#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# output pins of the kit's cells, the only ones that the fan-in walk follows back
OUTPUT_PINS = {"Y", "Q", "QN", "H", "L", "CON", "SN", "GCLK"}
# a spare flop keeps A0's clock and scan connections
KEPT_PINS = {"CLK", "SE", "SI"}
SKIPPED = ("module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    # escaped names lose the backslash and end at white space
    text = re.sub(r"\\(\S+)", lambda match: match.group(1).replace(";", "\0"), text)
    cells = {}
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.split()[0] in SKIPPED:
            continue
        match = re.fullmatch(r"(\S+) (\S+) ?\((.*)\)", statement)
        if not match:
            raise ValueError(f"{path}: cannot read '{statement[:80]}'")
        master, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if net:
                pins[pin] = net.replace(" ", "")
        if re.sub(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", "", body).strip(" ,"):
            raise ValueError(f"{path}: cannot read the pins of {name}")
        if name in cells:
            raise ValueError(f"{path}: {name} appears twice")
        cells[name] = (master, pins)
    if not cells:
        raise ValueError(f"{path}: no cells")
    return cells


def main():
    parser = argparse.ArgumentParser(description="Cells of each A1 change, from the netlists of the A0 and A1 databases.")
    parser.add_argument("a0", help="A0 netlist")
    parser.add_argument("a1", help="A1 netlist")
    parser.add_argument("--change", action="append", required=True, metavar="NAME=CELL/PIN,...",
                        help="a change and its kept pins; cell names may hold * and ?; earlier changes take shared cells")
    parser.add_argument("--limit", type=int, default=30, help="most cells of one change")
    args = parser.parse_args()

    try:
        a0 = read_netlist(args.a0)
        a1 = read_netlist(args.a1)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    faults = []
    added = sorted(set(a1) - set(a0))
    removed = sorted(set(a0) - set(a1))
    resized = sorted(name for name in set(a0) & set(a1) if a0[name][0] != a1[name][0])
    for what, names in (("added", added), ("removed", removed), ("of another master", resized)):
        if names:
            faults.append(f"{len(names)} cells {what}: {' '.join(names[:5])}")
    changed = {name for name in set(a0) & set(a1) if a0[name][1] != a1[name][1]}
    rewired = sorted(name for name in changed
                     if any(a0[name][1].get(pin) != a1[name][1].get(pin) for pin in KEPT_PINS))
    if rewired:
        faults.append(f"{len(rewired)} flops lost a clock or scan connection: {' '.join(rewired[:5])}")

    drivers = {}
    for name in changed:
        for pin, net in a1[name][1].items():
            if pin in OUTPUT_PINS:
                drivers.setdefault(net, []).append(name)

    # A change owns the changed cells in the fan-in of its kept pins, through
    # other changed cells. The kept gates and the synchronizer are not counted.
    owner = {}
    hooks = set()
    results = []
    for entry in args.change:
        label, _, pins = entry.partition("=")
        if not label or not pins:
            print(f"FAIL --change '{entry}' is not NAME=CELL/PIN,...")
            return 1
        pending = []
        for item in pins.split(","):
            pattern, _, pin = item.rpartition("/")
            matches = [name for name in a1 if fnmatch.fnmatchcase(name, pattern)]
            if len(matches) != 1:
                faults.append(f"{label}: {len(matches)} cells match {pattern}")
                continue
            hooks.add(matches[0])
            net = a1[matches[0]][1].get(pin)
            if net is None:
                faults.append(f"{label}: {matches[0]}/{pin} is not connected")
                continue
            pending.append(net)
        cells = []
        while pending:
            net = pending.pop()
            for name in drivers.get(net, []):
                if name in owner or name in hooks:
                    continue
                owner[name] = label
                cells.append(name)
                pending.extend(net for pin, net in a1[name][1].items()
                               if pin not in OUTPUT_PINS and pin not in KEPT_PINS)
        results.append((label, cells))

    for label, cells in results:
        masters = {}
        for name in cells:
            masters[a1[name][0]] = masters.get(a1[name][0], 0) + 1
        flops = sum(count for master, count in masters.items() if re.match(r"(DFF|SDF)", master))
        listing = ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
        verdict = "ok" if 0 < len(cells) <= args.limit else "too many" if cells else "none found"
        print(f"{label}: {len(cells)} cells ({flops} flops), limit {args.limit}, {verdict}: {listing}")
        if verdict != "ok":
            faults.append(f"{label}: {len(cells)} cells")

    stray = sorted(changed - set(owner) - hooks)
    print(f"kept cells rewired: {' '.join(sorted(hooks & changed))}")
    if stray:
        faults.append(f"{len(stray)} changed cells belong to no change: {' '.join(stray[:5])}")
    for fault in faults:
        print(f"FAIL {fault}")
    print("PASS a1 cell count" if not faults else "FAIL a1 cell count")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
