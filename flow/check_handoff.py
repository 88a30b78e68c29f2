import argparse
import csv
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

CORNERS = ("SS", "TT", "FF")
CLOCKS = ("clk", "hclk")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
BLOCKED = [f"M{number}" for number in range(1, 8)]
SRAM = "fakeram_256x64"
SRAM_COUNT = 16
# cells with a layout and no timing view
PHYSICAL_ONLY = re.compile(r"module (FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_\w+ not found")

parser = argparse.ArgumentParser(description="Sanity checks of the hand-off views against the routed layout.")
parser.add_argument("views", type=Path, help="folder with the views")
parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed DEF")
parser.add_argument("--spares", type=Path, required=True, help="spare map from placement")
parser.add_argument("--platform", type=Path, required=True)
parser.add_argument("--work", type=Path, required=True, help="folder for the OpenSTA scripts and logs")
parser.add_argument("--threads", default="4")
parser.add_argument("--timeout", type=int, default=900, help="seconds for each OpenSTA session")
args = parser.parse_args()

failures = []


def check(passed, text):
    print(("pass  " if passed else "FAIL  ") + text)
    if not passed:
        failures.append(text)
    return passed


def some(names, limit=6):
    names = sorted(names)
    rest = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + rest


def same(a, b):
    return abs(a - b) < 0.0005


def read_def(path):
    ports = {}
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                corners = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS"):
                break
        for line in lines:
            if line.startswith("END PINS"):
                break
            match = re.match(r"\s*- (\S+) \+ NET \S+ .*\+ DIRECTION (\w+) \+ USE (\w+)", line)
            if match:
                ports[match[1]] = (match[2], match[3])
    return tuple(value / dbu for value in corners), ports


def read_lef(path):
    size, pins, obstructions = None, {}, []
    pin, shapes, layer = None, None, None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": []}
            shapes = pins[pin]["shapes"]
        elif key == "OBS":
            shapes = obstructions
        elif key == "DIRECTION" and pin:
            pins[pin]["direction"] = words[1]
        elif key == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT" and shapes is not None:
            shapes.append((layer, tuple(float(value) for value in words[1:5])))
        elif key == "END" and pin and words[1:] == [pin]:
            pin, shapes = None, None
        elif key == "END" and len(words) == 1 and shapes is obstructions:
            shapes = None
    return size, pins, obstructions


def run_sta(name, script):
    tcl = args.work / f"{name}.tcl"
    log = args.work / f"{name}.log"
    tcl.write_text(script)
    command = ["sta", "-no_init", "-no_splash", "-threads", args.threads, "-exit", str(tcl)]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
        output = result.stdout
        check(result.returncode == 0, f"OpenSTA session {name} ends normally (exit {result.returncode})")
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        check(False, f"OpenSTA session {name} ends within {args.timeout} s")
    log.write_text(output)
    return output.splitlines()


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def reported(lines, tag):
    return [line.split()[1:] for line in lines if line.startswith(tag + " ")]


args.work.mkdir(parents=True, exist_ok=True)
views = args.views
die, def_ports = read_def(args.def_file)
signals = {name: direction for name, (direction, use) in def_ports.items() if use not in SUPPLIES.values()}
buses = {name.split("[")[0] for name in signals if "[" in name}
width, height = die[2] - die[0], die[3] - die[1]
print(f"routed layout: die {width:.3f} x {height:.3f} um, {len(signals)} signal ports")

# files
names = ["plu.gds", "plu.lef", "plu.v", "plu.spef", "plu_func.sdc", "plu_shift.sdc", "plu_spares.csv"]
names += [f"plu_{corner}.lib" for corner in CORNERS]
missing = [name for name in names if not (views / name).is_file() or (views / name).stat().st_size == 0]
if not check(not missing, f"every view is there and not empty{': missing ' + some(missing) if missing else ''}"):
    sys.exit(1)

# abstract
size, pins, obstructions = read_lef(views / "plu.lef")
check(size is not None and same(size[0], width) and same(size[1], height) and same(die[0], 0) and same(die[1], 0),
      f"LEF size {size} equals the die")
lef_signals = {name: pin for name, pin in pins.items() if pin["use"] not in SUPPLIES.values()}
absent = set(signals) - set(lef_signals)
extra = set(lef_signals) - set(signals)
check(not absent, f"every port is a LEF pin{': not ' + some(absent) if absent else ''}")
check(not extra, f"the LEF has no other signal pin{': ' + some(extra) if extra else ''}")
turned = [name for name in set(signals) & set(lef_signals) if lef_signals[name]["direction"] != signals[name]]
check(not turned, f"LEF pin directions match the ports{': not ' + some(turned) if turned else ''}")
adrift = []
for name, pin in lef_signals.items():
    on_edge = any(same(rect[0], 0) or same(rect[1], 0) or same(rect[2], width) or same(rect[3], height)
                  for layer, rect in pin["shapes"])
    inside = all(rect[0] >= -0.0005 and rect[1] >= -0.0005 and rect[2] <= width + 0.0005 and rect[3] <= height + 0.0005
                 for layer, rect in pin["shapes"])
    if not (pin["shapes"] and on_edge and inside):
        adrift.append(name)
