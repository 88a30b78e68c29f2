source [file join [file dirname [info script]] common.tcl]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc group_of {name} {
  return [regsub {_[^_]+$} $name {}]
}

# Follows a net back through buffers and inverters to the flop or input port
# that drives it.
proc chain_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [plain [$bterm getName]] }
    }
    set driver [scan_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set inputs [scan_signal_inputs $inst]
    if {[llength $inputs] != 1 || [$inst findITerm CLK] ne "NULL"} { return [plain [$inst getName]] }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set spread_limit 1.5
set hclk_flops_least 2
set sample_step 2.0

attempt load {
  set map_file [input SPARE_MAP $scan_report_dir/spares.csv]
  set channel [open $map_file]
  set header [gets $channel]
  if {$header ne "name,master,x,y,clock"} { error "$map_file starts with '$header'" }
  set spares [dict create]
  set map_clock [dict create]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(spare_\w+),(\w+),(-?[0-9.]+),(-?[0-9.]+),(clk|hclk)$} $line -> name master x y clock]} {
      error "$map_file: cannot read '$line'"
    }
    dict set spares $name [list $master $x $y]
    dict set map_clock $name $clock
  }
  close $channel
  if {[dict size $spares] == 0} { error "$map_file lists no spare cell" }

  read_views
  set placed [load_def [input PLACED_DEF build/pnr/3_place.def]]
  lassign [scan_cell_area $placed] placed_logic
  set block [load_def [input FINAL_DEF build/pnr/6_final.def]]
  set dbu [$block getDbUnitsPerMicron]
}
if {$failed} finish

# Each cell of the map is in the final layout with its master, because the
# metal-only revision can use only what A0 placed.
attempt spare_cells {
  set missing {}
  set groups [dict create]
  set flops {}
  set moves [dict create]
  dict for {name planned} $spares {
    lassign $planned master x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend missing "$name missing"
      continue
    }
    if {[[$inst getMaster] getName] ne $master} { lappend missing "$name is [[$inst getMaster] getName]" }
    dict lappend groups [group_of $name] $inst
    lassign [$inst getLocation] placed_x placed_y
    dict lappend moves [group_of $name] [list [expr {[um $placed_x] - $x}] [expr {[um $placed_y] - $y}]]
    if {[$inst findITerm CLK] ne "NULL"} { lappend flops $inst }
  }
  item spare_cells [expr {$missing eq {}}] "[expr {[dict size $spares] - [llength $missing]}] of [dict size $spares]" \
    "every cell of the map" "([dict size $groups] groups, [llength $flops] flops[expr {$missing eq {} ? "" : "; [join [lrange $missing 0 3] {, }]"}])"
}

# how far placement took each group from its planned place
attempt spare_moves {
  set moved {}
  dict for {group offsets} $moves {
    set dx [expr {[tcl::mathop::+ {*}[lmap offset $offsets {lindex $offset 0}]] / [llength $offsets]}]
    set dy [expr {[tcl::mathop::+ {*}[lmap offset $offsets {lindex $offset 1}]] / [llength $offsets]}]
    lappend moved [list $group [expr {hypot($dx, $dy)}]]
  }
  set moved [lsort -real -decreasing -index 1 $moved]
  set far [lmap entry $moved {expr {[lindex $entry 1] > 10.0 ? [format "%s %.1f um" {*}$entry] : [continue]}}]
  note spare_moves "[llength $far] of [llength $moved] groups more than 10 um from their planned place[expr {$far eq {} ? "" : ": [join $far {, }]"}]"
}

