#!/usr/bin/env python3
import subprocess
import sys
from pathlib import Path

here = Path(__file__).resolve().parent
counter = here.parents[1] / "flow" / "a1_count.py"
work = Path(sys.argv[1])
work.mkdir(parents=True, exist_ok=True)
changes = ["--change", "write priority=u_eco_ready.u_gate/B",
           "--change", "write-forced status=u_ctrl.u_slave.u_eco_status.u_gate/B,u_ctrl.u_spare_sync.stage1*/D"]


# A0: the kept gates and the synchronizer tied, and a field of tied spares
def a0_cells(spares):
    cells = [
        "TIEHIx1_ASAP7_75t_L \\u_eco_ready.u_tie  (.H(ready_tie));",
        "AND2x4_ASAP7_75t_SL \\u_eco_ready.u_gate  (.A(ready_early), .B(ready_tie), .Y(lookup_ready));",
        "TIELOx1_ASAP7_75t_L \\u_ctrl.u_slave.u_eco_status.u_tie  (.L(status_tie));",
        "OR2x2_ASAP7_75t_L \\u_ctrl.u_slave.u_eco_status.u_gate  (.A(read_value), .B(status_tie), .Y(read_bit1));",
        "TIELOx1_ASAP7_75t_L _100_ (.L(sync_tie));",
        "DFFHQNx1_ASAP7_75t_L \\u_ctrl.u_spare_sync.stage1$_DFF_P_  (.CLK(hclk), .D(sync_tie), .QN(sync_stage));",
        "INVx1_ASAP7_75t_L _101_ (.A(write_issue_n), .Y(write_issue));",
        "INVx1_ASAP7_75t_L _102_ (.A(mode_busy), .Y(mode_busy_n));",
        "TIEHIx1_ASAP7_75t_L spare_tiehi (.H(spare_hi));",
        "TIELOx1_ASAP7_75t_L spare_tielo (.L(spare_lo));",
    ]
    for index in range(spares):
        cells.append(f"INVx1_ASAP7_75t_L spare_inv{index} (.A(spare_hi));")
        cells.append(f"SDFHx1_ASAP7_75t_L spare_flop{index} (.CLK(clk), .D(spare_lo), .SE(scan_en), .SI(chain{index}), .QN(chain{index + 1}));")
    return cells


# A1: inverter chains of the given lengths into the two kept gates, the first
# fed by a spare flop, and the status chain into the synchronizer too
def a1_cells(spares, ready_length, status_length, extra=None):
    cells = a0_cells(spares)
    taken = 0

    def chain(length, start, end):
        nonlocal taken
        net = start
        for step in range(length):
            target = end if step == length - 1 else f"a1_{taken}"
            name = f"spare_inv{taken}"
            cells[:] = [line for line in cells if not line.startswith(f"INVx1_ASAP7_75t_L {name} ")]
            cells.append(f"INVx1_ASAP7_75t_L {name} (.A({net}), .Y({target}));")
            net = target
            taken += 1

    flop = f"SDFHx1_ASAP7_75t_L spare_flop0 (.CLK(clk), .D(write_issue), .SE(scan_en), .SI(chain0), .QN(chain1));"
    cells[:] = [line for line in cells if not line.startswith("SDFHx1_ASAP7_75t_L spare_flop0 ")] + [flop]
    replace = {".B(ready_tie)": ".B(a1_ready)", ".B(status_tie)": ".B(a1_status)", ".D(sync_tie)": ".D(a1_status)"}
    for before, after in replace.items():
        cells = [line.replace(before, after) for line in cells]
    chain(ready_length - 1, "chain1", "a1_ready")
    chain(status_length, "write_issue", "a1_status")
    if extra:
        cells = [line.replace(*extra) for line in cells]
    return cells


def write(name, cells):
    path = work / name
    path.write_text("module plu (clk, hclk);\n  input clk;\n  input hclk;\n" + "".join(f"  {line}\n" for line in cells) + "endmodule\n")
    return path


cases = [
    ("small changes", a1_cells(80, 6, 4), 0),
    ("write priority at 30", a1_cells(80, 30, 4), 0),
    ("write priority at 31", a1_cells(80, 31, 4), 1),
    ("status at 31", a1_cells(80, 6, 31), 1),
    ("a rewired cell outside the changes", a1_cells(80, 6, 4, (".A(mode_busy)", ".A(spare_hi)")), 1),
    ("a spare flop on another clock", a1_cells(80, 6, 4, ("(.CLK(clk), .D(write_issue)", "(.CLK(hclk), .D(write_issue)")), 1),
    ("a resized cell", a1_cells(80, 6, 4, ("INVx1_ASAP7_75t_L _101_", "INVx2_ASAP7_75t_L _101_")), 1),
    ("no change made", a0_cells(80), 1),
    ("a line it cannot read", a1_cells(80, 6, 4) + ["INVx1_ASAP7_75t_L spare_broken .A(x);"], 1),
]
a0 = write("a0.v", a0_cells(80))
failed = 0
for index, (label, cells, expected) in enumerate(cases):
    a1 = write(f"a1_{index}.v", cells)
    run = subprocess.run([sys.executable, str(counter), str(a0), str(a1), *changes], capture_output=True, text=True)
    status = 0 if run.returncode == 0 else 1
    verdict = run.stdout.strip().splitlines()[-1] if run.stdout.strip() else run.stderr.strip()[-200:]
    if status == expected:
        print(f"ok   {label}: {verdict}")
    else:
        print(f"bad  {label}: exit {run.returncode}, expected {'a failure' if expected else 'a pass'}\n{run.stdout}{run.stderr}")
        failed += 1
missing = subprocess.run([sys.executable, str(counter), str(a0), str(work / "missing.v"), *changes], capture_output=True, text=True)
if missing.returncode == 0:
    print("bad  a missing netlist passed")
    failed += 1
else:
    print(f"ok   a missing netlist: {missing.stdout.strip().splitlines()[-1]}")
print(f"{len(cases) + 1 - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
