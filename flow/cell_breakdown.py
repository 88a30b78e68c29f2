import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description="Cells of the final netlist by the step that added them.")
parser.add_argument("synthesized", help="netlist after synthesis")
parser.add_argument("final", help="final netlist")
args = parser.parse_args()

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
OUTPUT_PINS = {"Y", "Q", "QN", "H", "L", "CON", "SN", "GCLK"}
SEQUENTIAL = ("DFF", "SDF", "ICG", "fakeram")

STEPS = [
    ("port buffers", r"(input|output)\d+$"),
    ("hold buffers", r"hold\d+$"),
    ("setup repair", r"(rebuffer|remap|split)\d+$"),
    ("slew, load and wire repair", r"(load_slew|max_length|wire)\d+$"),
    ("clock tree", r"(clkbuf_|clk_trunk|sram_clock)"),
    ("scan enable tree", r"scan_en"),
    ("spares", r"spare_"),
]


def read(path):
    cells = []
    with open(path) as netlist:
        for master, name, body in INSTANCE.findall(netlist.read()):
            if master in KEYWORDS or master.startswith(PHYSICAL) or master.startswith("fakeram"):
                continue
            cells.append((master, name.lstrip("\\"), dict((pin, net.strip()) for pin, net in PIN.findall(body))))
    if not cells:
        sys.exit(f"no cells read from {path}")
    return cells


synthesized = {name for _, name, _ in read(args.synthesized)}
final = read(args.final)

# hold buffers by the register group or macro pin that ends their chain
loads = collections.defaultdict(list)
for master, name, pins in final:
    for pin, net in pins.items():
        if pin not in OUTPUT_PINS:
            loads[net].append((master, name, pin))
outputs = {name: net for _, name, pins in final for pin, net in pins.items() if pin in OUTPUT_PINS}


def chain_ends(name):
    ends, queue, seen = [], [name], {name}
    while queue and len(seen) < 2000:
        for master, load, pin in loads.get(outputs.get(queue.pop(0)), []):
            if master.startswith(SEQUENTIAL):
                ends.append((master, load, pin))
            elif load not in seen:
                seen.add(load)
                queue.append(load)
        if ends:
            break
    if not ends and any(re.match(r"output\d+$", visited) for visited in seen):
        ends.append(("", "output ports", "port"))
    return ends


def end_group(ends):
    if any(master.startswith("fakeram") for master, _, _ in ends):
        return "SRAM inputs"
    if any(pin == "SI" for _, _, pin in ends):
        return "scan chain links"
    if any(pin == "port" for _, _, pin in ends):
        return "output ports"
    registers = [load for _, load, pin in ends if pin == "D"]
    if registers:
        return re.sub(r"\[\d+\]", "[*]", registers[0].split("$")[0])
    return "other register pins" if ends else "not traced to a register"


counts = collections.Counter()
hold_groups = collections.Counter()
for master, name, pins in final:
    if name in synthesized:
        counts["from synthesis"] += 1
        continue
    step = next((step for step, pattern in STEPS if re.match(pattern, name)), None)
    if step is None and master.startswith("TIE"):
        step = "ties"
    counts[step or "other"] += 1
    if step == "hold buffers":
        hold_groups[end_group(chain_ends(name))] += 1

print(f"{len(synthesized)} cells after synthesis, {len(final)} in the final netlist (taps and fill left out)")
for step, count in counts.most_common():
    print(f"{count:7d}  {step}")
print("hold buffers by the end of their chain")
for group, count in hold_groups.most_common(12):
    print(f"{count:7d}  {group}")
rest = sum(hold_groups.values()) - sum(count for _, count in hold_groups.most_common(12))
if rest:
    print(f"{rest:7d}  other groups")
