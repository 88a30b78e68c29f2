source [file join [file dirname [file normalize [info script]]] settings.tcl]
set pnr_dir $::env(PNR_DIR)
set database [expr {[info exists ::env(ROUTE_CUTS_DB)] ? $::env(ROUTE_CUTS_DB) : "$pnr_dir/5_1_global.odb"}]
set out_dir [expr {[info exists ::env(ROUTE_CUTS_DIR)] ? $::env(ROUTE_CUTS_DIR) : $pnr_dir}]
set started [clock milliseconds]

if {[file pathtype $database] ne "absolute"} {
  set database [file join [pwd] $database]
}
if {![file exists $database]} {
  error "route cuts: no database $database"
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} { format %.3f [expr {double($value) / $::dbu}] }
proc bin {edges value} { lsearch -sorted -integer -bisect $edges $value }
proc nearest_line {edges value} {
  set index [bin $edges $value]
  set below [lindex $edges $index]
  set above [lindex $edges [expr {$index + 1}]]
  expr {$above ne "" && $above - $value < $value - $below ? $above : $below}
}

# gcells
set gcell_grid [$block getGCellGrid]
if {$gcell_grid eq "NULL"} {
  error "route cuts: $database has no gcell grid"
}
set column_edges [concat [$gcell_grid getGridX] [$die xMax]]
set row_edges [concat [$gcell_grid getGridY] [$die yMax]]
set column_count [expr {[llength $column_edges] - 1}]
set row_count [expr {[llength $row_edges] - 1}]

# routing layers and their tracks
lassign [split $signal_layers -] bottom_layer top_layer
set layers {}
set horizontal_layers {}
set vertical_layers {}
for {set level [[$tech findLayer $bottom_layer] getRoutingLevel]} \
    {$level <= [[$tech findLayer $top_layer] getRoutingLevel]} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set name [$layer getName]
  set track_grid [$block findTrackGrid $layer]
  if {$track_grid eq "NULL"} {
    error "route cuts: no tracks on $name"
  }
  lappend layers $name
  set spacing($name) [$layer getSpacing]
  set reach($name) [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lappend horizontal_layers $name
    set horizontal($name) 1
    set tracks($name) [lsort -integer -unique [$track_grid getGridY]]
    set along_edges($name) $column_edges
    set across_edges($name) $row_edges
  } else {
    lappend vertical_layers $name
    set horizontal($name) 0
    set tracks($name) [lsort -integer -unique [$track_grid getGridX]]
    set along_edges($name) $row_edges
    set across_edges($name) $column_edges
  }
}

# macro field and north band
set macros {}
set field_top ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$field_top eq "" || [$box yMax] > $field_top} { set field_top [$box yMax] }
}
if {![llength $macros]} {
  error "route cuts: no macros in $database"
}
set band_bottom [expr {$field_top + round($macro_halo * $dbu)}]
set band_top [$core yMax]
if {$band_bottom >= $band_top} {
  error "route cuts: the macro field reaches the core top"
}

# Cuts and the boundary sit on gcell lines, so that a guide crosses one only by
# spanning two gcells.
set quarter_names {"west quarter" "second quarter" "third quarter" "east quarter"}
set quarter_edges [list [$die xMin]]
set cut_names {west middle east}
set cuts {}
foreach quarter {1 2 3} {
  lappend quarter_edges [expr {round([$core xMin] + [$core dx] * $quarter / 4.0)}]
  lappend cuts [nearest_line $column_edges [lindex $quarter_edges end]]
}
lappend quarter_edges [$die xMax]
set boundary [nearest_line $row_edges $band_bottom]
for {set column 0} {$column < $column_count} {incr column} {
  set middle [expr {([lindex $column_edges $column] + [lindex $column_edges $column+1]) / 2}]
  lappend column_quarter [expr {min(3, max(0, [bin $quarter_edges $middle]))}]
}
for {set row 0} {$row < $row_count} {incr row} {
  set middle [expr {([lindex $row_edges $row] + [lindex $row_edges $row+1]) / 2}]
  lappend row_in_band [expr {$middle >= $band_bottom && $middle <= $band_top}]
}

