source [file join [file dirname [info script]] open_stage.tcl]
set report_file $pnr_dir/5_eco.rpt
close [open $report_file w]
open_stage $pnr_dir/5_route.odb 1
read_stage_parasitics $pnr_dir/5_route.spef
report_slack "routed"

set block [ord::get_db_block]
set setup_missed [expr {[worst_slack -max -scene ss] < $::env(ECO_SETUP_MARGIN)}]
set hold_missed [expr {[worst_slack -min -scene ff] < 0}]
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set limits_missed [regexp {VIOLATED} $limits]

if {$setup_missed || $hold_missed || $limits_missed} {
  # what each cell and net was before the edits
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pins_before {}
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }

  # edits on extracted parasitics
  global_route -start_incremental
  if {$limits_missed} {
    repair_design
  }
  if {$setup_missed} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

  # only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # wires of every net whose pins changed or moved are routed again
  set touched 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    set changed [expr {![dict exists $pins_before $name]
      || [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set was [expr {[dict exists $before [$inst getName]] ? [dict get $before [$inst getName]] : {}}]
        if {$was ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  note "eco: $touched nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $pnr_dir/5_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
  run_hook POST_ECO_ROUTE_TCL
  detailed_route -check_only -output_drc $pnr_dir/5_eco_drc.rpt
  note "eco route: [count_markers $pnr_dir/5_eco_drc.rpt] violations"
} else {
  note "eco: nothing to mend"
}

save_stage 5_eco
