# a strap pair is the power strap, the spacing and the ground strap
proc strap_spans {strap low high} {
  set width [dict get $strap width]
  set pair_width [expr {2 * $width + [dict get $strap spacing]}]
  set spans {}
  for {set start [expr {$low + [dict get $strap offset]}]} {$start < $high} \
      {set start [expr {$start + [dict get $strap pitch]}]} {
    lappend spans [list $start [expr {$start + $pair_width}]]
  }
  return $spans
}

# tracks of a layer between two coordinates, clear of the straps on that layer
proc free_tracks {layer direction low high {spans {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set coordinates [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set tracks {}
  foreach coordinate $coordinates {
    set position [expr {double($coordinate) / $dbu}]
    if {$position < $low || $position > $high} {
      continue
    }
    set clear 1
    foreach span $spans {
      if {$position > [lindex $span 0] - 0.1 && $position < [lindex $span 1] + 0.1} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend tracks $position
    }
  }
  return $tracks
}

# spread the ports evenly over the tracks, in list order
proc place_pin_row {ports layer edge tracks} {
  set count [llength $ports]
  if {[llength $tracks] < $count} {
    error "pins: $count ports on the $edge edge but only [llength $tracks] free $layer tracks"
  }
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set top [expr {double([$die yMax]) / $dbu}]
  for {set index 0} {$index < $count} {incr index} {
    set position [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]]
    switch $edge {
      north {set location [list $position $top]}
      south {set location [list $position 0]}
      west {set location [list 0 $position]}
    }
    place_pin -pin_name [lindex $ports $index] -layer $layer -location $location -force_to_die_boundary
  }
}

set m5_spans [strap_spans $strap_m5 $core_llx $core_urx]

# north edge, lanes over their home banks
# Lane 2c takes the west half of column c and lane 2c+1 the east half; each
# column owns half of the channel beside it.
set field_centre [expr {$core_llx + $field_width / 2}]
set lane_spans [dict create]
for {set lane 0} {$lane < 16} {incr lane} {
  set column [expr {$lane / 2}]
  set pair_x [expr {$core_llx + ($column / 2) * $pair_width}]
  if {$column % 2 == 0} {
    set column_low $pair_x
    set column_high [expr {$pair_x + $macro_width + $channel_width / 2}]
  } else {
    set column_low [expr {$pair_x + $macro_width + $channel_width / 2}]
    set column_high [expr {$pair_x + $pair_width}]
  }
  set column_middle [expr {($column_low + $column_high) / 2}]
  if {$lane % 2 == 0} {
    set low $column_low
    set high $column_middle
  } else {
    set low $column_middle
    set high $column_high
  }
  if {$lane == 7} {
    set high [expr {$high - 0.6}]
  }
  if {$lane == 8} {
    set low [expr {$low + 0.6}]
  }
  dict set lane_spans $lane [list $low $high]

  set ports {}
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend ports "lookup_index\[[expr {12 * $lane + $bit}]\]"
  }
  lappend ports "lookup_mask\[$lane\]"
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend ports "result_data\[[expr {64 * $lane + $bit}]\]"
  }
  place_pin_row $ports $north_pin_layer north [free_tracks $north_pin_layer x $low $high $m5_spans]
}
place_pin_row {lookup_valid lookup_ready result_valid} $north_pin_layer north \
  [free_tracks $north_pin_layer x [expr {$field_centre - 0.5}] [expr {$field_centre + 0.5}] $m5_spans]

# west edge, north band only
# Table write pins come first, nearest the macro field, then the register slave.
set west_ports {table_valid table_ready}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend west_ports "table_addr\[$bit\]"
}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend west_ports "table_data\[$bit\]"
}
lappend west_ports hclk hresetn hsel hwrite hready hreadyout hresp
for {set bit 0} {$bit < 2} {incr bit} {
  lappend west_ports "htrans\[$bit\]"
}
for {set bit 0} {$bit < 3} {incr bit} {
  lappend west_ports "hsize\[$bit\]"
}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend west_ports "haddr\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend west_ports "hwdata\[$bit\]" "hrdata\[$bit\]"
}
place_pin_row $west_ports $west_pin_layer west \
  [free_tracks $west_pin_layer y [expr {$field_top + 2.0}] [expr {$core_ury - 1.0}]]

# south edge, east column only
# clk takes the track nearest the southeast corner, where the clock spine ends.
set south_ports {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend south_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
}
lappend south_ports scan_en rst_n
set south_tracks [free_tracks $south_pin_layer x [expr {$east_llx + 0.5}] [expr {$core_urx - 0.5}] $m5_spans]
place_pin_row $south_ports $south_pin_layer south [lrange $south_tracks 0 end-4]
place_pin -pin_name clk -layer $south_pin_layer -location [list [lindex $south_tracks end] 0] -force_to_die_boundary
