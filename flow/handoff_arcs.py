import argparse
import csv
import math
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import handoff_liberty
import handoff_sta
from handoff_sta import number, tcl_list

CORNERS = ("SS", "TT", "FF")
# port groups: name, clock, direction, pattern
GROUPS = (
    ("lookup inputs", "clk", "input", r"lookup_valid|lookup_mask\[\d+\]|lookup_index\[\d+\]"),
    ("table inputs", "clk", "input", r"table_valid|table_addr\[\d+\]|table_data\[\d+\]"),
    ("AHB inputs", "hclk", "input", r"hresetn|hsel|haddr\[\d+\]|htrans\[\d+\]|hwrite|hsize\[\d+\]|hwdata\[\d+\]|hready"),
    ("lookup_ready", "clk", "output", r"lookup_ready"),
    ("result_*", "clk", "output", r"result_valid|result_data\[\d+\]"),
    ("table_ready", "clk", "output", r"table_ready"),
    ("hrdata/hreadyout/hresp", "hclk", "output", r"hrdata\[\d+\]|hreadyout|hresp"),
)
ARCS = {"input": ("setup", "hold"), "output": ("late", "early")}
TIMING_TYPES = {"setup": "setup_rising", "hold": "hold_rising", "late": "rising_edge", "early": "rising_edge"}
TABLES = {"input": {"rise": "rise_constraint", "fall": "fall_constraint"},
          "output": {"rise": "cell_rise", "fall": "cell_fall"}}

parser = argparse.ArgumentParser(description="Compares the port arcs of the timing models with the block's own "
                                 "timing of the same paths on its parasitics.")
parser.add_argument("views", type=Path, help="folder with the views")
parser.add_argument("--platform", type=Path, required=True)
parser.add_argument("--work", type=Path, required=True, help="folder for the OpenSTA scripts and logs")
parser.add_argument("--csv", type=Path, required=True, help="every arc, model against flat")
parser.add_argument("--threads", type=int, default=2, help="OpenSTA sessions at a time, one thread each")
parser.add_argument("--timeout", type=int, default=1800, help="seconds for each OpenSTA session")
args = parser.parse_args()


def fail(text):
    sys.exit(f"handoff_arcs: {text}")


def session(name, script):
    status, lines = handoff_sta.run(name, script, args.work, 1, args.timeout)
    if status != 0:
        fail(f"OpenSTA session {name} {'timed out' if status is None else f'ended with exit {status}'}"
             f" (see {args.work / name}.log)")
    errors = [line for line in lines if line.startswith("Error") or line.startswith("error ")]
    if errors:
        fail(f"OpenSTA session {name}: {errors[0]}")
    return lines


# constraints that the comparison keeps: clocks, case analysis, derates, driver and load
sdc = (args.views / "plu_func.sdc").read_text()
periods = {name: float(period) for period, name in
           re.findall(r"^create_clock -name \w+ -period ([\d.]+) \[get_ports (\w+)\]$", sdc, flags=re.M)}
derates = re.findall(r"^set_timing_derate .*$", sdc, flags=re.M)
cases = re.findall(r"^set_case_analysis .*$", sdc, flags=re.M)
loads = re.findall(r"^set_load ([\d.]+) \[all_outputs\]$", sdc, flags=re.M)
if sorted(periods) != ["clk", "hclk"] or not derates or len(loads) != 1:
    fail(f"plu_func.sdc gives clocks {sorted(periods)}, {len(derates)} derates and {len(loads)} output loads")
load = float(loads[0])

args.work.mkdir(parents=True, exist_ok=True)
netlist = {corner: handoff_sta.libraries(args.platform, corner, args.work / corner) + f"""
read_verilog {args.views / 'plu.v'}
link_design plu
read_spef {args.views / 'plu.spef'}
""" for corner in CORNERS}
models = {}
for corner in CORNERS:
    try:
        models[corner] = handoff_liberty.timing_arcs((args.views / f"plu_{corner}.lib").read_text(), "plu")
    except (ValueError, KeyError, IndexError) as error:
        fail(f"plu_{corner}.lib: {error}")

