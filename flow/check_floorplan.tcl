source [file join [file dirname [info script]] scan_procs.tcl]
source [file join [file dirname [info script]] scan_settings.tcl]

set failures 0
proc report {name passed detail} {
  global failures
  puts [format "%s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} { incr failures }
}

# A check that stops on an error fails with the message.
proc check {name body} {
  if {[catch {uplevel 1 $body} result]} { report $name 0 "could not run: $result" }
}

proc finish {} {
  global failures
  puts [expr {$failures ? "floorplan check: $failures failed" : "floorplan check: all passed"}]
  exit [expr {$failures > 0}]
}

# design and settings
if {![info exists ::env(PLATFORM_DIR)] && [info exists ::env(FLOW_HOME)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
set settings [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : [file join [file dirname [info script]] settings.tcl]}]
check load {
  source $settings
  set design $::env(CHECK_DESIGN)
  if {[file extension $design] eq ".odb"} {
    read_db $design
  } else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_flavours { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    read_lef $platform_dir/lef/$macro_master.lef
    read_def $design
  }
}
if {$failures} finish
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

check utilization {
  lassign [scan_cell_area $block] logic spare
  set macro_area 0.0
  foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
  set utilization [expr {($logic + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
  set tolerance 0.03
  report utilization [expr {abs($utilization - $core_utilization) <= $tolerance}] \
    [format "%.3f of the core (%.3f +- %.2f)" $utilization $core_utilization $tolerance]
}

check aspect {
  set aspect [expr {double([$core dx]) / [$core dy]}]
  set tolerance 0.02
  report aspect [expr {abs($aspect - $aspect_ratio) <= $tolerance * $aspect_ratio}] \
    [format "core %.1f x %.1f um, %.3f (%.2f +- %.0f%%)" [um [$core dx]] [um [$core dy]] $aspect $aspect_ratio [expr {100 * $tolerance}]]
}

# macro field
check macro_field {
  set wanted [expr {$macro_rows * $macro_columns}]
  set bad {}
  foreach inst $macros {
    if {[lsearch -exact {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} { lappend bad "[$inst getName] [$inst getPlacementStatus]" }
  }
  set west [::tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]]
  set south [::tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]]
  set flush [expr {$west == [$core xMin] && $south == [$core yMin]}]
  report macro_field [expr {[llength $macros] == $wanted && $bad eq {} && $flush}] \
    "[llength $macros] of $wanted macros fixed[expr {$flush ? {, flush with the core's south and west edges} : {, not flush with the core's corner}}][expr {$bad eq {} ? {} : ", loose: [join $bad {, }]"}]"
}

# The keep-out is the halo where the macro has one, else the rows cut around it.
check macro_halo {
  set halo [expr {round($macro_halo * $dbu)}]
  set bad {}
  set with_halo 0
  foreach inst $macros {
    set box [$inst getHalo]
    if {$box ne "NULL"} {
      if {[$box xMin] < $halo || [$box yMin] < $halo || [$box xMax] < $halo || [$box yMax] < $halo} {
        lappend bad "[$inst getName] has a halo under $macro_halo um"
      }
      incr with_halo
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo + 1}]
    set y0 [expr {[$box yMin] - $halo + 1}]
    set x1 [expr {[$box xMax] + $halo - 1}]
    set y1 [expr {[$box yMax] + $halo - 1}]
    foreach row [$block getRows] {
      set r [$row getBBox]
      if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
        lappend bad "row [$row getName] enters the keep-out of [$inst getName]"
        break
      }
    }
  }
  report macro_halo [expr {$bad eq {} && [llength $macros] > 0}] [expr {$bad eq {} ? "[llength $macros] macros kept $macro_halo um clear of rows, $with_halo with a halo" : [join [lrange $bad 0 3] {; }]}]
}

# Pins face the channel: the left macro of a pair is mirrored about the Y
# axis (DEF FN), the right one is not (N).
check macro_orientation {
  set rows [dict create]
  foreach inst $macros { dict lappend rows [[$inst getBBox] yMin] $inst }
  set bad {}
  set narrowest Inf
  dict for {y row} $rows {
    set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
    foreach {left right} $row {
      if {$right eq ""} { lappend bad "[$left getName] has no partner"; continue }
      if {[$left getOrient] ne "MY"} { lappend bad "[$left getName] is [$left getOrient], left of a channel" }
      if {[$right getOrient] ne "R0"} { lappend bad "[$right getName] is [$right getOrient], right of a channel" }
      set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
      set narrowest [expr {min($narrowest, $channel)}]
      if {$channel < $channel_min_width} { lappend bad [format "channel at %.1f um is %.2f um wide" [um [[$left getBBox] xMax]] $channel] }
    }
  }
  report macro_orientation [expr {$bad eq {}}] [expr {$bad eq {} ? [format "%d pairs face their channels, the narrowest %.2f um" [expr {[llength $macros] / 2}] $narrowest] : [join [lrange $bad 0 3] {; }]}]
}

# pins
proc pin_side {bterm} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} { return unplaced }
  set box [[lindex $bpins 0] getBBox]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

proc pin_layer {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [[$box getTechLayer] getName]
}

check pin_sides {
  set sides {
    north {lookup_valid lookup_ready lookup_mask* lookup_index* result_valid result_data*}
    west {table_valid table_ready table_addr* table_data* hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp}
    south {clk rst_n scan_en scan_in* scan_out*}
  }
  set west [expr {[info exists west_pin_layers] ? $west_pin_layers : $west_pin_layer}]
  set layers [dict create north $north_pin_layer south $south_pin_layer west $west]
  set bad {}
  set counted 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [string map {\\ {}} [$bterm getName]]
    set planned ""
    dict for {side patterns} $sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} { set planned $side }
      }
    }
    set side [pin_side $bterm]
    incr counted
    if {$planned eq ""} {
      lappend bad "$name has no planned side"
    } elseif {$side ne $planned} {
      lappend bad "$name on $side, planned $planned"
    } elseif {[pin_layer $bterm] ni [dict get $layers $side]} {
      lappend bad "$name on [pin_layer $bterm], planned [dict get $layers $side]"
    }
  }
  report pin_sides [expr {$bad eq {}}] [expr {$bad eq {} ? "$counted pins on their planned edges and layers" : "[llength $bad] misplaced: [join [lrange $bad 0 3] {; }]"}]
}

