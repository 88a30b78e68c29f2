import argparse
import csv
import filecmp
import re
import sys
from pathlib import Path

import klayout.db as db

import handoff_sta
from handoff_sta import number, tcl_list

CORNERS = ("SS", "TT", "FF")
CLOCKS = ("clk", "hclk")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
BLOCKED = [f"M{number}" for number in range(1, 8)]
SRAM = handoff_sta.SRAM
SRAM_COUNT = 16
LAYOUT = ("odb", "def", "v", "spef", "gds")
# ports that no delay times: the clocks, scan_en held by case analysis, and rst_n without a hold check
UNTIMED = {"max": {"clk", "hclk", "scan_en"}, "min": {"clk", "hclk", "scan_en", "rst_n"}}
# the reference register's arrival against the mean of its clock's registers
REFERENCE_TOLERANCE = 2.0
# A default left as Tcl would take the value of a variable of the reader's session.
HELPER = re.compile(r"^\s*source\b|/opt/signoff|at_mean_arrival|mean_clock_arrival|\binfo exists\b", re.M)
# one port of each name in the core clock's port groups
BUDGET_PORTS = {"the lookup inputs": ("lookup_valid", "lookup_mask[0]", "lookup_index[0]"),
                "the table inputs": ("table_valid", "table_addr[0]", "table_data[0]"),
                "result_* and table_ready": ("result_valid", "result_data[0]", "table_ready")}
# cells with a layout and no timing view
PHYSICAL_ONLY = re.compile(r"module (FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_\w+ not found")
# a comment names a reserve as a figure in ps or as no reserve, and gives its reason with one of the words
RESERVE_FIGURE = re.compile(r"(\d+(?:\.\d+)?)\s*ps\b|reserve\s+(?:to|of)\s+(\d+(?:\.\d+)?)|\bno\s+(?:\S+\s+)?reserve\b")
REASON = re.compile(r"\b(?:because|since|so)\b")

parser = argparse.ArgumentParser(description="Sanity checks of the hand-off views against the routed layout.")
parser.add_argument("views", type=Path, help="folder with the views")
parser.add_argument("--layout", type=Path, required=True, help="folder of the routed layout (6_final.*)")
parser.add_argument("--spares", type=Path, required=True, help="spare list of the level")
parser.add_argument("--level", required=True, help="a0, a1, plu_1200, plu_compact or plu_compact_a1")
parser.add_argument("--reserve", type=float, required=True, help="lookup_ready reserve of the level (ps)")
parser.add_argument("--core", type=float, nargs=4, required=True, metavar=("PERIOD", "LOOKUP", "TABLE", "OUTPUT"),
                    help="clk period and the budgets outside the block of the lookup inputs, the table inputs and "
                         "the core outputs (ps)")
parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"),
                    help="the level's die (um)")
parser.add_argument("--pins", choices=("same", "edges"),
                    help="the LEF equals the base's abstract, or its signal pins keep the base's edges, layers and "
                         "order, and the north and south pins its x positions")
parser.add_argument("--pins-of", type=Path, help="the base's abstract, for --pins")
parser.add_argument("--layer-list", choices=("gds", "comparison"), required=True,
                    help="the GDS's own layers, or the base-layer comparison")
parser.add_argument("--layers-against", type=Path, help="the base's GDS, for --layer-list comparison")
parser.add_argument("--platform", type=Path, required=True)
parser.add_argument("--work", type=Path, required=True, help="folder for the OpenSTA scripts and logs")
parser.add_argument("--threads", default="4")
parser.add_argument("--timeout", type=int, default=900, help="seconds for each OpenSTA session")
parser.add_argument("--hide", type=Path, nargs="*",
                    help="folders that the constraints' sessions must not see (default: the sign-off installation)")
args = parser.parse_args()
if bool(args.pins) != bool(args.pins_of):
    parser.error("--pins and --pins-of go together")
if (args.layer_list == "comparison") != bool(args.layers_against):
    parser.error("--layers-against goes with --layer-list comparison, and only there")
period, lookup_budget, table_budget, output_budget = args.core
MODES = {"func": (period, 2500.0), "shift": (10000.0, 10000.0)}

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


