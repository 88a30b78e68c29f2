source [file join [file dirname [info script]] open_stage.tcl]
source [file join [file dirname [info script]] report.tcl]
set corner $::env(STAGE_CORNER)
set report_file $pnr_dir/6_final_change_$corner.rpt
close [open $report_file w]
set side [expr {$corner eq "ff" ? "min" : "max"}]

read_def $pnr_dir/6_final.def
set ::clock_tree_built 1
read_stage_parasitics $pnr_dir/6_final.spef
note [format "final at %s: %s %.1f ps" $corner $side [worst_slack -$side]]

# lookup_ready at the port, and from the kept gate into the core
set ready_gate [get_pins u_eco_ready.u_gate/Y]
note [worst_path_line "lookup_ready port" [find_timing_paths -to [get_ports lookup_ready] -path_delay $side]]
set inside {}
foreach pin [get_pins -of_objects [get_nets -of_objects $ready_gate] -filter "direction == input"] {
  lappend inside [get_full_name $pin]
}
foreach {class pattern} {accept {^u_request\.} grant {^u_grant\.} other {}} {
  set ends {}
  foreach path [find_timing_paths -through $ready_gate -path_delay $side -group_path_count 2000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    if {$end eq "lookup_ready"} continue
    if {$pattern ne "" && ![regexp $pattern $end]} continue
    if {$pattern eq "" && [regexp {^u_(request|grant)\.} $end]} continue
    lappend ends $path
  }
  note [worst_path_line "lookup_ready into $class ([llength $ends])" $ends]
}

# every net that the change routed again, edited or moved
set channel [open $pnr_dir/6_final_rerouted.txt]
set rows [split [string trim [read $channel]] \n]
close $channel
foreach row $rows {
  lassign $row name kind
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    note [format "%-40s %-6s no such net" $name $kind]
    continue
  }
  set paths [find_timing_paths -through $net -path_delay $side]
  if {![llength $paths]} {
    note [format "%-40s %-6s no timed path" $name $kind]
    continue
  }
  set path [lindex $paths 0]
  note [format "%-40s %-6s %8.1f ps  %s -> %s" $name $kind [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
