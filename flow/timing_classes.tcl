source [file join [file dirname [info script]] open_stage.tcl]
set corner $::env(STAGE_CORNER)
set report_file $::env(CLASS_REPORT)
close [open $report_file w]
set side [expr {$corner eq "ff" ? "min" : "max"}]

# a placed layout is timed with ideal clocks and placement parasitics, a routed
# one with its propagated tree and extracted parasitics
read_def $::env(CLASS_DEF)
if {[info exists ::env(CLASS_SPEF)]} {
  set ::clock_tree_built 1
  read_stage_parasitics $::env(CLASS_SPEF)
} else {
  set ::clock_tree_built 0
  read_sdc $func_sdc
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
note [format "%s at %s: worst %.1f ps, tns %.1f ps" $side $corner [worst_slack -$side] [total_negative_slack -$side]]

# path classes of the grade's closure, by start and end point; the first match wins
set classes {
  "grant loop"              {{^u_(grant|request)\.} {^u_grant\.(pending|first)}}
  "grant outputs"           {{} {^u_grant\.}}
  "lookup_ready"            {{} {^lookup_ready$}}
  "table_ready"             {{} {^table_ready$}}
  "lookup inputs"           {{^lookup_} {}}
  "table write inputs"      {{^table_} {}}
  "counters and status"     {{} {^u_(ctrl|mode)\.}}
  "row and write to banks"  {{} {^u_banks\..*u_sram\.u_ram/}}
  "SRAM to read registers"  {{u_sram\.u_ram/} {}}
  "crossbar"                {{^u_(banks|xbar)\.} {^u_xbar\.}}
  "result outputs"          {{} {^result_}}
  "scan and reset"          {{^(rst_n|scan_|u_rst_sync)} {}}
  "request stage"           {{} {^u_request\.}}
  "bank array"              {{} {^u_banks\.}}
  "write buffer"            {{} {^u_wbuf\.}}
}

proc path_class {start end} {
  foreach {name patterns} $::classes {
    lassign $patterns start_pattern end_pattern
    if {($start_pattern eq "" || [regexp $start_pattern $start])
        && ($end_pattern eq "" || [regexp $end_pattern $end])} {
      return $name
    }
  }
  return "other"
}

set limit [expr {[info exists ::env(CLASS_SLACK)] ? $::env(CLASS_SLACK) : 0}]
set paths [find_timing_paths -path_delay $side -slack_max $limit -group_path_count 200000 -endpoint_path_count 1 -sort_by_slack]
set counts [dict create]
set totals [dict create]
set worst [dict create]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set class [path_class $start $end]
  dict incr counts $class
  dict set totals $class [expr {([dict exists $totals $class] ? [dict get $totals $class] : 0) + min(0, $slack)}]
  if {![dict exists $worst $class]} {
    dict set worst $class [list $start $end $slack]
  }
}

note [format "endpoints at or below %s ps by class" $limit]
note [format "%-24s %9s %10s %10s  %s" class endpoints worst tns "worst path"]
foreach {name patterns} [concat $classes {other {}}] {
  if {![dict exists $counts $name]} {
    note [format "%-24s %9d %10s %10s" $name 0 - -]
    continue
  }
  lassign [dict get $worst $name] start end slack
  note [format "%-24s %9d %10.1f %10.1f  %s -> %s" $name [dict get $counts $name] $slack \
    [dict get $totals $name] $start $end]
}

# the worst path of each class, element by element
set detail $::env(CLASS_REPORT).paths
close [open $detail w]
dict for {name ends} $worst {
  lassign $ends start end
  set channel [open $detail a]
  puts $channel "\n==== $name"
  close $channel
  set from [expr {[llength [get_ports -quiet $start]] ? [get_ports $start] : [get_pins $start]}]
  set to [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
  report_checks -path_delay $side -from $from -to $to -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $detail
}