def edge_place(pin, width, height):
    """The edge that the pin's first shape touches, its layer and its span along that edge."""
    layer, (left, bottom, right, top) = pin["shapes"][0]
    for edge, touches, span in (("west", left, (bottom, top)), ("east", right - width, (bottom, top)),
                                ("south", bottom, (left, right)), ("north", top - height, (left, right))):
        if same(touches, 0):
            return edge, layer, span
    return None, layer, None


def edge_order(places, edge):
    return [name for name, place in sorted(places.items(), key=lambda item: item[1][2] or (0, 0)) if place[0] == edge]


def reserve_figures(text):
    return sorted({float(match[1] or match[2] or 0) for match in RESERVE_FIGURE.finditer(text)})


def run_sta(name, script, hide=()):
    status, lines = handoff_sta.run(name, script, args.work, args.threads, args.timeout, hide)
    if status is None:
        check(False, f"OpenSTA session {name} ends within {args.timeout} s")
    else:
        check(status == 0, f"OpenSTA session {name} ends normally (exit {status})")
    return lines


def reported(lines, tag):
    return [line.split()[1:] for line in lines if line.startswith(tag + " ")]


args.work.mkdir(parents=True, exist_ok=True)
views = args.views
if args.hide is None:
    try:
        args.hide = [handoff_sta.installation("signoff")]
    except FileNotFoundError as error:
        check(False, f"the sign-off installation is found, to be hidden from the constraints ({error})")
        sys.exit(1)
level = args.level.upper() if re.fullmatch(r"a\d+", args.level) else args.level
print(f"hand-off of {level} from {args.layout}")

# files
names = [f"plu.{kind}" for kind in LAYOUT] + ["plu.lef", "plu_spares.csv", "plu_layers.txt"]
names += [f"plu_{mode}.sdc" for mode in MODES] + [f"plu_{corner}.lib" for corner in CORNERS]
missing = [name for name in names if not (views / name).is_file() or (views / name).stat().st_size == 0]
if not check(not missing, f"every view is there and not empty{': missing ' + some(missing) if missing else ''}"):
    sys.exit(1)
changed = [f"plu.{kind}" for kind in LAYOUT
           if not (args.layout / f"6_final.{kind}").is_file()
           or not filecmp.cmp(views / f"plu.{kind}", args.layout / f"6_final.{kind}", shallow=False)]
check(not changed, f"the database, DEF, netlist, SPEF and GDS equal the layout's"
      + (f": not {some(changed)}" if changed else ""))

die, def_ports = read_def(views / "plu.def")
signals = {name: direction for name, (direction, use) in def_ports.items() if use not in SUPPLIES.values()}
buses = {name.split("[")[0] for name in signals if "[" in name}
width, height = die[2] - die[0], die[3] - die[1]
print(f"routed layout: die {width:.3f} x {height:.3f} um, {len(signals)} signal ports")
check(same(width, args.die[0]) and same(height, args.die[1]),
      f"the die is the level's {args.die[0]:g} x {args.die[1]:g} um")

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

# pins against the base's abstract
if args.pins == "same":
    reference_size, reference_pins, reference_obstructions = read_lef(args.pins_of)
    mine = {name: (pin["direction"], pin["use"], sorted(pin["shapes"])) for name, pin in pins.items()}
    theirs = {name: (pin["direction"], pin["use"], sorted(pin["shapes"])) for name, pin in reference_pins.items()}
    differ = [name for name in set(mine) | set(theirs) if mine.get(name) != theirs.get(name)]
    check(size == reference_size and not differ and sorted(obstructions) == sorted(reference_obstructions),
          f"the LEF's size, pins and obstructions are those of {args.pins_of}" + (f": not {some(differ)}" if differ else ""))
