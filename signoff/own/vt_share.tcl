source [file join [file dirname [info script]] common.tcl]

attempt slvt_share {
  read_views
  set block [load_def [input FINAL_DEF build/pnr/6_final.def]]

  # Fill, decap and tap cells carry no logic and are left out. Every other
  # standard cell counts, ties, clock buffers and spares included.
  set counts [dict create]
  set counted 0
  set left_out 0
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      incr left_out
      continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      lappend unknown [$master getName]
      continue
    }
    dict incr counts $flavour
    incr counted
  }
  if {$unknown ne {}} { error "no threshold flavour in [lsort -unique $unknown]" }
  if {$counted == 0} { error "no standard cells in the layout" }

  set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
  set share [expr {double($slvt) / $counted}]
  set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : $slvt_share_limit}]
  set split [join [lmap flavour [lsort [dict keys $counts]] {format "%d %sVT" [dict get $counts $flavour] $flavour}] ", "]
  item slvt_share [expr {$share <= $limit}] [format "%.1f%%" [expr {100 * $share}]] \
    [format "%.0f%%" [expr {100 * $limit}]] "($split of $counted cells, $left_out fill and tap cells left out)"
}

finish