check(not adrift, f"every LEF signal pin lies on the die edge{': not ' + some(adrift) if adrift else ''}")
unclocked = [name for name in CLOCKS if lef_signals.get(name, {}).get("use") != "CLOCK"]
check(not unclocked, f"LEF pins {', '.join(CLOCKS)} are USE CLOCK{': not ' + some(unclocked) if unclocked else ''}")
for name, use in SUPPLIES.items():
    layers = {layer for layer, rect in pins.get(name, {}).get("shapes", [])}
    check(pins.get(name, {}).get("use") == use and {"M8", "M9"} <= layers,
          f"LEF pin {name} is USE {use} with shapes on M8 and M9 (has {some(layers)})")
covered = {layer for layer, rect in obstructions
           if same(rect[0], 0) and same(rect[1], 0) and same(rect[2], width) and same(rect[3], height)}
open_layers = [layer for layer in BLOCKED if layer not in covered]
check(not open_layers, f"the LEF blocks the whole die on M1 to M7{': not ' + some(open_layers) if open_layers else ''}")
check(not any(layer == "M9" for layer, rect in obstructions), "the LEF has no obstruction on M9, where the straps are pins")

# timing models, as OpenSTA reads them
script = ""
for corner in CORNERS:
    script += f"""
if {{[catch {{read_liberty {views / f'plu_{corner}.lib'}}} message]}} {{ puts "error {corner} $message" }}
puts "cell {corner} [llength [get_lib_cells -quiet plu_{corner}/plu]]"
foreach pin [get_lib_pins -quiet plu_{corner}/plu/*] {{
  puts "libpin {corner} [get_name $pin] [get_property $pin direction] [get_property $pin is_clock]"
}}
"""
lines = run_sta("liberty", script)
check(not [line for line in lines if line.startswith("Error") or line.startswith("error ")],
      "OpenSTA reads the three Liberty files without error")
for corner in CORNERS:
    check(["1"] in [words[1:] for words in reported(lines, "cell") if words[0] == corner],
          f"plu_{corner}.lib holds cell plu in library plu_{corner}")
    lib_pins = {words[1]: words[2:] for words in reported(lines, "libpin") if words[0] == corner}
    absent = set(signals) - set(lib_pins)
    extra = set(lib_pins) - set(signals) - buses
    check(not absent, f"every port is a pin of plu_{corner}{': not ' + some(absent) if absent else ''}")
    check(not extra, f"plu_{corner} has no other pin{': ' + some(extra) if extra else ''}")
    turned = [name for name in set(signals) & set(lib_pins) if lib_pins[name][0] != signals[name].lower()]
    check(not turned, f"pin directions of plu_{corner} match the ports{': not ' + some(turned) if turned else ''}")
    clocks = sorted(name for name, (direction, is_clock) in lib_pins.items() if is_clock == "1")
    check(clocks == sorted(CLOCKS), f"the clock pins of plu_{corner} are exactly {', '.join(CLOCKS)} (found {some(clocks)})")

# A view written with several corners loaded carries the slow corner's tree,
# so the clock insertion must fall from SS to TT to FF.
insertion = {}
for corner in CORNERS:
    text = (views / f"plu_{corner}.lib").read_text()
    start = text.find('pin("clk")')
    match = re.search(r"max_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\(\"([-\d.]+)", text[start:])
    insertion[corner] = float(match[1]) if start >= 0 and match else None
ordered = None not in insertion.values() and insertion["SS"] > insertion["TT"] > insertion["FF"]
check(ordered, "clk insertion of the models falls from SS to TT to FF ("
      + ", ".join(f"{corner} {insertion[corner]} ps" for corner in CORNERS) + ")")

# netlist, parasitics and constraints, as OpenSTA reads them at TT
nldm = args.platform / "lib" / "NLDM"
libraries = ""
for flavour in ("LVT", "SLVT"):
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        libraries += f"read_liberty [lindex [lsort [glob {nldm}/asap7sc7p5t_{group}_{flavour}_TT_nldm_*]] 0]\n"
libraries += f"read_liberty {nldm / (SRAM + '.lib')}\n"
netlist = f"""{libraries}
read_verilog {views / 'plu.v'}
link_design plu
set ::clock_tree_built 1
"""
with open(views / "plu_spares.csv") as source:
    spares = list(csv.DictReader(source))
with open(args.spares) as source:
    placed_spares = [row["name"] for row in csv.DictReader(source)]
