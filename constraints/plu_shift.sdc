# clocks
# the tester shifts both domains from one 100 MHz clock
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode
# scan_en is high while the chains shift, so every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] plu_common.sdc]

# functional ports
# the tester drives and samples every pin, so each port sees a fifth of the 10 ns period outside the block, as the scan ports do
set core_inputs [get_ports {lookup_valid lookup_mask[*] lookup_index[*] table_valid table_addr[*] table_data[*]}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {lookup_ready result_valid result_data[*] table_ready}]
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$fabric -max 2000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$fabric -max 2000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs
