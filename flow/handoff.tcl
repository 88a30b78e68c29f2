source [file join [file dirname [file normalize [info script]]] open_stage.tcl]
set views $::env(HANDOFF_VIEWS)
set work_dir $::env(HANDOFF_WORK)
set report_file $views/plu_clocks.rpt
close [open $report_file w]

read_db $views/plu.odb
if {[info exists ::env(HANDOFF_TIMING_COMMANDS)]} {
  uplevel #0 $::env(HANDOFF_TIMING_COMMANDS)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# spare map at the routed positions
# The placement list of A0 holds the positions before legalization and the
# usage list of A1 none, so the positions come from the routed database.
set source [open $::env(HANDOFF_SPARES)]
set rows [split [string trim [read $source]] "\n"]
close $source
set columns [split [lindex $rows 0] ,]
foreach column {name master clock} {
  if {$column ni $columns} {
    error "the spare list $::env(HANDOFF_SPARES) has no column $column"
  }
}
set map [open $views/plu_spares.csv w]
puts $map "name,master,x,y,clock,change"
foreach row [lrange $rows 1 end] {
  set fields [split $row ,]
  if {[llength $fields] != [llength $columns]} {
    error "spare list line '$row' has [llength $fields] fields for [llength $columns] columns"
  }
  foreach column $columns value $fields {
    set spare($column) $value
  }
  if {![info exists spare(change)]} {
    set spare(change) unused
  }
  if {$spare(clock) eq "" || $spare(change) eq ""} {
    error "spare cell $spare(name) has no clock or change in the spare list"
  }
  set inst [$block findInst $spare(name)]
  if {$inst eq "NULL"} {
    error "spare cell $spare(name) is not in the routed database"
  }
  set master [[$inst getMaster] getName]
  if {$master ne $spare(master)} {
    error "spare cell $spare(name) is $master in the routed database and $spare(master) in the spare list"
  }
  lassign [$inst getLocation] x y
  puts $map [format "%s,%s,%.3f,%.3f,%s,%s" $spare(name) $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    $spare(clock) $spare(change)]
  array unset spare
}
close $map

# abstract
foreach name {clk hclk} {
  [$block findBTerm $name] setSigType CLOCK
}
write_abstract_lef -bloat_occupied_layers $work_dir/plu_occupied.lef

# M8 and M9 hold only the supply straps. The M9 straps are pins over their
# whole length, while the M8 straps reach the die edge only as short pin
# stubs, so M8 is blocked along its straps and M9 is left open for the top's
# grid to land on the pins.
set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set m8_straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$layer eq "M8"} {
        lappend m8_straps $rect
      } elseif {$layer eq "M9" && [list M9 {*}$rect] ni $pin_boxes} {
        error "M9 shape $rect of [$net getName] is not a pin, so M9 would need an obstruction"
      }
    }
  }
}

set channel [open $work_dir/plu_occupied.lef]
set lines [split [read $channel] "\n"]
close $channel
set abstract {}
set in_obstruction 0
set skip 0
foreach line $lines {
  set word [string trim $line]
  if {$word eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^LAYER (\S+) ;} $word -> layer]} {
    set skip [expr {$layer in {M8 M9}}]
  } elseif {$in_obstruction && $word eq "END"} {
    lappend abstract "    LAYER M8 ;"
    foreach rect $m8_straps {
      lappend abstract [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect {expr {double($value) / $dbu}}]]
    }
    set in_obstruction 0
    set skip 0
  }
  if {!$skip} {
    lappend abstract $line
  }
}
set channel [open $views/plu.lef w]
puts -nonewline $channel [join $abstract "\n"]
close $channel

# clock arrivals with extracted wires at every corner
foreach corner {ss tt ff} {
  read_spef -corner $corner $views/plu.spef
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
report_clock_insertion clk
report_clock_insertion hclk
note "mean arrival at the register clock pins (ps)"
note [format "%-6s %10s %10s" corner clk hclk]
foreach corner {ss tt ff} {
  note [format "%-6s %10.1f %10.1f" $corner [mean_clock_arrival clk $corner] [mean_clock_arrival hclk $corner]]
}
