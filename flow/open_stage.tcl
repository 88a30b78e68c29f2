source [file join [file dirname [file normalize [info script]]] settings.tcl]
set platform $platform_dir
set pnr_dir $::env(PNR_DIR)
set func_sdc $::env(FUNC_SDC)

# technology, cells and macro views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef

# slow, typical and fast corners, or the one that a timing session names
set stage_corners [expr {[info exists ::env(STAGE_CORNER)] ? $::env(STAGE_CORNER) : {ss tt ff}}]
define_corners {*}$stage_corners
foreach corner $stage_corners {
  set tag [string toupper $corner]
  foreach flavour $vt_flavours {
    foreach group $liberty_groups {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_*]] 0]
    }
  }
  # the SRAM has a typical view only, derated in the constraints
  read_liberty -corner $corner $platform/lib/NLDM/$macro_master.lib
}
source $platform/liberty_suppressions.tcl

proc open_stage {odb clock_tree_built} {
  read_db $odb
  set ::clock_tree_built $clock_tree_built
  read_sdc $::func_sdc
  if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform/setRC.tcl
  set_extraction_rules_file $::platform/rcx_patterns.rules

  # the platform prices clock wires at 51 ohm/um, where the M5 they mostly run on has 19
  set_wire_rc -clock -layer M5

  # hold repair may use the HB delay cells, which the platform bars only to ease congestion
  set_dont_use $::dont_use_cells
  unset_dont_use {HB*}
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# The constraints pick each port's reference register from the clock arrivals
# on the parasitics loaded at the time, so they are read again after the SPEF.
proc read_stage_parasitics {spef} {
  foreach corner $::stage_corners {
    read_spef -corner $corner $spef
  }
  read_sdc $::func_sdc
}

proc clock_sinks {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
    lappend pins $pin
  }
  return $pins
}

proc clock_arrival {pin corner clock} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return {} }
  list $early $late
}

proc note {text} {
  puts $text
  set channel [open $::report_file a]
  puts $channel $text
  close $channel
}

# insertion is the latest late arrival, and skew the spread of the arrivals
# midway between early and late, as the port budgets count them
proc report_clock_insertion {clock} {
  set sinks [clock_sinks $clock]
  note "clock $clock at [llength $sinks] register clock pins (ps)"
  note [format "%-6s %10s %10s %10s" corner earliest insertion skew]
  foreach corner $::stage_corners {
    set earliest 1e9
    set latest -1e9
    set middles {}
    foreach pin $sinks {
      lassign [clock_arrival $pin $corner $clock] early late
      if {$early eq ""} continue
      set earliest [expr {min($earliest, $early)}]
      set latest [expr {max($latest, $late)}]
      lappend middles [expr {($early + $late) / 2}]
    }
    set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
    note [format "%-6s %10.1f %10.1f %10.1f" $corner $earliest $latest $skew]
  }
}

proc report_slack {stage} {
  note [format "%s: setup at ss %.1f ps (tns %.1f), hold at ff %.1f ps (tns %.1f)" $stage \
    [worst_slack -max -scene ss] [total_negative_slack -max -scene ss] \
    [worst_slack -min -scene ff] [total_negative_slack -min -scene ff]]
}

# each SRAM's clock against the mean arrival of the registers that feed it
proc report_sram_clocks {} {
  note "SRAM clocks ahead of their launch registers (ps)"
  note [format "%-36s %10s %10s %10s %10s" SRAM "launch ff" "offset ff" "offset ss" "hold ff"]
  foreach cell [get_cells -filter "is_memory"] {
    set name [get_full_name $cell]
    set inputs [get_pins -of_objects $cell -filter "direction == input && !is_clock"]
    set launch [get_fanin -to $inputs -startpoints_only]
    set offsets {}
    foreach corner {ff ss} {
      set middles {}
      foreach pin $launch {
        if {[get_property $pin is_port] || ![get_property $pin is_register_clock]} continue
        lassign [clock_arrival $pin $corner clk] early late
        lappend middles [expr {($early + $late) / 2}]
      }
      set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
      lassign [clock_arrival [get_pins $name/clk] $corner clk] early late
      lappend offsets $mean [expr {$mean - ($early + $late) / 2}]
    }
    set hold [tcl::mathfunc::min {*}[lmap pin $inputs {get_property $pin slack_min}]]
    note [format "%-36s %10.1f %10.1f %10.1f %10.1f" $name {*}[lrange $offsets 0 1] [lindex $offsets 3] $hold]
  }
}

proc run_hook {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    uplevel #0 [list source $::env($name)]
  }
}

proc count_markers {file} {
  if {![file exists $file]} { return 0 }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

proc report_flavours {} {
  set counts {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
      incr total
    }
  }
  set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
  note [format "cells by threshold: %s, SLVT share %.1f%%" $counts [expr {100.0 * $slvt / max($total, 1)}]]
}

proc save_stage {name} {
  write_db $::pnr_dir/$name.odb
  write_def $::pnr_dir/$name.def
  write_verilog $::pnr_dir/$name.v
  write_sdc $::pnr_dir/$name.sdc
}

# extraction drops the router's patches, so it comes after save_stage
proc extract_stage {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::pnr_dir/$name.spef
  read_stage_parasitics $::pnr_dir/$name.spef
}
