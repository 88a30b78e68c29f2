lassign $argv out_dir threads
source $out_dir/design.tcl

foreach library $liberty_files { read_liberty $library }

# cells
# the layout swaps each DFFHQN for an SDFH scan flop, so flops without a scan twin are barred
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DHLx* DLLx*}

# settings
set_thread_count $threads
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set include_options {}
foreach folder $include_dirs { lappend include_options -include $folder }
read_rtl -top $top {*}$include_options {*}$rtl_files

# The lane count of the partner events stays a word of its own. Merged into the
# counter's adder, it left three counter bits beyond the sign-off's proof effort.
set_dont_touch [get_nets event_partner_lanes*]

# constraints
foreach sdc $sdc_files { read_sdc -read_dir /opt/signoff $sdc }
# port budgets count from the registers' mean clock arrival, so no tree latency is estimated here
set_clock_latency 0 [all_clocks]
# synthesis builds just fast enough, so it takes a late derate 5% over the layout's to leave room for wires and repair
set_timing_derate -late 1.10
# the RTL instantiates clock gates, tie cells and the kept gates of the metal-only revision; all stay as written
set instantiated [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_*"]
set_dont_touch $instantiated
# spare instances have no reader until the metal-only revision connects them
set spares [get_cells -hierarchical *spare*]
set_dont_touch $spares

synthesize -effort high -stages $out_dir/stages

# reports
report_results > $out_dir/$top.results.rpt
report_estimate -path_count 4 > $out_dir/$top.estimate.rpt
report_checks -path_count 40 -format end > $out_dir/$top.endpoints.rpt
report_checks -path_count 10 > $out_dir/$top.paths.rpt
report_cell_usage > $out_dir/$top.usage.rpt
report_checks -path_count 3 -from [get_cells u_grant.*] -to [get_cells u_grant.*] > $out_dir/$top.grant.rpt
report_checks -path_count 3 -to [get_ports lookup_ready] > $out_dir/$top.ready.rpt
report_checks -path_count 3 -to [get_cells u_xbar.g_lane*.result_q*] > $out_dir/$top.crossbar.rpt

# cell count
set cells 0
set flops 0
set macros 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match {DFF*} $master] || [string match {SDF*} $master]} { incr flops }
  if {[string match {*_ASAP7_75t_SL} $master]} { incr slvt }
}
set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
set count [open $out_dir/$top.cells.txt w]
puts $count "cells $cells"
puts $count "flops $flops"
puts $count "macros $macros"
puts $count [format "cell_area_um2 %.1f" $cell_area]
puts $count [format "macro_area_um2 %.1f" $macro_area]
puts $count "slvt_cells $slvt"
puts $count [format "slvt_share_pct %.1f" $slvt_share]
puts $count [format "worst_slack_ps %.1f" [worst_slack -max]]
close $count
if {$slvt_share > 32.0} {
  flow_warning [format "SLVT holds %.1f%% of the cells, over the 32%% that the specification allows" $slvt_share]
}

write_netlist $out_dir/$top.v
