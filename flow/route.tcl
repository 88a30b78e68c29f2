source [file join [file dirname [info script]] open_stage.tcl]
set report_file $pnr_dir/5_route.rpt
close [open $report_file w]
open_stage $pnr_dir/4_cts.odb 1

# trunk nets stay on M5 to M7
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} { lappend trunk_nets [$net getName] }
}
set_net_routing -layers M5-M7 [get_nets $trunk_nets]

# global route
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $pnr_dir/5_route_congestion.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_slack "global route"
report_clock_insertion clk

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
detailed_placement
# the first global route's overflow is kept beside the repaired one's
# (the router writes no report when no edge is congested)
file delete $pnr_dir/5_route_congestion_first.rpt
if {[file exists $pnr_dir/5_route_congestion.rpt]} {
  file rename $pnr_dir/5_route_congestion.rpt $pnr_dir/5_route_congestion_first.rpt
}
global_route -end_incremental
estimate_parasitics -global_routing
report_slack "repaired on global routes"
report_design_area
write_db $pnr_dir/5_1_global.odb

# detailed routing starts only from a global route without overflow
set overflow [count_markers $pnr_dir/5_route_congestion.rpt]
note "global route: $overflow congested gcell edges"
if {$overflow > 0} {
  error "global route leaves $overflow congested gcell edges, see 5_route_congestion.rpt"
}
if {[info exists ::env(ROUTE_GLOBAL_ONLY)] && $::env(ROUTE_GLOBAL_ONLY)} {
  exit
}

# detailed route
detailed_route -output_drc $pnr_dir/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
run_hook POST_DETAIL_ROUTE_TCL
detailed_route -check_only -output_drc $pnr_dir/5_route_drc.rpt
note "detailed route: [count_markers $pnr_dir/5_route_drc.rpt] violations"
note "antennas: [check_antennas -report_file $pnr_dir/5_route_antenna.rpt] violations"

save_stage 5_route

# extracted timing
extract_stage 5_route
report_slack "detailed route, extracted"
report_clock_insertion clk