# supply wires and vias
foreach name $layers { set shapes($name) {} }
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach sbox [$wire getWires] {
      if {![$sbox isVia]} {
        set name [[$sbox getTechLayer] getName]
        if {[info exists shapes($name)]} {
          set box [$sbox getBox]
          lappend shapes($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} { set via [$sbox getBlockVia] }
      lassign [$sbox getViaXY] x y
      foreach box [$via getBoxes] {
        set name [[$box getTechLayer] getName]
        if {[info exists shapes($name)]} {
          lappend shapes($name) [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
      }
    }
  }
}

# A supply shape takes every track whose minimum-width wire would come closer
# than the layer's minimum spacing, and blocks it over its length plus that
# spacing. Shadows hold the first and last track taken and the blocked span.
foreach name $layers {
  set shadows($name) {}
  foreach box $shapes($name) {
    if {$horizontal($name)} {
      lassign $box along0 across0 along1 across1
    } else {
      lassign $box across0 along0 across1 along1
    }
    set first [expr {[bin $tracks($name) [expr {$across0 - $reach($name)}]] + 1}]
    set last [bin $tracks($name) [expr {$across1 + $reach($name) - 1}]]
    if {$first > $last} continue
    lappend shadows($name) [list $first $last [expr {$along0 - $spacing($name)}] [expr {$along1 + $spacing($name)}]]
  }
}

# tracks from low to high, and those of them clear over the whole window
proc track_range {name low high} {
  list [expr {[bin $::tracks($name) [expr {$low - 1}]] + 1}] [bin $::tracks($name) $high]
}
proc clear_tracks {name position window low high} {
  lassign [track_range $name $low $high] first last
  set start [expr {$position - $window / 2}]
  set end [expr {$position + $window / 2}]
  set blocked [dict create]
  foreach shadow $::shadows($name) {
    lassign $shadow from to along0 along1
    if {$to < $first || $from > $last || $along1 <= $start || $along0 >= $end} continue
    for {set track [expr {max($from, $first)}]} {$track <= min($to, $last)} {incr track} {
      dict set blocked $track {}
    }
  }
  expr {$last - $first + 1 - [dict size $blocked]}
}
proc track_count {name low high} {
  lassign [track_range $name $low $high] first last
  expr {$last - $first + 1}
}

# free tracks per gcell
foreach name $layers {
  set lane_of_track {}
  array unset lane_tracks
  foreach track $tracks($name) {
    set lane [bin $across_edges($name) $track]
    lappend lane_of_track $lane
    incr lane_tracks($lane)
  }
  set last_step [expr {[llength $along_edges($name)] - 2}]
  array unset taken
  foreach shadow $shadows($name) {
    lassign $shadow from to along0 along1
    set step0 [expr {max(0, [bin $along_edges($name) [expr {$along0 + 1}]])}]
    set step1 [expr {min($last_step, [bin $along_edges($name) [expr {$along1 - 1}]])}]
    for {set track $from} {$track <= $to} {incr track} {
      set lane [lindex $lane_of_track $track]
      for {set step $step0} {$step <= $step1} {incr step} {
        set taken($step,$lane,$track) {}
      }
    }
  }
  array unset blocked_count
  foreach key [array names taken] {
    incr blocked_count([join [lrange [split $key ,] 0 1] ,])
  }
  for {set step 0} {$step <= $last_step} {incr step} {
    for {set lane 0} {$lane < [llength $across_edges($name)] - 1} {incr lane} {
      set count [expr {[info exists lane_tracks($lane)] ? $lane_tracks($lane) : 0}]
      if {[info exists blocked_count($step,$lane)]} { incr count -$blocked_count($step,$lane) }
      if {$horizontal($name)} {
        set free($name,$step,$lane) $count
      } else {
        set free($name,$lane,$step) $count
      }
    }
  }
}

# A net's guides overlap at its vias, so a net counts once per gcell and layer,
# and once per gcell row or column at a cut.
set guide_count 0
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue

  set pins {}
  foreach iterm [$net getITerms] { lappend pins [$iterm getBBox] }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getBBox] }
  if {[llength $pins]} {
    set west [tcl::mathfunc::min {*}[lmap box $pins {$box xMin}]]
    set east [tcl::mathfunc::max {*}[lmap box $pins {$box xMax}]]
    set south [tcl::mathfunc::min {*}[lmap box $pins {$box yMin}]]
    set north [tcl::mathfunc::max {*}[lmap box $pins {$box yMax}]]
    if {$north > $band_bottom && $south < $band_top} {
      foreach cut $cuts index {0 1 2} {
        if {$west < $cut && $cut < $east} { incr nets_across($index) }
      }
    }
  }

  set guides [$net getGuides]
  if {![llength $guides]} continue
  incr routed_nets
  incr guide_count [llength $guides]
  array unset covered
  array unset crossed
  foreach guide $guides {
    set name [[$guide getLayer] getName]
    if {![info exists horizontal($name)]} continue
    set box [$guide getBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set column0 [bin $column_edges $x0]
    set column1 [bin $column_edges [expr {$x1 - 1}]]
    set row0 [bin $row_edges $y0]
    set row1 [bin $row_edges [expr {$y1 - 1}]]
    for {set column $column0} {$column <= $column1} {incr column} {
      for {set row $row0} {$row <= $row1} {incr row} {
        set covered($name,$column,$row) {}
      }
    }
    if {$horizontal($name)} {
      foreach cut $cuts index {0 1 2} {
        if {$x0 >= $cut || $cut >= $x1} continue
        for {set row $row0} {$row <= $row1} {incr row} {
          if {[lindex $row_in_band $row]} { set crossed($name,$index,$row) {} }
        }
      }
    } elseif {$y0 < $boundary && $boundary < $y1} {
      for {set column $column0} {$column <= $column1} {incr column} {
        set crossed($name,[lindex $column_quarter $column],$column) {}
      }
    }
  }
  foreach key [array names covered] { incr demand($key) }
  foreach key [array names crossed] { incr crossings([join [lrange [split $key ,] 0 1] ,]) }
}
if {$guide_count == 0} {
  error "route cuts: $database holds no global route guides"
}

