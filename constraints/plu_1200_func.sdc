# 1,200 MHz speed grade, functional mode: A0's constraints with the core clock
# at 833 ps and the core-clock port budgets at A0's share of the period
# (lookup request 380/943, ready, table_ready and result 330/943, table write
# 470/943 of 833 ps, rounded as the grade's limits give them). The grade has
# no planned metal revision, so lookup_ready keeps no reserve.
set clk_period 833
set lookup_input_budget 336
set core_output_budget 292
set table_input_budget 415
set lookup_ready_reserve 0
source [file join [file dirname [info script]] plu_func.sdc]