script = netlist + f"""
foreach port [get_ports *] {{
  puts "port [get_name $port] [get_property $port direction]"
}}
puts "srams [llength [get_cells -quiet -filter "ref_name == {SRAM}"]]"
foreach name [list {tcl_list(row['name'] for row in spares)}] {{
  set cell [get_cells -quiet $name]
  puts "spare $name [expr {{[llength $cell] ? [get_property $cell ref_name] : "none"}}]"
}}
read_spef {views / 'plu.spef'}
with_output_to_variable annotation {{ report_parasitic_annotation -report_unannotated }}
foreach line [split $annotation "\\n"] {{
  if {{[regexp {{^\\s+(\\S+/\\S+)$}} $line -> name]}} {{
    set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"]
    puts "unannotated $name [llength $loads]"
  }}
}}
if {{[catch {{read_sdc {views / 'plu_func.sdc'}}} message]}} {{ puts "error $message" }}
puts "clocks [lsort [lmap clock [all_clocks] {{get_name $clock}}]]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
"""
lines = run_sta("netlist", script)
errors = [line for line in lines if line.startswith("Error") or line.startswith("error ")]
warnings = [line for line in lines if line.startswith("Warning") and ("plu." in line or "plu_" in line)
            and not PHYSICAL_ONLY.search(line)]
check(not errors, f"OpenSTA links plu.v and reads plu.spef and plu_func.sdc without error{': ' + errors[0] if errors else ''}")
check(not warnings, f"nor with a warning on them{': ' + warnings[0] if warnings else ''}")
netlist_ports = {words[0]: words[1] for words in reported(lines, "port")}
absent = set(signals) - set(netlist_ports)
extra = set(netlist_ports) - set(signals)
turned = [name for name in set(signals) & set(netlist_ports) if netlist_ports[name] != signals[name].lower()]
check(not absent, f"every port is a port of plu.v{': not ' + some(absent) if absent else ''}")
check(not extra, f"plu.v has no other port{': ' + some(extra) if extra else ''}")
check(not turned, f"port directions of plu.v match the layout{': not ' + some(turned) if turned else ''}")
srams = reported(lines, "srams")
check(srams == [[str(SRAM_COUNT)]], f"plu.v holds {SRAM_COUNT} {SRAM} (found {srams[0][0] if srams else 'none'})")
loaded = [words[0] for words in reported(lines, "unannotated") if words[1] != "0"]
idle = len(reported(lines, "unannotated")) - len(loaded)
check(not loaded, f"plu.spef annotates every driver with a load ({idle} drivers without a load have no wire)"
      + (f": not {some(loaded)}" if loaded else ""))
clocks = reported(lines, "clocks")
clocks = clocks[0] if clocks else []
check(clocks == sorted(CLOCKS), f"plu_func.sdc defines the clocks {', '.join(CLOCKS)} (found {some(clocks)})")
slack = {words[1]: words[2] for words in reported(lines, "worst") if len(words) == 3}
print(f"note  worst slack at TT with plu_func.sdc: setup {slack.get('max')} ps, hold {slack.get('min')} ps")

# spare map
masters = {words[0]: words[1] for words in reported(lines, "spare")}
lost = set(placed_spares) ^ {row["name"] for row in spares}
check(len(spares) == len(placed_spares) and not lost,
      f"the spare map lists the {len(placed_spares)} spare cells of placement{': not ' + some(lost) if lost else ''}")
wrong = [row["name"] for row in spares if masters.get(row["name"]) != row["master"]]
check(not wrong, f"every spare cell is in plu.v with its master{': not ' + some(wrong) if wrong else ''}")
outside = [row["name"] for row in spares
           if not (0 <= float(row["x"]) <= width and 0 <= float(row["y"]) <= height)]
check(not outside, f"every spare cell lies inside the die{': not ' + some(outside) if outside else ''}")

# shift constraints
lines = run_sta("shift", netlist + f"""
if {{[catch {{read_sdc {views / 'plu_shift.sdc'}}} message]}} {{ puts "error $message" }}
puts "periods [lmap clock [all_clocks] {{get_property $clock period}}]"
""")
errors = [line for line in lines if line.startswith("Error") or line.startswith("error ")]
warnings = [line for line in lines if line.startswith("Warning") and "plu_shift" in line]
check(not errors and not warnings, "OpenSTA reads plu_shift.sdc without error or warning"
      + (f": {(errors + warnings)[0]}" if errors or warnings else ""))
periods = [float(period) for period in (reported(lines, "periods") or [[]])[0]]
check(periods == [10000.0, 10000.0], f"plu_shift.sdc clocks clk and hclk at 10 ns (found {some(map(str, periods))} ps)")

# merged layout
layout = db.Layout()
layout.read(str(views / "plu.gds"))
tops = [cell.name for cell in layout.top_cells()]
check(tops == ["plu"], f"the GDS has the one top cell plu (found {some(tops)})")
if tops == ["plu"]:
    box = layout.top_cell().dbbox()
    check(same(box.left, die[0]) and same(box.bottom, die[1]) and same(box.right, die[2]) and same(box.top, die[3]),
          f"the GDS outline {box} equals the die")
sram = layout.cell(SRAM)
placed = len(list(sram.each_parent_inst())) if sram else 0
check(placed == SRAM_COUNT, f"the GDS places {SRAM_COUNT} {SRAM} (found {placed})")
if sram and sram.is_empty():
    print(f"note  {SRAM} is an empty cell in the GDS, to be filled with the SRAM's own layout")

print(f"{len(failures)} failed" if failures else "every check passed")
sys.exit(1 if failures else 0)