# gcell table
file mkdir $out_dir/reports
set table_file $out_dir/reports/5_route_gcells.csv
set table [open $table_file w]
puts $table "# generated by flow/route_cuts.tcl from $database"
puts $table "# dbu $dbu"
puts $table "# column_edges $column_edges"
puts $table "# row_edges $row_edges"
puts $table "# horizontal $horizontal_layers"
puts $table "# vertical $vertical_layers"
foreach macro $macros { puts $table "# macro $macro" }
foreach cut $cuts { puts $table "# cut $cut" }
puts $table "# boundary $boundary"
set header {column row}
foreach name $layers { lappend header ${name}_demand ${name}_free }
puts $table [join $header ,]
for {set row 0} {$row < $row_count} {incr row} {
  for {set column 0} {$column < $column_count} {incr column} {
    set line "$column,$row"
    foreach name $layers {
      set key $name,$column,$row
      set used [expr {[info exists demand($key)] ? $demand($key) : 0}]
      append line ,$used,$free($key)
      if {$used == 0} continue
      incr busy($name)
      if {$used > $free($key)} { incr over($name) }
      set ratio [expr {$free($key) ? double($used) / $free($key) : Inf}]
      if {![info exists worst($name)] || $ratio > [lindex $worst($name) 0]} {
        set worst($name) [list $ratio $column $row]
      }
    }
    puts $table $line
  }
}
close $table

# report
set report [open $out_dir/reports/5_route_cuts.rpt w]
puts $report "Generated by flow/route_cuts.tcl from $database."
puts $report "The north band runs from the top of the highest macro plus its [format %.1f $macro_halo] um halo to the core top."
puts $report "Demand is the number of nets whose global route guides on a layer span the cut's gcell line,\
  counted once per gcell row or column, in rows or columns whose centre lies in the band."
puts $report "Free tracks are tracks clear of supply wires and vias, each shape widened by the layer's minimum\
  spacing, across a window of one strap pitch centred on the cut ([dict get $strap_m5 pitch] um of the M5 straps\
  for the vertical cuts, [dict get $strap_m6 pitch] um of the M6 straps for the boundary)."
puts $report "A track is free only if it is clear across the whole window, because a straight wire on it passes\
  both straps of a pair and their via stacks. The router's layer adjustments are not taken off."
puts $report "Nets at a cut are the non-supply nets with pins on both sides of it and a pin bounding box that reaches into the band."
puts $report ""

set m5_pitch [expr {round([dict get $strap_m5 pitch] * $dbu)}]
puts $report "Vertical cuts through the band (y [um $band_bottom] to [um $band_top] um)"
set line [format "%-8s %8s %6s" cut "x (um)" nets]
foreach name [concat $horizontal_layers "all"] {
  append line [format "  %9s %7s" "$name use" "$name free"]
}
puts $report $line
foreach cut $cuts index {0 1 2} cut_name $cut_names {
  set nets [expr {[info exists nets_across($index)] ? $nets_across($index) : 0}]
  set line [format "%-8s %8s %6d" $cut_name [um $cut] $nets]
  set total_use 0
  set total_free 0
  foreach name $horizontal_layers {
    set use [expr {[info exists crossings($name,$index)] ? $crossings($name,$index) : 0}]
    set clear [clear_tracks $name $cut $m5_pitch $band_bottom $band_top]
    append line [format "  %9d %7d" $use $clear]
    incr total_use $use
    incr total_free $clear
  }
  puts $report [append line [format "  %9d %7d" $total_use $total_free]]
}
puts $report "Tracks in the band before the supply shapes are taken out:\
  [join [lmap name $horizontal_layers {format "%s %d" $name [track_count $name $band_bottom $band_top]}] {, }]."
