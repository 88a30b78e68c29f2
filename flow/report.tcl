proc vt_counts {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  return $counts
}

proc cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  return $area
}

proc report_stage {stage} {
  file mkdir $::env(PNR_DIR)/reports
  set file $::env(PNR_DIR)/reports/$stage.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $file
  report_checks -path_delay max -to [all_outputs] -group_path_count 3 -digits 1 >> $file
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $file

  set counts [vt_counts]
  set total 0
  dict for {vt count} $counts {
    incr total $count
  }
  set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  set area [cell_area]

  set summary [open $::env(PNR_DIR)/reports/$stage.summary w]
  puts $summary "stage $stage"
  puts $summary [format "worst setup slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $summary [format "total negative slack %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $summary [format "worst hold slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $summary [format "design area %.1f um2 of %.1f um2 core, utilization %.3f" $area $core_area [expr {$area / $core_area}]]
  puts $summary "cells by threshold $counts"
  puts $summary [format "slvt share %.3f" [expr {$total ? double($slvt) / $total : 0}]]
  close $summary
}

proc worst_path_line {name paths} {
  if {![llength $paths]} {
    return [format "%-34s no path" $name]
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [format "%-34s %8.1f ps  %s -> %s" $name [get_property $path slack] $start $end]
}

# paths named in the timing budget, at the worst end of each group
proc report_named_paths {stage {side max}} {
  set file $::env(PNR_DIR)/reports/$stage.paths
  set lines {}

  set pending [get_cells u_grant.pending*]
  lappend lines [worst_path_line "grant loop" [find_timing_paths -to $pending -path_delay $side]]
  report_checks -path_delay $side -to $pending -format full_clock_expanded -digits 1 > $file

  # The output delay of lookup_ready already holds the 60 ps kept for the
  # metal-only revision, so the slack here is what is left beyond it.
  set ready [get_ports lookup_ready]
  lappend lines [worst_path_line "lookup_ready beyond its reserve" [find_timing_paths -to $ready -path_delay $side]]
  report_checks -path_delay $side -to $ready -format full_clock_expanded -digits 1 >> $file

  set row_registers [get_cells {u_grant.bank_row* u_grant.bank_enable* u_grant.bank_write*}]
  set banks [dict create]
  foreach cell [get_cells -filter "ref_name == fakeram_256x64" *] {
    regexp {g_bank\[(\d+)\]} [get_full_name $cell] -> bank
    set pins {}
    foreach pin [get_pins -of_objects $cell] {
      if {[regexp {/(addr_in|ce_in|we_in|wd_in)} [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
    dict set banks $bank $pins
  }
  foreach bank [lsort -integer [dict keys $banks]] {
    lappend lines [worst_path_line "row path to bank $bank" \
      [find_timing_paths -from $row_registers -to [dict get $banks $bank] -path_delay $side]]
  }
  report_checks -path_delay $side -from $row_registers -format full_clock_expanded -digits 1 >> $file

  set read_registers [get_cells u_banks.g_bank*.read_q*]
  set result_registers [get_cells u_xbar.g_lane*.result_q*]
  lappend lines [worst_path_line "crossbar" \
    [find_timing_paths -from $read_registers -to $result_registers -path_delay $side]]
  report_checks -path_delay $side -from $read_registers -to $result_registers -format full_clock_expanded -digits 1 >> $file

  set table_inputs [get_ports {table_valid table_addr[*] table_data[*]}]
  lappend lines [worst_path_line "table write" [find_timing_paths -from $table_inputs -path_delay $side]]
  report_checks -path_delay $side -from $table_inputs -format full_clock_expanded -digits 1 >> $file

  set summary [open $::env(PNR_DIR)/reports/$stage.named w]
  puts $summary [join $lines \n]
  close $summary
}