elif args.pins == "edges":
    reference_size, reference_pins, reference_obstructions = read_lef(args.pins_of)
    placed = {name: edge_place(pin, width, height) for name, pin in lef_signals.items() if pin["shapes"]}
    reference = {name: edge_place(pin, *reference_size) for name, pin in reference_pins.items()
                 if pin["use"] not in SUPPLIES.values() and pin["shapes"]}
    moved = [name for name, (edge, layer, span) in reference.items() if placed.get(name, (None, None))[:2] != (edge, layer)]
    check(not moved, f"every signal pin keeps its edge and layer in {args.pins_of}" + (f": not {some(moved)}" if moved else ""))
    for edge in sorted({edge for edge, layer, span in reference.values() if edge}):
        mine, theirs = edge_order(placed, edge), edge_order(reference, edge)
        first = next((index for index, (a, b) in enumerate(zip(mine, theirs)) if a != b), min(len(mine), len(theirs)))
        check(mine == theirs, f"the {len(theirs)} pins of the {edge} edge keep the order of {args.pins_of}"
              + (f": pin {first} is {(mine + ['none'])[first]}, not {(theirs + ['none'])[first]}" if mine != theirs else ""))
    shifted = [name for name, (edge, layer, span) in reference.items() if edge in ("north", "south")
               and not (placed.get(name, (None,))[0] == edge and same(placed[name][2][0], span[0])
                        and same(placed[name][2][1], span[1]))]
    check(not shifted, f"the north and south pins keep their x positions in {args.pins_of}"
          + (f": not {some(shifted)}" if shifted else ""))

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
libraries = handoff_sta.libraries(args.platform, "TT", args.work)
netlist = f"""{libraries}
read_verilog {views / 'plu.v'}
link_design plu
read_spef {views / 'plu.spef'}
"""
with open(views / "plu_spares.csv") as source:
    spares = list(csv.DictReader(source))
with open(args.spares) as source:
    listed_spares = {row["name"]: row for row in csv.DictReader(source)}
netlist_queries = f"""
foreach port [get_ports *] {{
  puts "port [get_name $port] [get_property $port direction]"
}}
puts "srams [llength [get_cells -quiet -filter "ref_name == {SRAM}"]]"
foreach name [list {tcl_list(row['name'] for row in spares)}] {{
  set cell [get_cells -quiet $name]
  puts "spare $name [expr {{[llength $cell] ? [get_property $cell ref_name] : "none"}}]"
}}
with_output_to_variable annotation {{ report_parasitic_annotation -report_unannotated }}
foreach line [split $annotation "\\n"] {{
  if {{[regexp {{^\\s+(\\S+/\\S+)$}} $line -> name]}} {{
    set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"]
    puts "unannotated $name [llength $loads]"
  }}
}}
"""

# The reserve is set once to the level's value, and the comment above it names
# that value and its reason. No comment names another reserve.
sdc_lines = (views / "plu_func.sdc").read_text().splitlines()
settings = [(index, line.split()[2]) for index, line in enumerate(sdc_lines)
            if re.fullmatch(r"set lookup_ready_reserve \S+", line.strip())]
check([number(value) for index, value in settings] == [args.reserve],
      f"plu_func.sdc sets lookup_ready_reserve once, to the level's {args.reserve:g} ps"
      f" (found {', '.join(value for index, value in settings) or 'none'})")
reserve = number(settings[0][1]) if len(settings) == 1 and number(settings[0][1]) is not None else args.reserve
note = []
for line in reversed(sdc_lines[:settings[0][0]] if settings else []):
    if not line.startswith("#"):
        break
    note.insert(0, line.lstrip("#").strip())
note = " ".join(note)
named = reserve_figures(note)
check(named == [reserve], f"the comment on lookup_ready_reserve in plu_func.sdc names its value of {reserve:g} ps"
      f" (it names {', '.join(f'{figure:g} ps' for figure in named) or 'none'}: '{note}')")
check(bool(REASON.search(note)), f"the comment on lookup_ready_reserve in plu_func.sdc gives its reason"
      f" with because, since or so ('{note}')")
comments, block = [], []
for line in sdc_lines + [""]:
    if line.startswith("#"):
        block.append(line.lstrip("#").strip())
    elif block:
        comments.append(" ".join(block))
        block = []
stray = [sentence for comment in comments for sentence in re.split(r"(?<=[.;])\s+", comment)
         if "reserve" in sentence and set(reserve_figures(sentence)) - {reserve}]
check(not stray, f"no comment of plu_func.sdc names a reserve other than {reserve:g} ps" + (f": '{stray[0]}'" if stray else ""))

