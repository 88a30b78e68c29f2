import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SOURCE = re.compile(r"^source \[file join \[file dirname \[info script\]\] (\S+)\]$", re.M)
DEFAULT_LIST = re.compile(r"^foreach \{name value\} \{([^}]*)\} \{\n  if \{!\[info exists \$name\]\} \{\n"
                          r"    set \$name \$value\n  \}\n\}\n", re.M)
DEFAULT = re.compile(r"^if \{!\[info exists (\w+)\]\} \{\n  set \1 (\S+)\n\}\n", re.M)

parser = argparse.ArgumentParser(description="Writes a mode's constraints without the sign-off helper, "
                                 "as the helper resolved them on a routed layout.")
parser.add_argument("mode_sdc", type=Path, help="the mode's constraints, with the files that they source")
parser.add_argument("--resolved", type=Path, required=True, help="reference registers and scan clocks of the layout")
parser.add_argument("--reserve", help="lookup_ready_reserve in ps, for the functional mode")
parser.add_argument("--reserve-note", help="the comment written above the reserve, with its reason")
parser.add_argument("--level", required=True, help="a0, a1, plu_1200 or plu_compact")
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


def inline(path, sources):
    # files sourced beside the constraints are written in where they are sourced
    sources.append(path)
    text = path.read_text()
    for match in reversed(list(SOURCE.finditer(text))):
        inner = inline(path.parent / match[1], sources).rstrip("\n")
        if match.start() > 1 and text[match.start() - 2] != "\n":
            inner = "\n" + inner
        text = text[:match.start()] + inner + text[match.end():]
    return text


def drop(text, match):
    # A default block goes with the comment above it. Of two or more comment
    # lines the first is the group's label and stays.
    comment = re.search(r"(?:^#[^\n]*\n)+\Z", text[:match.start()], flags=re.M)
    start = match.start()
    if comment:
        lines = comment[0].splitlines(keepends=True)
        start = comment.start() + (len(lines[0]) if len(lines) > 1 else 0)
    return text[:start] + text[match.end():]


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

sources = []
text = inline(args.mode_sdc, sources)

# port delays against the reference registers
text = substitute(text, r"^source /opt/signoff/sdc\.tcl\n", "", "source of the sign-off helper")
variables = {}
for variable, clock in re.findall(r"^set (\w+) \[at_mean_arrival (\w+)\]$", text, flags=re.M):
    if clock not in references or len(arrivals[clock]) != 3:
        fail(f"the layout gives no reference register and three arrivals for {clock}")
    figures = ", ".join(f"{corner} {mean:.1f}/{own:.1f}" for corner, mean, own in arrivals[clock])
    resolved = (f"# {clock}: mean arrival and the reference register's own (ps), {figures}\n"
                f"set {variable} [list -clock {clock} -reference_pin [get_pins {{{references[clock]}}}]]")
    text = substitute(text, rf"^set {variable} \[at_mean_arrival {clock}\]$", resolved, f"the {clock} reference")
    variables[clock] = variable
if set(variables) != set(references):
    fail(f"the constraints take references for {sorted(variables)}, the layout gives {sorted(references)}")

# scan ports by their resolved clock
start, end = braced_block(text, "proc chain_clock {port} {")
text = text[:start] + text[end:].lstrip("\n")
start, end = braced_block(text, "foreach port [get_ports {scan_in[*] scan_out[*]}] {")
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
text = text[:start] + "\n".join(lines) + text[end:]

# clocks of the routed layout
text = substitute(text, r"^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n"
                        r"  set_propagated_clock \[all_clocks\]\n\}$",
                  "set_propagated_clock [all_clocks]", "the propagated clock")

# lookup_ready reserve of the level
# The comment above the default speaks for A0, so the level's own replaces it.
for value in re.findall(r"^set lookup_ready_reserve (\S+)\n", text, flags=re.M):
    if args.reserve is None or float(value) != float(args.reserve):
        fail(f"the constraints set lookup_ready_reserve to {value}, and the level's reserve is {args.reserve}")
for match in reversed(list(re.finditer(r"^set lookup_ready_reserve \S+\n", text, flags=re.M))):
    text = drop(text, match)
if re.search(r"lookup_ready_reserve", text):
    if args.reserve is None or not args.reserve_note:
        fail("the constraints keep a lookup_ready reserve, and no --reserve with a --reserve-note is given")
    text = substitute(text, r"^(?:#[^\n]*\n)*if \{!\[info exists lookup_ready_reserve\]\} \{\n"
                            r"  set lookup_ready_reserve \d+\n\}$",
                      f"# {args.reserve_note}\nset lookup_ready_reserve {args.reserve}", "the lookup_ready reserve")

# Period and budgets are written as numbers. A default kept as Tcl would take
# the value of a variable of the same name in the reader's session.
defaults = {}
for match in reversed(list(DEFAULT_LIST.finditer(text))):
    words = match[1].split()
    defaults.update(zip(words[::2], words[1::2]))
    text = drop(text, match)
for match in reversed(list(DEFAULT.finditer(text))):
    defaults.setdefault(match[1], match[2])
    text = drop(text, match)
values = dict(defaults)
for name in defaults:
    given = re.findall(rf"^set {name} (.*)\n", text, flags=re.M)
    if len(given) > 1 or (given and not re.fullmatch(r"-?\d+(\.\d+)?", given[0])):
        fail(f"{name} is set as {', '.join(given)}, where one number is expected")
    if given:
        values[name] = given[0]
        text = re.sub(rf"^set {name} \S+\n", "", text, flags=re.M)
for name, value in values.items():
    text = re.sub(rf"\${name}\b", value, text)
text = re.sub(r"\n{3,}", "\n\n", text)

names = [str(path) for path in sources]
listed = names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]
level = args.level.upper() if re.fullmatch(r"a\d+", args.level) else args.level
header = f"# written by {args.command} from {listed}, with the references of the routed {level}\n"
text = header + text

left = [pattern for pattern in (r"^\s*source\b", r"/opt/signoff", r"at_mean_arrival", r"mean_clock_arrival",
                                r"chain_clock", r"info script", r"info exists", r"clock_tree_built", r"^\s*proc\b",
                                r"\bsta::", *(rf"\${name}\b" for name in values))
        if re.search(pattern, text, flags=re.M)]
if left:
    fail(f"the result still holds {', '.join(left)}")
args.output.write_text(text)
