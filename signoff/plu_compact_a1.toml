include = "signoff/plu_compact.limits.toml"
design = "designs/plu_a1.json"

[files]
synth = "build/plu_compact/syn-a1/plu.v"
def = "build/plu_compact/a1/pnr/6_final.def"
gds = "build/plu_compact/a1/pnr/6_final.gds"

# A1 spends the 60 ps that the derivative kept on lookup_ready, so it is timed to the full 330 ps
[[mode]]
name = "func"
sdc = ["constraints/plu_func.sdc"]
vars = { lookup_ready_reserve = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/plu_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# scan shift at 10 ns: a fifth of the period on each side of the block
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan ports in functional mode: timed against the chain's clock, a fifth of its period outside
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]

# every port is driven by a mid-size buffer of the base flavour and loads a short wire and a flop
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously at the pin and released through the reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_round_hclk.request", "u_ctrl.u_round_clk.acknowledge", "u_ctrl.u_round_clk.mode_received_valid"]
reason = "request and acknowledge of the register rounds, and the clock side's mode-valid flag for MODE_BUSY, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_round_hclk.held_mode", "u_ctrl.u_round_hclk.held_clear"]
to = ["u_ctrl.u_round_clk.mode_received", "u_ctrl.u_round_clk.clear_counters"]
reason = "held copy of MODE and the counter clear, loaded only between rounds and taken by the clock side after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_round_clk.snapshot_*"]
to = ["u_ctrl.u_round_hclk.applied_mode", "u_ctrl.u_round_hclk.captured_open", "u_ctrl.u_round_hclk.vectors", "u_ctrl.u_round_hclk.replays", "u_ctrl.u_round_hclk.partner", "u_ctrl.u_round_hclk.writes"]
reason = "status snapshot, loaded before the acknowledge rises and captured by the bus side after the synchronized acknowledge"

# the level is held in a spare flop, whose instance name the layout change chooses
[[crossing]]
scheme = "synchroniser"
from = ["spare_g*_flop*"]
to = ["u_ctrl.u_spare_sync.stage1"]
reason = "write-forced level, high for four clk cycles per forced write, into the spare two-flop synchronizer of the register slave"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout; the RTL ties scan_out low"

[power]
workload = "test=workload,revision=a1"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "SEQ and NONSEQ are served alike, and no register has bits above 2 that take written data"

# metal-only revision of the derivative, from its release 1.2 layout, which every A1
# target checks against the released digests before it starts
# Each listed layer is compared with the derivative's and fails on any change, so the
# list holds the layers that A1 leaves alone. Signal routing on M1 to M7 may change,
# and the grid that shares those layers is judged by grid and ir.
[frozen]
start = "build/plu_compact/pnr/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V0", "V7", "M8", "V8", "M9", "V9"]
reason = "A1 connects spare cells placed in the derivative's release 1.2 layout and changes only the signal routing on M1 to M7"

# the derivative's base layers are released, so A1 uses only the cells placed in them
[[goal]]
figure = "cells_added"
max = 0

# every cell of the release 1.2 layout stays, spares unused by A1 included
[[goal]]
figure = "cells_removed"
max = 0

# a new master changes the base layers under the cell
[[goal]]
figure = "cells_resized"
max = 0

# a moved cell changes the base layers at both places
[[goal]]
figure = "cells_moved"
max = 0