ports = {}
for name in models["TT"]:
    for group, clock, direction, pattern in GROUPS:
        if re.fullmatch(pattern, name):
            ports[name] = (group, clock, direction)
empty = [group for group, *rest in GROUPS if group not in {value[0] for value in ports.values()}]
if empty:
    fail(f"no model pin in the groups {', '.join(empty)}")
inputs = sorted(name for name, (group, clock, direction) in ports.items() if direction == "input")

# each port's arcs in every model, on its group's clock; a port without any reaches no register
tables, unused = {}, set()
for corner in CORNERS:
    for name, (group, clock, direction) in sorted(ports.items()):
        found = models[corner].get(name, [])
        others = sorted({arc["related_pin"] for arc in found} - {clock})
        if others:
            fail(f"plu_{corner}.lib times {name} against {', '.join(others)} as well as {clock}")
        if not found:
            unused.add(name)
            continue
        for kind in ARCS[direction]:
            chosen = [arc for arc in found if arc["timing_type"] == TIMING_TYPES[kind]
                      and (direction == "input" or arc["early"] == (kind == "early"))]
            if len(chosen) != 1:
                fail(f"plu_{corner}.lib has {len(chosen)} {kind} arcs at {name}")
            for rise_fall, table_name in TABLES[direction].items():
                if table_name not in chosen[0]["tables"]:
                    fail(f"plu_{corner}.lib has no {table_name} in the {kind} arc of {name}")
                tables[(corner, name, kind, rise_fall)] = chosen[0]["tables"][table_name]
partly = sorted(name for name in unused if any(key[1] == name for key in tables))
if partly:
    fail(f"{', '.join(partly[:6])} have arcs in some models only")


# slews at the ports as the constraints' driver gives them
def drive(corner):
    return session(f"drive_{corner}", netlist[corner] + f"""
read_sdc {args.views / 'plu_func.sdc'}
foreach name [list {tcl_list(inputs + ['clk', 'hclk'])}] {{
  set port [get_ports $name]
  puts "slew $name [get_property $port slew_max_rise] [get_property $port slew_max_fall]"
}}
set srams [get_cells -filter "ref_name == {handoff_sta.SRAM}"]
puts "sram from [llength [find_timing_paths -from [all_inputs] -to $srams -path_delay min_max -group_path_count 1]]"
puts "sram to [llength [find_timing_paths -from $srams -to [all_outputs] -path_delay min_max -group_path_count 1]]"
puts "sram registers [llength [find_timing_paths -from $srams -to [all_registers -data_pins] -group_path_count 1]]"
""")


with ThreadPoolExecutor(args.threads) as pool:
    drive_lines = dict(zip(CORNERS, pool.map(drive, CORNERS)))

# The constraints derate the SRAM more than the cells, which the models need
# not carry as long as no port path passes through an SRAM.
through = {words[1]: words[2] for words in (line.split() for line in drive_lines["TT"])
           if len(words) == 3 and words[0] == "sram"}
if sorted(through) != ["from", "registers", "to"] or through["registers"] == "0":
    fail(f"the search for paths through the SRAMs gave no answer, or found none to the registers ({through})")
print(f"port paths through an SRAM: {through['from']} from an input, {through['to']} to an output"
      f" (and {through['registers']} from an SRAM to a register)")

# every arc at the table points nearest the driver's slews and the load
arcs = []
for corner in CORNERS:
    slews = {words[1]: (number(words[2]), number(words[3])) for words in
             (line.split() for line in drive_lines[corner]) if len(words) == 4 and words[0] == "slew"}
    missing = [name for name in inputs + ["clk", "hclk"] if None in slews.get(name, (None,))]
    if missing:
        fail(f"no driver slew at {corner} for {', '.join(missing[:6])}")
    for (table_corner, name, kind, rise_fall), table in tables.items():
        if table_corner != corner:
            continue
        group, clock, direction = ports[name]
        wanted = {"related_pin_transition": slews[clock][0], "input_net_transition": slews[clock][0],
                  "total_output_net_capacitance": load}
        if direction == "input":
            wanted["constrained_pin_transition"] = slews[name][rise_fall == "fall"]
        try:
            value, point = table.at(wanted)
        except KeyError as error:
            fail(f"plu_{corner}.lib, {kind} arc of {name}: {error}")
        clock_slew = point.get("related_pin_transition", point.get("input_net_transition"))
        condition = point.get("constrained_pin_transition", point.get("total_output_net_capacitance"))
        arcs.append({"corner": corner, "group": group, "port": name, "arc": kind, "transition": rise_fall,
                     "clock": clock, "clock_slew": clock_slew, "condition": condition, "model": value})

