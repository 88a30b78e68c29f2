# clocks
# The core clock and its port budgets are variables, so that a speed grade can
# set them before it sources this file; unset, they give A0's 943 ps.
foreach {name value} {clk_period 943 lookup_input_budget 380 core_output_budget 330 table_input_budget 470} {
  if {![info exists $name]} {
    set $name $value
  }
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
# scan_en is low in functional operation, so the scan muxes and the clock gates' test enables stay off
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] plu_common.sdc]

# lookup request and result
set lookup_inputs [get_ports {lookup_valid lookup_mask[*] lookup_index[*]}]
set_input_delay {*}$core -max $lookup_input_budget $lookup_inputs
set_input_delay {*}$core -min 0 $lookup_inputs
# table_ready gets the budget of lookup_ready, because the DMA samples it in the same way as the core samples lookup_ready
set core_outputs [get_ports {result_valid result_data[*] table_ready}]
set_output_delay {*}$core -max $core_output_budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
# A1 adds a gate to lookup_ready and may not resize a cell, so A0 keeps 60 ps of this path in reserve. A1's timing sets lookup_ready_reserve to 0.
if {![info exists lookup_ready_reserve]} {
  set lookup_ready_reserve 60
}
set_output_delay {*}$core -max [expr {$core_output_budget + $lookup_ready_reserve}] [get_ports lookup_ready]
set_output_delay {*}$core -min 0 [get_ports lookup_ready]

# table write
set table_inputs [get_ports {table_valid table_addr[*] table_data[*]}]
set_input_delay {*}$core -max $table_input_budget $table_inputs
set_input_delay {*}$core -min 0 $table_inputs

# register slave
# hresetn is released synchronously to hclk by the system, so it is timed as an AHB input
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs
