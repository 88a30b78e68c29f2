source [file join [file dirname [info script]] common.tcl]

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS) : 350}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 80}]

attempt load_$corner {
  set tag [dict get {ss SS tt TT ff FF} $corner]
  read_views
  foreach flavour $vt_flavours {
    foreach group $liberty_groups {
      set files [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_*]]
      if {$files eq {}} { error "no $tag Liberty for $group $flavour" }
      read_liberty [lindex $files 0]
    }
  }
  # the SRAM has one typical view for every corner
  read_liberty $platform_dir/lib/NLDM/$macro_master.lib
  set block [load_def [input FINAL_DEF build/pnr/6_final.def]]
  set clock_tree_built 1
  read_sdc [input CLOCK_SDC constraints/plu_func.sdc]
  set_propagated_clock [all_clocks]
}
if {$failed} finish

# Without extracted parasitics the figures come from placement estimates,
# which is useful on the tree stage's database, but the item still fails.
attempt parasitics_$corner {
  set spef [expr {[info exists ::env(FINAL_SPEF)] ? $::env(FINAL_SPEF) : "build/pnr/6_final.spef"}]
  if {[file readable $spef]} {
    read_spef $spef
    item parasitics_$corner 1 "read" "extracted" "($spef)"
  } else {
    source $platform_dir/setRC.tcl
    # the tree is routed on M4 to M7, where the platform's clock estimate is far too resistive
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    item parasitics_$corner 0 "none, placement estimates below" "extracted" "(no $spef)"
  }
}

# After the tree the clk port drives only the trunk, never a register or a gate.
attempt tree_clk_$corner {
  set net [[$block findBTerm clk] getNet]
  set direct {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[llength [scan_signal_inputs $inst]] != 1 || [$inst findITerm GCLK] ne "NULL" || [$inst findITerm CLK] ne "NULL"} {
      lappend direct [string map {\\ {}} [$inst getName]]
    }
  }
  item tree_clk_$corner [expr {$direct eq {}}] "[llength $direct] of [llength [$net getITerms]] port loads are registers, gates or macros" 0 \
    [expr {$direct eq {} ? "" : "([join [lrange $direct 0 2] {, }])"}]
}

# Arrivals are the late ones at the register clock pins, with the constraints'
# derates, so insertion and skew are both read at the late edge.
proc clock_arrivals {clock} {
  set arrivals {}
  set missing 0
  foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} { incr missing; continue }
    lappend arrivals [list [get_full_name $pin] $arrival]
  }
  if {[llength [all_registers -fall_clock $clock -edge_triggered]]} { error "$clock has falling-edge registers" }
  if {$missing} { error "$missing clock pins of $clock have no arrival" }
  if {$arrivals eq {}} { error "$clock reaches no register" }
  return [lsort -real -index 1 $arrivals]
}

attempt clk_$corner {
  set arrivals [clock_arrivals clk]
  lassign [lindex $arrivals 0] early_pin earliest
  lassign [lindex $arrivals end] late_pin latest
  item insertion_clk_$corner [expr {$latest <= $insertion_limit}] [format "%.1f ps" $latest] "$insertion_limit ps" \
    "([llength $arrivals] flops, latest $late_pin)"
  item skew_clk_$corner [expr {$latest - $earliest <= $skew_limit}] [format "%.1f ps" [expr {$latest - $earliest}]] "$skew_limit ps" \
    [format "(earliest %.1f ps at %s)" $earliest $early_pin]
}

attempt hclk_$corner {
  set arrivals [clock_arrivals hclk]
  set earliest [lindex $arrivals 0 1]
  set latest [lindex $arrivals end 1]
  note hclk_$corner [format "insertion %.1f ps, skew %.1f ps over %d flops" $latest [expr {$latest - $earliest}] [llength $arrivals]]
}

finish