# Flat timing takes one clock slew and one slew or load a port at a time,
# so the arcs are grouped into passes with conditions that agree.
passes = {corner: [] for corner in CORNERS}
for arc in arcs:
    port_key = (arc["port"], arc["transition"] if arc["arc"] in ("setup", "hold") else "load")
    for number_, conditions in enumerate(passes[arc["corner"]]):
        if conditions.get(arc["clock"], arc["clock_slew"]) == arc["clock_slew"] \
                and conditions.get(port_key, arc["condition"]) == arc["condition"]:
            break
    else:
        passes[arc["corner"]].append({})
        number_ = len(passes[arc["corner"]]) - 1
    passes[arc["corner"]][number_][arc["clock"]] = arc["clock_slew"]
    passes[arc["corner"]][number_][port_key] = arc["condition"]
    arc["pass"] = number_


def flat(corner):
    script = netlist[corner]
    for name, period in periods.items():
        script += f"create_clock -name {name} -period {period:g} [get_ports {name}]\n"
    script += "set_propagated_clock [all_clocks]\n" + "\n".join(cases) + "\n"
    for name, (group, clock, direction) in sorted(ports.items()):
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        script += f"{command} 0 -clock {clock} [get_ports {{{name}}}]\n"
    for number_, conditions in enumerate(passes[corner]):
        for key, value in sorted(conditions.items(), key=str):
            if key in ("clk", "hclk"):
                script += f"set_input_transition {value:g} [get_ports {key}]\n"
            elif key[1] == "load":
                script += f"set_load {value:g} [get_ports {{{key[0]}}}]\n"
            else:
                script += f"set_input_transition -{key[1]} {value:g} [get_ports {{{key[0]}}}]\n"
        for label, setting in (("derated", "\n".join(derates)), ("plain", "unset_timing_derate")):
            script += setting + f"""
foreach name [list {tcl_list(sorted(ports))}] {{
  set port [get_ports $name]
  set slacks {{}}
  foreach property {{slack_max_rise slack_max_fall slack_min_rise slack_min_fall}} {{
    lappend slacks [get_property $port $property]
  }}
  puts "flat {number_} {label} $name $slacks"
}}
"""
    script += f"""
foreach name [list {tcl_list(sorted(unused))}] {{
  puts "paths $name [llength [find_timing_paths -from [get_ports $name] -path_delay min_max]]"
}}
"""
    return session(f"arcs_{corner}", script)


with ThreadPoolExecutor(args.threads) as pool:
    flat_lines = dict(zip(CORNERS, pool.map(flat, CORNERS)))

slacks, paths = {}, {}
for corner in CORNERS:
    for words in (line.split() for line in flat_lines[corner]):
        if len(words) == 8 and words[0] == "flat":
            slacks[(corner, int(words[1]), words[2], words[3])] = [number(word) for word in words[4:]]
        elif len(words) == 3 and words[0] == "paths":
            paths[(corner, words[1])] = int(words[2])

# ports that reach no register have no arc, and the flat timing must find no path from them either
timed = sorted({name for name in unused for corner in CORNERS if paths.get((corner, name)) != 0})
if timed:
    fail(f"the models have no arc at {', '.join(timed[:6])}, from which the flat timing finds paths")