check pin_clock {
  set bterm [$block findBTerm clk]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set east [expr {[$core xMax] - round($east_column_width * $dbu)}]
  report pin_clock [expr {[pin_side $bterm] eq "south" && [$box xMin] >= $east}] \
    [format "clk at x = %.2f um on the %s edge, east column from %.2f um" [um [$box xMin]] [pin_side $bterm] [um $east]]
}

check lane_order {
  set spans {}
  set bad {}
  for {set lane 0} {$lane < 16} {incr lane} {
    set names [list "lookup_mask\[$lane\]"]
    for {set bit 0} {$bit < 12} {incr bit} { lappend names "lookup_index\[[expr {12 * $lane + $bit}]\]" }
    for {set bit 0} {$bit < 64} {incr bit} { lappend names "result_data\[[expr {64 * $lane + $bit}]\]" }
    set xs {}
    foreach name $names {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} { lappend bad "$name missing"; continue }
      lappend xs [[[lindex [$bterm getBPins] 0] getBBox] xMin]
    }
    if {$xs eq {}} continue
    lappend spans [list $lane [::tcl::mathfunc::min {*}$xs] [::tcl::mathfunc::max {*}$xs]]
  }
  foreach this [lrange $spans 0 end-1] next [lrange $spans 1 end] {
    if {[lindex $this 2] >= [lindex $next 1]} { lappend bad "lane [lindex $next 0] overlaps or precedes lane [lindex $this 0]" }
  }
  report lane_order [expr {$bad eq {} && [llength $spans] == 16}] [expr {$bad eq {} ? "16 lanes west to east, each lane's pins together" : [join [lrange $bad 0 3] {; }]}]
}

