proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc scan_signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
  }
  return $inputs
}

# Follows a clock pin back through buffers, inverters and clock gates to an
# input port. Returns the port name, with a leading ! if the clock arrives
# inverted, or an empty string if the path ends anywhere else.
proc scan_clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "![$bterm getName]" : [$bterm getName]}]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set next ""
    if {[$inst findITerm GCLK] ne "NULL"} {
      set next [$inst findITerm CLK]
    } else {
      set inputs [scan_signal_inputs $inst]
      if {[llength $inputs] == 1} {
        set next [lindex $inputs 0]
        if {[string match INV* $master]} { set inverted [expr {!$inverted}] }
      }
    }
    if {$next eq "" || $next eq "NULL"} { return "" }
    set net [$next getNet]
  }
  return ""
}

# Synchronizer flops come from the wrappers plu_sync and plu_reset_sync. After
# flat synthesis only the wrapper's instance name is left, so any hierarchy
# level that starts with u_ and holds sync marks the flop.
proc scan_is_synchronizer {inst} {
  set name [string map {\\ {}} [$inst getName]]
  foreach level [lrange [split $name ./] 0 end-1] {
    if {[regexp -nocase {^u_.*sync} $level]} { return 1 }
  }
  set module [$inst getModule]
  while {$module ne "NULL" && $module ne ""} {
    if {[lsearch -exact {plu_sync plu_reset_sync} [$module getName]] >= 0} { return 1 }
    set parent [$module getModInst]
    if {$parent eq "NULL" || $parent eq ""} break
    set module [$parent getParent]
  }
  return 0
}

# logic and spare cell area, without taps, fill or macros
proc scan_cell_area {block} {
  set area 0.0
  set spare 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [lsearch -exact {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} [$master getType]] >= 0} continue
    set cell [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match spare_* [$inst getName]]} {
      set spare [expr {$spare + $cell}]
    } else {
      set area [expr {$area + $cell}]
    }
  }
  return [list $area $spare]
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders {item x y} triples along a Hilbert curve over their bounding box.
proc scan_hilbert {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x0 [::tcl::mathfunc::min {*}$xs]
  set y0 [::tcl::mathfunc::min {*}$ys]
  set span [expr {max([::tcl::mathfunc::max {*}$xs] - $x0, [::tcl::mathfunc::max {*}$ys] - $y0) + 1.0}]
  set side 1024
  set keyed {}
  foreach point $points {
    set x [expr {int(([lindex $point 1] - $x0) / $span * $side)}]
    set y [expr {int(([lindex $point 2] - $y0) / $span * $side)}]
    set d 0
    for {set s [expr {$side / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
      set rx [expr {($x & $s) > 0}]
      set ry [expr {($y & $s) > 0}]
      incr d [expr {$s * $s * ((3 * $rx) ^ $ry)}]
      if {!$ry} {
        if {$rx} {
          set x [expr {$side - 1 - $x}]
          set y [expr {$side - 1 - $y}]
        }
        lassign [list $y $x] x y
      }
    }
    lappend keyed [list $d [lindex $point 0]]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}