rows = []
for arc in arcs:
    period = periods[arc["clock"]]
    column = {"setup": 0, "late": 0, "hold": 2, "early": 2}[arc["arc"]] + (arc["transition"] == "fall")
    row = dict(arc)
    for label in ("plain", "derated"):
        slack = slacks.get((arc["corner"], arc["pass"], label, arc["port"]), [None] * 4)[column]
        if slack is None:
            fail(f"no {label} flat {arc['arc']} timing of {arc['port']} ({arc['transition']}) at {arc['corner']}")
        row[label] = {"setup": period - slack, "late": period - slack, "hold": -slack, "early": slack}[arc["arc"]]
    sign = -1 if arc["arc"] == "early" else 1
    row["margin"] = sign * (row["derated"] - row["model"])
    rows.append(row)

columns = ["corner", "group", "port", "arc", "transition", "clock", "clock_slew", "condition",
           "model", "plain", "derated", "margin"]
with open(args.csv, "w", newline="") as output:
    writer = csv.writer(output)
    writer.writerow(columns)
    for row in rows:
        writer.writerow([f"{row[key]:.2f}" if isinstance(row[key], float) else row[key] for key in columns])

print(f"model arcs against flat timing of {args.views}, {len(rows)} arcs, "
      f"{sum(len(value) for value in passes.values())} passes")
print("margin: how much the block's own derated timing reads worse than the model (ps); ratio: derated over model")
print(f"{'corner':6} {'group':24} {'arc':6} {'ports':>5} {'model':>8} {'derated':>8} {'margin':>7} {'ratio':>6} "
      f"{'|plain-model|':>13}")
for corner in CORNERS:
    for group, *rest in GROUPS:
        for kind in ("setup", "hold", "late", "early"):
            chosen = [row for row in rows if row["corner"] == corner and row["group"] == group and row["arc"] == kind]
            if not chosen:
                continue
            worst = max(chosen, key=lambda row: row["margin"])
            ratios = [row["derated"] / row["model"] for row in chosen if kind in ("late", "early") and row["model"] > 0]
            ratio = f"{(max(ratios) if kind == 'late' else min(ratios)):.3f}" if ratios else ""
            spread = max(abs(row["plain"] - row["model"]) for row in chosen)
            print(f"{corner:6} {group:24} {kind:6} {len({row['port'] for row in chosen}):5d} {worst['model']:8.1f} "
                  f"{worst['derated']:8.1f} {worst['margin']:7.1f} {ratio:>6} {spread:13.1f}")

# what integration must add, by corner
print()
print("at each corner: worst setup and hold margin of the inputs (ps), extreme ratios of the outputs, and the derates"
      " that cover them")
print(f"{'corner':6} {'setup':>7} {'hold':>7} {'late':>7} {'early':>7} {'derate late':>12} {'derate early':>13}")
for corner in CORNERS:
    chosen = [row for row in rows if row["corner"] == corner]
    setup = max(row["margin"] for row in chosen if row["arc"] == "setup")
    hold = max(row["margin"] for row in chosen if row["arc"] == "hold")
    late = max(row["derated"] / row["model"] for row in chosen if row["arc"] == "late" and row["model"] > 0)
    early = min(row["derated"] / row["model"] for row in chosen if row["arc"] == "early" and row["model"] > 0)
    print(f"{corner:6} {setup:7.1f} {hold:7.1f} {late:7.4f} {early:7.4f} {math.ceil(late * 100) / 100:12.2f} "
          f"{math.floor(early * 100) / 100:13.2f}")

# A model written with the derate follows the derated timing at its outputs,
# and one without it the plain timing.
derated_models = []
for corner in CORNERS:
    shares = sorted(abs((row["model"] - row["plain"]) / (row["derated"] - row["plain"])) for row in rows
                    if row["corner"] == corner and row["arc"] in ("late", "early")
                    and abs(row["derated"] - row["plain"]) >= 1)
    if not shares:
        fail(f"no output arc at {corner} on which the derate moves the timing by 1 ps or more")
    median = shares[len(shares) // 2]
    print(f"plu_{corner}.lib: the output arcs lie a median {median:.2f} of the derate away from the plain timing")
    if median > 0.5:
        derated_models.append(f"plu_{corner}.lib carries a derate (median share {median:.2f})")
if derated_models:
    fail("; ".join(derated_models))
