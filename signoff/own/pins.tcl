source [file join [file dirname [info script]] common.tcl]

# x of each port's pin on the north and south edges
proc edge_pins {block} {
  set die [$block getDieArea]
  set pins [dict create north {} south {}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$box yMax] == [$die yMax]} {
          dict set pins north [$bterm getName] $x
        } elseif {[$box yMin] == [$die yMin]} {
          dict set pins south [$bterm getName] $x
        }
      }
    }
  }
  return $pins
}

attempt load {
  read_views
  set reference [edge_pins [load_def [input PIN_REFERENCE_DEF build/pnr/6_final.def]]]
  set pins [edge_pins [load_def [input FINAL_DEF build/pnr/6_final.def]]]
}
if {$failed} finish

# The north pins face the register file and the south pins the clock spine's
# corner, so each must keep the reference layout's edge and x exactly.
foreach edge {north south} {
  attempt pins_$edge {
    set wanted [dict get $reference $edge]
    if {![dict size $wanted]} { error "no $edge pin in the reference layout" }
    set moved {}
    dict for {name x} $wanted {
      if {![dict exists $pins $edge $name]} {
        lappend moved "$name off the $edge edge"
      } elseif {[dict get $pins $edge $name] != $x} {
        lappend moved [format "%s at x %.3f, not %.3f" $name [um [dict get $pins $edge $name]] [um $x]]
      }
    }
    item pins_$edge [expr {![llength $moved]}] \
      "[expr {[dict size $wanted] - [llength $moved]}] of [dict size $wanted] at the reference x" "all" \
      [expr {[llength $moved] ? "([lindex $moved 0])" : ""}]
  }
}

finish
