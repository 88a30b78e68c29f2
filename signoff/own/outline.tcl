source [file join [file dirname [info script]] common.tcl]

proc box_um {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [um $value]}]
}

proc size_um {box} {
  return [format "%.3f x %.3f um" [um [$box dx]] [um [$box dy]]]
}

set outline_tolerance 0.01
set utilization_tolerance 0.005

attempt load {
  read_views
  set floorplan [load_def [input FLOORPLAN_DEF build/pnr/1_floorplan.def]]
  set start_core [box_um [$floorplan getCoreArea]]
  set start_die [box_um [$floorplan getDieArea]]

  # Taps are placed with the floorplan and spares come later, so the logic
  # here is the scan netlist that the outline was sized for.
  lassign [scan_cell_area $floorplan] logic
  set start_macros [macro_area $floorplan]
  set start_utilization [expr {($logic + $start_macros) / [core_area $floorplan]}]

  set block [load_def [input FINAL_DEF build/pnr/6_final.def]]
}
if {$failed} finish

attempt start_utilization {
  item start_utilization [expr {abs($start_utilization - $core_utilization) <= $utilization_tolerance}] \
    [format %.4f $start_utilization] [format "%.2f +- %.3f" $core_utilization $utilization_tolerance] \
    [format "(%.1f um2 of cells and %.1f um2 of macros in the floorplan's core)" $logic $start_macros]
}

# The outline is fixed at RTL freeze, so every later stage keeps the floorplan's.
attempt outline_fixed {
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set same [expr {[box_um $core] eq $start_core && [box_um $die] eq $start_die}]
  item outline_fixed $same "core [size_um $core], die [size_um $die]" "the floorplan's" \
    [expr {$same ? "" : "(floorplan core {$start_core}, die {$start_die})"}]
}

foreach {name area} {aspect_core getCoreArea aspect_die getDieArea} {
  attempt $name {
    set box [$block $area]
    set aspect [expr {double([$box dx]) / [$box dy]}]
    item $name [expr {abs($aspect - $aspect_ratio) <= $outline_tolerance * $aspect_ratio}] [format %.4f $aspect] \
      [format "%.2f +- %.0f%%" $aspect_ratio [expr {100 * $outline_tolerance}]]
  }
}

attempt final_utilization {
  lassign [scan_cell_area $block] logic spare
  note final_utilization [format "%.4f (%.1f um2 of cells, %.1f um2 of spares, %.1f um2 of macros, %.1f um2 of core)" \
    [expr {($logic + $spare + [macro_area $block]) / [core_area $block]}] $logic $spare [macro_area $block] [core_area $block]]
}

finish