# Each mode's constraints must stand alone: read with the sign-off installation
# hidden, every object known, every endpoint and port timed, and the port delays
# counted from a register at the mean clock arrival.
for mode, periods in MODES.items():
    sdc = views / f"plu_{mode}.sdc"
    text = sdc.read_text()
    helper = sorted({match.strip() for match in HELPER.findall(text)})
    check(not helper, f"plu_{mode}.sdc stands alone{': it holds ' + some(helper) if helper else ''}")
    references = dict((clock, pin) for clock, pin in re.findall(
        r"-clock (\w+) -reference_pin \[get_pins \{([^}]*)\}\]", text))
    check(sorted(references) == sorted(CLOCKS),
          f"plu_{mode}.sdc names a reference register for {' and '.join(CLOCKS)} (found {some(references)})")
    script = netlist + (netlist_queries if mode == "func" else "") + f"""
foreach folder [list {tcl_list(args.hide)}] {{
  puts "hidden $folder [llength [glob -nocomplain -directory $folder *]]"
}}
puts "sdc begin"
if {{[catch {{read_sdc {sdc}}} message]}} {{ puts "error $message" }}
puts "sdc end"
puts "clocks [lsort [lmap clock [all_clocks] {{get_name $clock}}]]"
puts "periods [lmap name {{{' '.join(CLOCKS)}}} {{get_property [get_clocks $name] period}}]"
foreach port [get_ports *] {{
  puts "timed [get_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}}
foreach clock {{{' '.join(CLOCKS)}}} {{
  set sum 0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {{
    set cell [get_cells -of_objects $pin]
    if {{[get_property $cell is_macro] || [get_property $cell is_memory]}} continue
    set sum [expr {{$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}}]
    incr count
  }}
  puts "mean $clock $count [expr {{$count ? $sum / $count : "none"}}]"
}}
foreach {{clock name}} [list {tcl_list(word for pair in sorted(references.items()) for word in pair)}] {{
  set pin [get_pins -quiet $name]
  if {{[llength $pin] == 1}} {{
    puts "reference $clock [expr {{([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}}]"
  }} else {{
    puts "reference $clock none"
  }}
}}
sta::redirect_string_begin
report_checks -to [get_ports lookup_ready] -path_delay max -digits 2
set report [sta::redirect_string_end]
if {{[regexp {{(-?[0-9.]+)\\s+\\S+\\s+output external delay}} $report -> delay]}} {{
  puts "lookup_ready $delay"
}}
foreach name [list {tcl_list(name for names in BUDGET_PORTS.values() for name in names)}] {{
  sta::redirect_string_begin
  report_checks -through [get_ports $name] -path_delay max -digits 2
  set report [sta::redirect_string_end]
  if {{[regexp {{(-?[0-9.]+)\\s+\\S+\\s+(?:[v^]\\s+)?(?:in|out)put external delay}} $report -> delay]}} {{
    puts "budget $name $delay"
  }}
}}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [sta::redirect_string_end]
foreach line [split $report "\n"] {{
  if {{[string trim $line] ne ""}} {{ puts "setup_check $line" }}
}}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
"""
    lines = run_sta(mode, script, args.hide)
    begin, end = (lines.index(marker) if marker in lines else len(lines) for marker in ("sdc begin", "sdc end"))
    errors = [line for line in lines if line.startswith("Error") or line.startswith("error ")]
    warnings = [line for line in lines[:begin] if line.startswith("Warning") and ("plu." in line or "plu_" in line)
                and not PHYSICAL_ONLY.search(line)]
    warnings += [line for line in lines[begin:end] if line.startswith("Warning")]
    seen = {words[0]: words[1] for words in reported(lines, "hidden") if len(words) == 2}
    check(len(seen) == len(args.hide) and set(seen.values()) == {"0"},
          f"the session of plu_{mode}.sdc sees nothing of {some(map(str, args.hide))}"
          f" (entries: {some(f'{name} {count}' for name, count in seen.items()) or 'none reported'})")
    check(begin < end < len(lines), f"OpenSTA reaches the end of plu_{mode}.sdc")
    check(not errors, f"OpenSTA links plu.v and reads plu.spef and plu_{mode}.sdc without error"
          + (f": {errors[0]}" if errors else ""))
    check(not warnings, f"nor with a warning on plu_{mode}.sdc or the netlist" + (f": {warnings[0]}" if warnings else ""))
    problems = [line[len("setup_check "):] for line in lines if line.startswith("setup_check ")]
    headlines = [line.strip() for line in problems if line.startswith("Warning") or line.startswith("Error")]
    check(not problems, f"OpenSTA's check_setup finds no unconstrained endpoint, unclocked register, clock on clock"
          f" or loop with plu_{mode}.sdc" + (f": {'; '.join(headlines) or problems[0]}" if problems else ""))
    clocks = (reported(lines, "clocks") or [[]])[0]
    found = [number(value) for value in (reported(lines, "periods") or [[]])[0]]
    check(clocks == sorted(CLOCKS) and found == list(periods),
          f"plu_{mode}.sdc clocks {' and '.join(CLOCKS)} at {' and '.join(f'{value:g}' for value in periods)} ps"
          f" (found {', '.join(clocks)} at {', '.join(f'{value:g}' for value in found if value is not None)})")
    timed = {words[0]: words[1:] for words in reported(lines, "timed") if len(words) == 3}
    for side, column in (("max", 0), ("min", 1)):
        untimed = [name for name in signals if name not in UNTIMED[side]
                   and number(timed.get(name, ["INF", "INF"])[column]) is None]
        check(not untimed, f"plu_{mode}.sdc times every port for {'setup' if side == 'max' else 'hold'}"
              + (f": not {some(untimed)}" if untimed else ""))
    means = {words[0]: number(words[2]) for words in reported(lines, "mean") if len(words) == 3}
    own = {words[0]: number(words[1]) for words in reported(lines, "reference") if len(words) == 2}
    for clock in CLOCKS:
        mean, arrival = means.get(clock), own.get(clock)
        close = mean is not None and arrival is not None and abs(arrival - mean) <= REFERENCE_TOLERANCE
        figures = "none" if mean is None or arrival is None else f"register {arrival:.1f} ps, mean {mean:.1f} ps"
        check(close, f"the {clock} reference register of plu_{mode}.sdc is within {REFERENCE_TOLERANCE:g} ps of the mean"
              f" arrival at TT ({figures})")
    if mode == "func":
        delay = [number(words[0]) for words in reported(lines, "lookup_ready")]
        expected = output_budget + args.reserve
        check(delay == [-expected], f"plu_func.sdc times lookup_ready with {expected:g} ps outside the block, "
              f"the reserve of {args.reserve:g} ps included (found {some(map(str, delay))})")
        budgets = dict(zip(BUDGET_PORTS, (lookup_budget, table_budget, -output_budget)))
        found = {words[0]: number(words[1]) for words in reported(lines, "budget") if len(words) == 2}
        wrong = [f"{name} {found.get(name, 'none')}" for group, names in BUDGET_PORTS.items() for name in names
                 if found.get(name) != budgets[group]]
        listed = [f"{group} with {abs(budget):g} ps" for group, budget in budgets.items()]
        check(not wrong, f"plu_func.sdc times {', '.join(listed[:-1])} and {listed[-1]} outside the block"
              + (f": not {some(wrong)}" if wrong else ""))
    slack = {words[1]: words[2] for words in reported(lines, "worst") if len(words) == 3}
    print(f"note  worst slack at TT with plu_{mode}.sdc: setup {slack.get('max')} ps, hold {slack.get('min')} ps")
    if mode != "func":
        continue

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
    masters = {words[0]: words[1] for words in reported(lines, "spare")}