puts $report ""

set m6_pitch [expr {round([dict get $strap_m6 pitch] * $dbu)}]
puts $report "Boundary between the macro field and the band (y [um $boundary] um, the gcell line nearest [um $band_bottom] um)"
set line [format "%-16s %17s" span "x (um)"]
foreach name $vertical_layers {
  append line [format "  %9s %7s" "$name use" "$name free"]
}
puts $report $line
foreach quarter {0 1 2 3 whole} {
  if {$quarter eq "whole"} {
    set span_name "whole width"
    set low [lindex $quarter_edges 0]
    set high [lindex $quarter_edges end]
  } else {
    set span_name [lindex $quarter_names $quarter]
    set low [lindex $quarter_edges $quarter]
    set high [lindex $quarter_edges $quarter+1]
  }
  set line [format "%-16s %8s-%8s" $span_name [um $low] [um $high]]
  foreach name $vertical_layers {
    set use 0
    foreach index [expr {$quarter eq "whole" ? {0 1 2 3} : $quarter}] {
      if {[info exists crossings($name,$index)]} { incr use $crossings($name,$index) }
    }
    # a track on a quarter line belongs to the quarter east of it
    set clear [clear_tracks $name $boundary $m6_pitch $low [expr {$high - ($quarter in {0 1 2})}]]
    append line [format "  %9d %7d" $use $clear]
  }
  puts $report $line
}
set die_width_tracks [lmap name $vertical_layers {format "%s %d" $name [track_count $name [$die xMin] [$die xMax]]}]
puts $report "Tracks across the whole width before the supply shapes are taken out: [join $die_width_tracks {, }]."
puts $report ""

# cell area by region, taps left out
set field_east [::tcl::mathfunc::max {*}[lmap box $macros {lindex $box 2}]]
set macro_area 0.0
foreach box $macros {
  lassign $box x0 y0 x1 y1
  set macro_area [expr {$macro_area + double($x1 - $x0) * ($y1 - $y0)}]
}
set region_area(band) [expr {double([$core dx]) * ($band_top - $band_bottom)}]
set region_area(channels) [expr {double($field_east - [$core xMin]) * ($band_bottom - [$core yMin]) - $macro_area}]
set region_area(east) [expr {double([$core xMax] - $field_east) * ($band_bottom - [$core yMin])}]
foreach region {band channels east} { set cell_area($region) 0.0 }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} continue
  set box [$inst getBBox]
  set region [expr {[$box yMin] >= $band_bottom ? "band" : ([$box xMin] >= $field_east ? "east" : "channels")}]
  set cell_area($region) [expr {$cell_area($region) + double([$master getWidth]) * [$master getHeight]}]
}
puts $report "Cell area by region (taps left out; the channels count the field less the macros)"
puts $report [format "%-10s %12s %12s %8s" region "cells (um2)" "area (um2)" density]
foreach {region label} {band "north band" channels channels east "east column"} {
  puts $report [format "%-11s %11.1f %12.1f %8.3f" $label [expr {$cell_area($region) / $dbu / $dbu}] \
    [expr {$region_area($region) / $dbu / $dbu}] [expr {$cell_area($region) / $region_area($region)}]]
}
puts $report ""

puts $report "Gcells by layer (a net counts once per gcell, against the gcell's tracks clear of supply shapes)"
puts $report [format "%-6s %12s %12s %10s %24s" layer "with demand" "over free" "worst" "gcell at x, y (um)"]
foreach name $layers {
  set with [expr {[info exists busy($name)] ? $busy($name) : 0}]
  set above [expr {[info exists over($name)] ? $over($name) : 0}]
  if {[info exists worst($name)]} {
    lassign $worst($name) ratio column row
    set ratio [if {$ratio < Inf} {format %.2f $ratio} else {string cat "no track"}]
    set place "[um [lindex $column_edges $column]], [um [lindex $row_edges $row]]"
  } else {
    set ratio -
    set place -
  }
  puts $report [format "%-6s %12d %12d %10s %24s" $name $with $above $ratio $place]
}
puts $report ""
puts $report "$guide_count guides over $routed_nets nets, $column_count x $row_count gcells, table in [file tail $table_file]."
puts $report "The congestion picture 5_route_congestion.png is drawn from that table."
close $report

puts "route cuts: $guide_count guides over $routed_nets nets in [expr {([clock milliseconds] - $started) / 1000.0}] s"