check routing_layers {
  lassign [split $signal_layers -] bottom top
  set tech [[ord::get_db] getTech]
  set lowest [[$tech findLayer M1] getRoutingLevel]
  set highest [[$tech findLayer M7] getRoutingLevel]
  set bad {}
  if {[$tech findLayer $bottom] eq "NULL" || [$tech findLayer $top] eq "NULL"} { error "unknown layers $signal_layers" }
  if {[[$tech findLayer $bottom] getRoutingLevel] < $lowest} { lappend bad "signals start on $bottom" }
  if {$top ne "M7"} { lappend bad "signals end on $top, not M7" }
  set wired 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wired
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} continue
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level < $lowest || $level > $highest} { lappend bad "[$net getName] on [[$shape getTechLayer] getName]"; break }
    }
  }
  report routing_layers [expr {$bad eq {}}] [expr {$bad eq {} ? "signals on $signal_layers within M1 to M7, $wired nets wired" : [join [lrange $bad 0 3] {; }]}]
}

# Follows a net through buffers and inverters to the pins it reaches.
proc scan_reach {net} {
  set reached {}
  set queue [list $net]
  set seen [dict create]
  while {$queue ne {}} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend reached $bterm }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set outputs [lmap o [$inst getITerms] {expr {[$o isOutputSignal] && [$o getNet] ne "NULL" ? $o : [continue]}}]
      if {[llength [scan_signal_inputs $inst]] == 1 && [llength $outputs] == 1 && [$inst findITerm CLK] eq "NULL"} {
        lappend queue [[lindex $outputs 0] getNet]
      } else {
        lappend reached $iterm
      }
    }
  }
  return $reached
}

check scan_chains {
  set chain_of [dict create]
  set chains {}
  set bad {}
  for {set i 0} {$i < $scan_chain_count} {incr i} {
    set bterm [$block findBTerm "scan_in\[$i\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { lappend bad "scan_in\[$i\] unconnected"; continue }
    set net [$bterm getNet]
    set flops {}
    set clocks {}
    while 1 {
      set reach [scan_reach $net]
      set next [lmap pin $reach {expr {[string match *ITerm* $pin] && [[$pin getMTerm] getName] eq "SI" ? $pin : [continue]}}]
      set out [lmap pin $reach {expr {[string match *BTerm* $pin] && [string match scan_out* [$pin getName]] ? [string map {\\ {}} [$pin getName]] : [continue]}}]
      if {[llength $next] == 1 && $out eq {}} {
        set inst [[lindex $next 0] getInst]
        if {[dict exists $chain_of $inst]} { lappend bad "chain $i meets [$inst getName] twice"; break }
        dict set chain_of $inst $i
        lappend flops $inst
        set clock [scan_clock_source [$inst findITerm CLK]]
        if {$clock ni $clocks} { lappend clocks $clock }
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} { lappend bad "chain $i stops at [$inst getName]"; break }
      } elseif {$next eq {} && $out eq [list "scan_out\[$i\]"]} {
        break
      } else {
        lappend bad "chain $i forks or strays after [llength $flops] flops (to [llength $next] SI pins and {$out})"
        break
      }
    }
    lappend chains [list $i $clocks [llength $flops]]
    foreach inst $flops {
      if {[scan_is_synchronizer $inst]} { lappend bad "chain $i holds synchronizer [$inst getName]" }
    }
    if {[llength $clocks] != 1} { lappend bad "chain $i mixes clocks {$clocks}" }
  }
  set orphans 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chain_of $inst]} { incr orphans }
  }
  if {$orphans} { lappend bad "$orphans scan flops on no chain" }

  # balance: lengths within a clock differ by one at most, and the longest
  # is the shortest that whole chains of one clock each allow
  set by_clock [dict create]
  foreach chain $chains { dict lappend by_clock [lindex $chain 1] [lindex $chain 2] }
  set longest 0
  dict for {clock lengths} $by_clock {
    set longest [expr {max($longest, [::tcl::mathfunc::max {*}$lengths])}]
    if {[::tcl::mathfunc::max {*}$lengths] - [::tcl::mathfunc::min {*}$lengths] > 1} { lappend bad "chains on $clock differ by more than one" }
  }
  set counts [dict map {clock lengths} $by_clock {expr {[tcl::mathop::+ {*}$lengths]}}]
  set share [dict map {clock n} $counts {expr 1}]
  for {set spent [dict size $counts]} {$spent < $scan_chain_count} {incr spent} {
    set worst [lindex [lsort -stride 2 -index 1 -integer -decreasing [dict map {clock n} $counts {expr {($n + [dict get $share $clock] - 1) / [dict get $share $clock]}}]] 0]
    dict incr share $worst
  }
  set best [::tcl::mathfunc::max {*}[dict values [dict map {clock n} $counts {expr {($n + [dict get $share $clock] - 1) / [dict get $share $clock]}}]]]
  if {$longest > $best} { lappend bad "longest chain $longest, $best possible" }
  set summary [join [dict values [dict map {clock lengths} $by_clock {format "%s %d x %d-%d" $clock [llength $lengths] [::tcl::mathfunc::min {*}$lengths] [::tcl::mathfunc::max {*}$lengths]}]] ", "]
  report scan_chains [expr {$bad eq {} && [llength $chains] == $scan_chain_count}] \
    [expr {$bad eq {} ? "[llength $chains] chains, [dict size $chain_of] flops ($summary)" : [join [lrange $bad 0 3] {; }]}]
}