# functional timing at the slow and the fast corner, for the record
for corner in ("SS", "FF"):
    script = handoff_sta.libraries(args.platform, corner, args.work / corner) + f"""
read_verilog {views / 'plu.v'}
link_design plu
read_spef {views / 'plu.spef'}
if {{[catch {{read_sdc {views / 'plu_func.sdc'}}} message]}} {{ puts "error $message" }}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "lookup_ready [format %.1f [get_property [get_ports lookup_ready] slack_max]]"
"""
    lines = run_sta(f"func_{corner}", script, args.hide)
    errors = [line for line in lines if line.startswith("Error") or line.startswith("error ")]
    check(not errors, f"OpenSTA reads plu_func.sdc at {corner} without error" + (f": {errors[0]}" if errors else ""))
    slack = {words[1]: words[2] for words in reported(lines, "worst") if len(words) == 3}
    ready = (reported(lines, "lookup_ready") or [["none"]])[0][0]
    print(f"note  worst slack at {corner} with plu_func.sdc: setup {slack.get('max')} ps, hold {slack.get('min')} ps,"
          f" lookup_ready {ready} ps")

# spare map
lost = set(listed_spares) ^ {row["name"] for row in spares}
check(len(spares) == len(listed_spares) and not lost,
      f"the spare map lists the {len(listed_spares)} spare cells of {args.spares.name}{': not ' + some(lost) if lost else ''}")
