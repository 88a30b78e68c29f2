import argparse
import fnmatch
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="The flow's named budget paths beside sign-off's slack at the same ends.")
parser.add_argument("--flow", type=Path, required=True, help="folder with the flow's reports/6_final_CORNER.named")
parser.add_argument("--signoff", type=Path, required=True, help="sign-off output folder of the same layout")
parser.add_argument("--mode", default="func")
parser.add_argument("--limit", type=float, nargs=2, default=[25.0, 10.0], metavar=("SETUP", "HOLD"),
                    help="largest difference in ps, setup at SS and hold at FF")
args = parser.parse_args()

ROW_REGISTERS = ["u_grant.bank_row*", "u_grant.bank_enable*", "u_grant.bank_write*"]
GROUPS = {
    "grant loop": (["*"], ["u_grant.pending*"]),
    "lookup_ready beyond its reserve": (["*"], ["lookup_ready"]),
    "crossbar": (["u_banks.g_bank*.read_q*"], ["u_xbar.g_lane*.result_q*"]),
    "table write": (["table_valid", "table_addr*", "table_data*"], ["*"]),
}
for bank in range(16):
    pins = [f"u_banks.g_bank[{bank}].u_sram.u_ram/{pin}*" for pin in ("addr_in", "ce_in", "we_in", "wd_in")]
    GROUPS[f"row path to bank {bank}"] = (ROW_REGISTERS, pins)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns)


def flow_figures(corner):
    path = args.flow / "reports" / f"6_final_{corner}.named"
    figures = {}
    for line in path.read_text().splitlines():
        found = re.match(r"(.+?)\s+(-?\d+\.\d) ps\s", line)
        if not found:
            sys.exit(f"{path}: line not read: {line}")
        figures[found.group(1)] = float(found.group(2))
    return figures


def signoff_figures(corner, side):
    path = args.signoff / "timing" / args.mode / corner.upper() / "sta.tsv"
    ends = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == side:
            ends.append((float(fields[4]) * 1000, fields[5].split("$")[0], fields[6].split("$")[0]))
    if not ends:
        sys.exit(f"{path}: no {side} slack read")
    figures = {}
    for name, (starts, stops) in GROUPS.items():
        slacks = [slack for slack, end, start in ends
                  if matches(start.split("/")[0], starts) and matches(end.split("$")[0], stops)]
        if slacks:
            figures[name] = min(slacks)
    return figures


failed = False
for corner, side, limit in (("ss", "max", args.limit[0]), ("ff", "min", args.limit[1])):
    flow = flow_figures(corner)
    signoff = signoff_figures(corner, side)
    print(f"{'setup' if side == 'max' else 'hold'} at {corner.upper()} (ps)")
    print(f"{'path':34s} {'flow':>8s} {'sign-off':>9s} {'difference':>11s}")
    for name, figure in flow.items():
        if name not in signoff:
            print(f"{name:34s} {figure:8.1f} {'no end':>9s}")
            continue
        difference = figure - signoff[name]
        mark = "" if abs(difference) <= limit else f"  over {limit:.0f} ps"
        failed |= bool(mark)
        print(f"{name:34s} {figure:8.1f} {signoff[name]:9.1f} {difference:11.1f}{mark}")
sys.exit(1 if failed else 0)
