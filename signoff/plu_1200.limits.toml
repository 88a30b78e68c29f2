# Chameleon-PLU, level plu_1200: the 1,200 MHz speed grade of the A0 function.
# Same outline, pins, memories and fabric clock as A0; the core clock and the
# core-clock port budgets are scaled to the shorter period.

kind = "block"
kit = "asap7"

# the A0 function synthesized to 25,075 cells in 1.0; twice that, rounded
cells = 50000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
# 1.5 mW per SRAM at full rate at 1,060 MHz, scaled to 1,200 MHz
macro_mw.fakeram_256x64 = 1.7

# core clock 1.20 GHz and fabric clock 400 MHz in func; both at 100 MHz in scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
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

# the core-clock ports keep A0's share of the period:
# lookup request 380/943, ready and result 330/943, table write 470/943;
# no reserve on lookup_ready, since this grade has no planned metal revision
[[timing.port]]
name = ["lookup_valid", "lookup_mask", "lookup_index", "lookup_ready"]
modes = ["func"]
input_ns = [0.0, 0.336]
output_ns = [0.0, 0.292]

# table_ready goes to the DMA, which samples it as the core samples lookup_ready
[[timing.port]]
name = ["table_ready"]
modes = ["func"]
output_ns = [0.0, 0.292]

[[timing.port]]
name = ["result_valid", "result_data"]
modes = ["func"]
output_ns = [0.0, 0.292]

[[timing.port]]
name = ["table_valid", "table_addr", "table_data"]
modes = ["func"]
input_ns = [0.0, 0.415]

# AHB-Lite slave on the unchanged fabric clock, 1.25 ns each way
[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hrdata", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# sustained workload: 16-copy mode, one table write each 32 cycles
[[goal]]
figure = "bench_lookups_per_cycle"
min = 15.0

# A0's outline: die 202.986 x 169.830 um
[[goal]]
figure = "die_area_um2"
max = 34474
