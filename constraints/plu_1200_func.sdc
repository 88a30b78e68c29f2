# 1,200 MHz grade
set clk_period 833
set lookup_input_budget 336
set core_output_budget 292
set table_input_budget 415
# the grade has no planned metal revision, so lookup_ready keeps no reserve
set lookup_ready_reserve 0
source [file join [file dirname [info script]] plu_func.sdc]
