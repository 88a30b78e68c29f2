source [file join [file dirname [file normalize [info script]]] open_stage.tcl]
set views $::env(HANDOFF_VIEWS)
set mode $::env(HANDOFF_MODE)

read_db $views/plu.odb
if {[info exists ::env(HANDOFF_TIMING_COMMANDS)]} {
  uplevel #0 $::env(HANDOFF_TIMING_COMMANDS)
}
foreach corner {ss tt ff} {
  read_spef -corner $corner $views/plu.spef
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

set channel [open $::env(HANDOFF_RESOLVED) w]

# reference registers and their arrivals
foreach clock {clk hclk} {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    error "$clock has no reference register in mode $mode: $words"
  }
  set pin [lindex $words 3]
  puts $channel "reference $clock [get_full_name $pin]"
  foreach corner {ss tt ff} {
    lassign [clock_arrival $pin $corner $clock] early late
    puts $channel [format "arrival %s %s %.2f %.2f" $clock $corner [mean_clock_arrival $clock $corner] [expr {($early + $late) / 2}]]
  }
}

# clock of each scan port, as the constraints trace it
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set clock [chain_clock $port]
  set budget [format %g [expr {0.2 * [get_property [get_clocks $clock] period]}]]
  puts $channel "scan [get_name $port] [get_property $port direction] $clock $budget"
}
close $channel