check scan_enable {
  set port [$block findBTerm scan_en]
  set bad {}
  set loads [scan_reach [$port getNet]]
  set reached [dict create]
  foreach iterm $loads { dict set reached $iterm 1 }
  set widest 0
  set queue [list [$port getNet]]
  while {$queue ne {}} {
    set queue [lassign $queue net]
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set widest [expr {max($widest, [llength $sinks])}]
    foreach iterm $sinks {
      set inst [$iterm getInst]
      if {[$inst findITerm SE] eq "NULL" && [$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  set missing 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SE] getNet] eq "NULL" || ![dict exists $reached [$inst findITerm SE]]} { incr missing }
  }
  if {$missing} { lappend bad "$missing scan flops without scan_en" }
  if {$widest > $scan_en_fanout} { lappend bad "a scan_en net drives $widest pins" }
  report scan_enable [expr {$bad eq {}}] [expr {$bad eq {} ? "[llength $loads] pins behind a tree of fanout $widest at most" : [join $bad {; }]}]
}

check spares {
  lassign [scan_cell_area $block] logic spare
  set share [expr {$spare / $logic}]
  set grant [$block findInst spare_grant_flop0]
  set bad {}
  if {abs($share - $spare_area_share) > $spare_area_tolerance} { lappend bad [format "%.2f%% of the logic" [expr {100 * $share}]] }
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string first u_grant [$inst getName]] < 0} continue
    lassign [scan_center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  if {$grant eq "NULL" || $xs eq {}} {
    lappend bad "no group beside the grant logic"
  } else {
    lassign [scan_center $grant] x y
    set distance [um [expr {abs($x - [tcl::mathop::+ {*}$xs] / [llength $xs]) + abs($y - [tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    if {$distance > 10} { lappend bad [format "grant group %.1f um from the grant logic" $distance] }
  }
  report spares [expr {$bad eq {}}] [format "%.1f um2, %.2f%% of %.1f um2 (%.1f +- %.1f%%)%s" $spare [expr {100 * $share}] $logic \
    [expr {100 * $spare_area_share}] [expr {100 * $spare_area_tolerance}] [expr {$bad eq {} ? "" : ": [join $bad {; }]"}]]
}

finish
