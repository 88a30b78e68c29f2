import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser(description="Writes a mode's constraints without the sign-off helper, "
                                 "as the helper resolved them on a routed layout.")
parser.add_argument("mode_sdc", type=Path)
parser.add_argument("--common", type=Path, required=True)
parser.add_argument("--resolved", type=Path, required=True, help="reference registers and scan clocks of the layout")
parser.add_argument("--reserve", help="lookup_ready_reserve in ps, for the functional mode")
parser.add_argument("--revision", required=True)
parser.add_argument("--command", required=True, help="the command that writes the file, for its first line")
parser.add_argument("-o", "--output", type=Path, required=True)
args = parser.parse_args()


def fail(text):
    sys.exit(f"handoff_sdc: {args.mode_sdc.name}: {text}")


def substitute(text, pattern, replacement, what, count=1):
    result, found = re.subn(pattern, lambda match: replacement, text, flags=re.M)
    if found != count:
        fail(f"{what} found {found} times, expected {count}")
    return result


def braced_block(text, header):
    # the block that opens with the last brace of the header line
    start = text.find(header)
    if start < 0 or text.find(header, start + 1) >= 0:
        fail(f"'{header}' is not there exactly once")
    line_end = text.index("\n", start)
    depth = 0
    for index in range(text.rindex("{", start, line_end), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return start, index + 1
    fail(f"the block of '{header}' never closes")


# layout's references
references, arrivals, scan_ports = {}, defaultdict(list), []
for number, line in enumerate(args.resolved.read_text().splitlines(), 1):
    words = line.split()
    if len(words) == 3 and words[0] == "reference":
        references[words[1]] = words[2]
    elif len(words) == 5 and words[0] == "arrival":
        arrivals[words[1]].append((words[2].upper(), float(words[3]), float(words[4])))
    elif len(words) == 5 and words[0] == "scan" and words[2] in ("input", "output"):
        scan_ports.append(tuple(words[1:]))
    else:
        fail(f"{args.resolved}:{number} is not understood: {line}")
if not scan_ports:
    fail(f"{args.resolved} lists no scan port")

common = args.common.read_text()
text = args.mode_sdc.read_text()

# port delays against the reference registers
common = substitute(common, r"^source /opt/signoff/sdc\.tcl\n", "", "source of the sign-off helper")
variables = {}
for variable, clock in re.findall(r"^set (\w+) \[at_mean_arrival (\w+)\]$", common, flags=re.M):
    if clock not in references or len(arrivals[clock]) != 3:
        fail(f"the layout gives no reference register and three arrivals for {clock}")
    figures = ", ".join(f"{corner} {mean:.1f}/{own:.1f}" for corner, mean, own in arrivals[clock])
    resolved = (f"# {clock}: mean arrival and the reference register's own (ps), {figures}\n"
                f"set {variable} [list -clock {clock} -reference_pin [get_pins {{{references[clock]}}}]]")
    common = substitute(common, rf"^set {variable} \[at_mean_arrival {clock}\]$", resolved, f"the {clock} reference")
    variables[clock] = variable
if set(variables) != set(references):
    fail(f"the constraints take references for {sorted(variables)}, the layout gives {sorted(references)}")

# scan ports by their resolved clock
start, end = braced_block(common, "proc chain_clock {port} {")
common = common[:start] + common[end:].lstrip("\n")
start, end = braced_block(common, "foreach port [get_ports {scan_in[*] scan_out[*]}] {")
groups = defaultdict(list)
for port, direction, clock, budget in scan_ports:
    if clock not in variables:
        fail(f"{port} is timed on {clock}, which has no reference register")
    groups[(direction, clock, budget)].append(port)
lines = []
for (direction, clock, budget), ports in sorted(groups.items()):
    command = "set_input_delay" if direction == "input" else "set_output_delay"
    names = " ".join(sorted(ports, key=lambda name: int(re.search(r"\d+", name)[0])))
    lines.append(f"{command} {{*}}${variables[clock]} -max {budget} [get_ports {{{names}}}]")
    lines.append(f"{command} {{*}}${variables[clock]} -min 0 [get_ports {{{names}}}]")
common = common[:start] + "\n".join(lines) + common[end:]

# clocks of the routed layout
text = substitute(text, r"^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n"
                        r"  set_propagated_clock \[all_clocks\]\n\}$",
                  "set_propagated_clock [all_clocks]", "the propagated clock")

# A1 reserve
if re.search(r"lookup_ready_reserve", text):
    if args.reserve is None:
        fail("the constraints keep a lookup_ready reserve, and no --reserve is given")
    text = substitute(text, r"^if \{!\[info exists lookup_ready_reserve\]\} \{\n  set lookup_ready_reserve \d+\n\}$",
                      f"set lookup_ready_reserve {args.reserve}", "the lookup_ready reserve")

text = substitute(text, r"^source \[file join \[file dirname \[info script\]\] plu_common\.sdc\]$",
                  common.rstrip("\n"), "the source of plu_common.sdc")
header = (f"# written by {args.command} from {args.mode_sdc} and {args.common}, "
          f"with the references of the routed {args.revision.upper()}\n")
text = header + text

left = [pattern for pattern in (r"^\s*source\b", r"/opt/signoff", r"at_mean_arrival", r"mean_clock_arrival",
                                r"chain_clock", r"info script", r"clock_tree_built", r"^\s*proc\b", r"\bsta::")
        if re.search(pattern, text, flags=re.M)]
if left:
    fail(f"the result still holds {', '.join(left)}")
args.output.write_text(text)
