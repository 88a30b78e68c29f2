# Chameleon-PLU, level plu_compact: the A0 function in a shorter outline.
# A0's clocks, port budgets and memories; A0's die width, at most 529 rows (142.83 um) tall.

kind = "block"
kit = "asap7"

# the A0 function synthesized to 25,075 cells in 1.0; twice that, rounded
cells = 50000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
# each SRAM counts 1.5 mW at full rate
macro_mw.fakeram_256x64 = 1.5

# core clock 1.06 GHz and fabric clock 400 MHz in func; both at 100 MHz in scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# lookup request: inputs 380 ps, lookup_ready 330 ps
[[timing.port]]
name = ["lookup_valid", "lookup_mask", "lookup_index", "lookup_ready"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.330]

# lookup result, and table_ready with the budget of lookup_ready
[[timing.port]]
name = ["result_valid", "result_data", "table_ready"]
modes = ["func"]
output_ns = [0.0, 0.330]

# table write inputs
[[timing.port]]
name = ["table_valid", "table_addr", "table_data"]
modes = ["func"]
input_ns = [0.0, 0.470]

# AHB-Lite slave, 1.25 ns each way
[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hrdata", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# sustained workload: 16-copy mode, one table write each 32 cycles
[[goal]]
figure = "bench_lookups_per_cycle"
min = 15.0

# A0's die width of 202.986 um, at most 142.83 um tall (28,992.5 um2)
[[goal]]
figure = "die_area_um2"
max = 29000