wrong = [row["name"] for row in spares if masters.get(row["name"]) != row["master"]]
check(not wrong, f"every spare cell is in plu.v with its master{': not ' + some(wrong) if wrong else ''}")
outside = [row["name"] for row in spares
           if number(row["x"]) is None or number(row["y"]) is None
           or not (0 <= float(row["x"]) <= width and 0 <= float(row["y"]) <= height)]
check(not outside, f"every spare cell lies inside the die{': not ' + some(outside) if outside else ''}")
differ = [row["name"] for row in spares if row["name"] in listed_spares
          and (row["clock"], row["change"]) != (listed_spares[row["name"]]["clock"],
                                                listed_spares[row["name"]].get("change", "unused"))]
check(not differ, f"every spare cell has the clock and change of {args.spares.name}"
      + (f": not {some(differ)}" if differ else ""))
used = sorted({row["change"] for row in spares} - {"unused"})
print(f"note  {sum(row['change'] != 'unused' for row in spares)} spare cells used" + (f", by {some(used)}" if used else ""))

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

# layer list
listing = (views / "plu_layers.txt").read_text().splitlines()
rows = [line.split() for line in listing if line.strip() and not line.startswith("#")]
if args.layer_list == "gds":
    header, rows = (rows[0] if rows else []), rows[1:]
    listed = {(int(row[0]), int(row[1])): int(row[3]) for row in rows if len(row) == 4 and all(
        word.isdigit() for word in (row[0], row[1], row[3]))}
    check(header == ["layer", "datatype", "name", "shapes"] and len(listed) == len(rows),
          f"every line of plu_layers.txt reads as layer, datatype, name and shapes")
    drawn = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if shapes:
            drawn[(info.layer, info.datatype)] = shapes
    differ = [f"{layer}/{datatype}" for layer, datatype in set(drawn) | set(listed)
              if drawn.get((layer, datatype)) != listed.get((layer, datatype))]
    check(not differ, f"plu_layers.txt lists the {len(drawn)} layers of the GDS with their shapes"
          + (f": not {some(differ)}" if differ else ""))
else:
    # The first line is the comparison's command, which names the two layouts in the order base, revision.
    command = listing[0].lstrip("#").split() if listing and listing[0].startswith("#") else []
    compared = [Path(word) for word in command if word.endswith(".gds")]
    expected = [args.layers_against, args.layout / "6_final.gds"]
    matched = (bool(command) and command[0].endswith("compare_layers.py") and len(compared) == 2
               and all(a.is_file() and b.is_file() and a.samefile(b) for a, b in zip(compared, expected)))
    check(matched, f"plu_layers.txt compares {expected[0]} with {expected[1]}"
          + ("" if matched else f" (its command compares {' with '.join(map(str, compared)) or 'nothing'})"))
    odd = [" ".join(row) for row in rows if len(row) != 7 or row[3] not in ("base", "free")]
    base = [row[0] for row in rows if len(row) == 7 and row[3] == "base"]
    check(not odd, "every line of plu_layers.txt reads as a layer of the base-layer comparison"
          + (f": not {odd[0]}" if odd else ""))
    check(not base, f"plu_layers.txt lists {len(rows)} layers that differ from {args.layers_against},"
          f" none of them a base layer" + (f": {some(base)} differ" if base else ""))

print(f"{len(failures)} failed" if failures else "every check passed")
sys.exit(1 if failures else 0)