attempt spare_area {
  set area 0.0
  dict for {name planned} $spares {
    set master [lindex $planned 0]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "$master of $name has no LEF" }
    set area [expr {$area + double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
  }
  set share [expr {$area / $placed_logic}]
  item spare_area [expr {abs($share - $spare_area_share) <= $spare_area_tolerance}] [format "%.2f%%" [expr {100 * $share}]] \
    [format "%.1f +- %.1f%%" [expr {100 * $spare_area_share}] [expr {100 * $spare_area_tolerance}]] \
    [format "(%.1f um2 of spares, %.1f um2 of cells at placement)" $area $placed_logic]
}

# The spread is the farthest that any point of the rows lies from the centre
# of a group, over a grid of points 2 um apart, in units of the pitch that
# the same count of groups would have on a square lattice over the rows.
# The planned grid of this layout reaches 1.2, because groups are dropped from
# it to reach the exact count and the channels are narrow. The limit of 1.5
# fails a patch of four missing groups or a channel without groups.
attempt spare_spread {
  set centres {}
  dict for {group insts} $groups {
    set xs [lmap inst $insts {lindex [scan_center $inst] 0}]
    set ys [lmap inst $insts {lindex [scan_center $inst] 1}]
    lappend centres [list [um [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] [um [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
  }
  if {[llength $centres] < 2} { error "[llength $centres] groups placed" }

  set core [$block getCoreArea]
  set blockages [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
  }]
  set spans [dict create]
  set bottom [expr {[um [$core yMin]] + $sample_step / 2}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {$bottom + ceil(([um [$box yMin]] - $bottom) / $sample_step) * $sample_step}]
    if {$y < [um [$box yMax]]} { dict lappend spans $y [list [um [$box xMin]] [um [$box xMax]]] }
  }

  set points 0
  set farthest 0.0
  set where {}
  dict for {y row_spans} $spans {
    foreach span $row_spans {
      lassign $span low high
      for {set x [expr {[um [$core xMin]] + $sample_step / 2}]} {$x < $high} {set x [expr {$x + $sample_step}]} {
        if {$x < $low} continue
        set blocked 0
        foreach box $blockages {
          lassign $box x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set blocked 1; break }
        }
        if {$blocked} continue
        incr points
        set nearest Inf
        foreach centre $centres {
          lassign $centre cx cy
          set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
        }
        if {$nearest > $farthest} {
          set farthest $nearest
          set where [list $x $y]
        }
      }
    }
  }
  if {$points == 0} { error "no row points to sample" }
  set pitch [expr {sqrt($points * $sample_step * $sample_step / [llength $centres])}]
  set spread [expr {$farthest / $pitch}]
  item spare_spread [expr {$spread <= $spread_limit}] [format "%.2f pitch" $spread] "$spread_limit pitch" \
    [format "(%.1f um at (%.1f, %.1f) um, pitch %.1f um for %d groups over %d points)" $farthest {*}$where $pitch [llength $centres] $points]
}

# After the tree each spare flop hangs on a leaf of the clock that the map
# gives its group: a clock net driven by a buffer or inverter whose path goes
# back to that port.
attempt spare_clock {
  set bad {}
  set hclk_flops 0
  foreach inst $flops {
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    set name [plain [$inst getName]]
    set wanted [dict get $map_clock $name]
    if {$wanted eq "hclk"} { incr hclk_flops }
    if {$net eq "NULL"} { lappend bad "$name unclocked"; continue }
    set source [scan_clock_source $pin]
    set driver [scan_driver $net]
    if {$source ne $wanted} {
      lappend bad "$name clocked from '$source', mapped to $wanted"
    } elseif {[$net getSigType] ne "CLOCK"} {
      lappend bad "$name on [plain [$net getName]], not a clock net"
    } elseif {$driver eq "" || [llength [scan_signal_inputs [$driver getInst]]] != 1 || [[$driver getInst] findITerm GCLK] ne "NULL"} {
      lappend bad "$name on [plain [$net getName]], not driven by a tree buffer"
    }
  }
  if {$hclk_flops < $hclk_flops_least} { lappend bad "$hclk_flops flops mapped to hclk, $hclk_flops_least needed" }
  item spare_clock [expr {$bad eq {} && $flops ne {}}] "[expr {[llength $flops] - [llength $bad]}] of [llength $flops] flops on leaves of their clock" \
    "every spare flop" "($hclk_flops on hclk[expr {$bad eq {} ? "" : "; [join [lrange $bad 0 3] {; }]"}])"
}

# Each spare flop is in the chain listing, on a chain of its mapped clock, and the layout
# joins it to the flops listed on either side.
attempt spare_chain {
  set listing_file [input CHAIN_LISTING $scan_report_dir/chains.txt]
  set channel [open $listing_file]
  gets $channel
  set position [dict create]
  set chains 0
  while {[gets $channel line] >= 0} {
    if {[scan $line "%d %s %d %s %s" index clock length scan_in scan_out] != 5} { error "$listing_file: cannot read '$line'" }
    set order_channel [open [file join [file dirname $listing_file] [format chain%02d.txt $index]]]
    set order [split [string trim [read $order_channel]] \n]
    close $order_channel
    if {[llength $order] != $length} { error "chain $index lists [llength $order] flops, chains.txt $length" }
    set members [linsert [linsert $order 0 $scan_in] end $scan_out]
    for {set k 1} {$k <= $length} {incr k} {
      dict set position [lindex $members $k] [list $clock [lindex $members [expr {$k - 1}]] [lindex $members [expr {$k + 1}]]]
    }
    incr chains
  }
  close $channel
  if {$chains == 0} { error "$listing_file lists no chain" }

  set bad {}
  foreach inst $flops {
    set name [plain [$inst getName]]
    if {![dict exists $position $name]} { lappend bad "$name on no chain"; continue }
    lassign [dict get $position $name] clock before after
    if {$clock ne [dict get $map_clock $name]} { lappend bad "$name on a chain of $clock, mapped to [dict get $map_clock $name]" }
    set source [chain_source [[$inst findITerm SI] getNet]]
    if {$source ne $before} { lappend bad "$name shifts from '$source', listed after $before" }
    if {[string match scan_out* $after]} {
      set next_net [[$block findBTerm $after] getNet]
    } else {
      set next [$block findInst [string map {[ \\[ ] \\]} $after]]
      if {$next eq "NULL"} { lappend bad "$after, listed after $name, is missing"; continue }
      set next_net [[$next findITerm SI] getNet]
    }
    set source [chain_source $next_net]
    if {$source ne $name} { lappend bad "$after shifts from '$source', listed after $name" }
  }
  item spare_chain [expr {$bad eq {} && $flops ne {}}] "[expr {[llength $flops] - [llength $bad]}] of [llength $flops] flops" \
    "every spare flop" "(on $chains chains[expr {$bad eq {} ? "" : "; [join [lrange $bad 0 3] {; }]"}])"
}

finish
