source [file join [file dirname [info script]] scan_procs.tcl]
source [file join [file dirname [info script]] scan_settings.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set flavor _ASAP7_75t_L

# the stitch adds the spares itself when it comes first
if {[$block findInst spare_grant_flop0] ne "NULL"} {
  puts "spares: already in place"
  return
}

# group size
# The flops take one row and the gates and ties the row above.
set group_area 0.0
set row_widths {0 0}
foreach {kind cell} $spare_group {
  set master [$db findMaster $cell$flavor]
  if {$master eq "NULL"} { error "spares: $cell$flavor is not loaded" }
  set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set row [expr {[string match SDF* $cell] ? 0 : 1}]
  lset row_widths $row [expr {[lindex $row_widths $row] + [$master getWidth]}]
}
lassign [scan_cell_area $block] logic_area
set wanted [expr {max(1, round($spare_area_share * $logic_area / $group_area))}]

# keep-outs: macros with their halo, and blockages such as the east column
set core [$block getCoreArea]
set halo [expr {round($::macro_halo * $dbu) + 2 * [[$db findMaster SDFHx1$flavor] getHeight]}]
set obstacles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Rows of group sites at one pitch, with each row's free stretches split at
# the same pitch, so that every channel gets a column of groups however narrow.
# A site is {x y lone}, lone when it is the only one of its stretch.
proc spare_sites {core obstacles pitch least} {
  set sites {}
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
    set free [list [list [$core xMin] [$core xMax]]]
    foreach box $obstacles {
      lassign $box x0 y0 x1 y1
      if {$y < $y0 || $y > $y1} continue
      set cut {}
      foreach span $free {
        lassign $span a b
        if {$x0 > $a} { lappend cut [list $a [expr {min($b, $x0)}]] }
        if {$x1 < $b} { lappend cut [list [expr {max($a, $x1)}] $b] }
      }
      set free $cut
    }
    foreach span $free {
      lassign $span a b
      if {$b - $a < $least} continue
      set count [expr {max(1, round(($b - $a) / $pitch))}]
      for {set k 0} {$k < $count} {incr k} {
        lappend sites [list [expr {round($a + ($k + 0.5) * ($b - $a) / $count)}] [expr {round($y)}] [expr {$count == 1}]]
      }
    }
  }
  return $sites
}

set least [expr {6 * $dbu}]
set low [expr {2.0 * $dbu}]
set high [expr {double([$core dx] + [$core dy])}]
for {set step 0} {$step < 40} {incr step} {
  set pitch [expr {($low + $high) / 2}]
  if {[llength [spare_sites $core $obstacles $pitch $least]] > $wanted} { set low $pitch } else { set high $pitch }
}

# The finer grid holds a few sites too many, because a row adds many at
# once. Sites are dropped at even steps along it to reach the count exactly,
# from the wider stretches only. A channel that lost a group left its far end
# 1.57 pitches from the nearest one.
set sites [spare_sites $core $obstacles $low $least]
set extra [expr {[llength $sites] - $wanted}]
if {$extra > 0} {
  set shared [lsearch -all -exact -index 2 $sites 0]
  if {[llength $shared] < $extra} { error "spares: [llength $shared] sites outside the channels, $extra to drop" }
  set step [expr {double([llength $shared]) / $extra}]
  set dropped {}
  for {set k 0} {$k < $extra} {incr k} {
    lappend dropped [lindex $shared [expr {int(($k + 0.5) * $step)}]]
  }
  foreach drop [lsort -integer -decreasing $dropped] {
    set sites [lreplace $sites $drop $drop]
  }
}
if {[llength $sites] == 0} { error "spares: no room for a group in the core" }

# one group beside the grant logic
set grant_x 0.0
set grant_y 0.0
set grant_count 0
foreach inst [$block getInsts] {
  if {[string first u_grant [$inst getName]] < 0} continue
  lassign [$inst getLocation] x y
  set grant_x [expr {$grant_x + $x}]
  set grant_y [expr {$grant_y + $y}]
  incr grant_count
}
if {$grant_count == 0} { error "spares: no instance of u_grant to place a group beside" }
set grant [list [expr {round($grant_x / $grant_count)}] [expr {round($grant_y / $grant_count)}]]
set nearest 0
set best Inf
for {set i 0} {$i < [llength $sites]} {incr i} {
  lassign [lindex $sites $i] x y
  set distance [expr {abs($x - [lindex $grant 0]) + abs($y - [lindex $grant 1])}]
  if {$distance < $best} { set best $distance; set nearest $i }
}
set sites [lreplace $sites $nearest $nearest]
set groups [list [list spare_grant {*}$grant]]
set index 0
foreach site [lsort -integer -index 1 [lsort -integer -index 0 $sites]] {
  lappend groups [list [format spare_g%03d $index] {*}$site]
  incr index
}

# The groups nearest the centre of the hclk register logic clock their flops
# from hclk, so that A1 finds flops of that domain beside the slave.
set slave_x 0.0
set slave_y 0.0
set slave_count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set matched 0
  foreach pattern $spare_hclk_logic {
    if {[string match $pattern $name]} { set matched 1 }
  }
  if {!$matched} continue
  lassign [$inst getLocation] x y
  set slave_x [expr {$slave_x + $x}]
  set slave_y [expr {$slave_y + $y}]
  incr slave_count
}
if {$slave_count == 0} { error "spares: no instance of $spare_hclk_logic to place hclk groups beside" }
set slave [list [expr {round($slave_x / $slave_count)}] [expr {round($slave_y / $slave_count)}]]
set ranked {}
foreach group [lrange $groups 1 end] {
  lassign $group prefix x y
  lappend ranked [list $prefix [expr {abs($x - [lindex $slave 0]) + abs($y - [lindex $slave 1])}]]
}

# The spare synchronizer has a tied input and no load, so the placer leaves it
# wherever its scan neighbours are. A1 joins it to the slave, so it goes to
# the slave's centre with the tie and inverter beside it.
set sync_cells {}
foreach inst [$block getInsts] {
  if {![string match u_ctrl.u_spare_sync.* [string map {\\ {}} [$inst getName]]]} continue
  lappend sync_cells $inst
  foreach {pin kinds} {D TIE Q {INV|BUF} QN {INV|BUF}} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal] == ($pin eq "D")} continue
      if {![regexp "^($kinds)" [[[$other getInst] getMaster] getName]]} continue
      lappend sync_cells [$other getInst]
    }
  }
}
if {[llength $sync_cells] == 0} { error "spares: no instance of u_ctrl.u_spare_sync" }
foreach inst [lsort -unique $sync_cells] {
  $inst setLocation {*}$slave
  puts "spares: [$inst getName] moved beside the slave"
}

set group_clock [dict create]
foreach group $groups { dict set group_clock [lindex $group 0] clk }
foreach entry [lrange [lsort -integer -index 1 $ranked] 0 [expr {$spare_hclk_groups - 1}]] {
  dict set group_clock [lindex $entry 0] hclk
}

# A group planned inside a placement region joins it, because the legalizer
# keeps every other cell out of a region, and took the channel groups up to
# 74 um away from their places.
set region_boxes {}
foreach region [$block getRegions] {
  set region_group [lindex [$region getGroups] 0]
  if {$region_group eq ""} continue
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $region_group]
  }
}

# build the groups
set clock_nets [dict create clk [[$block findBTerm clk] getNet] hclk [[$block findBTerm hclk] getNet]]
set scan_en [[$block findBTerm scan_en] getNet]
set row_height [[$db findMaster SDFHx1$flavor] getHeight]
set spare_cells {}
foreach group $groups {
  lassign $group prefix x y
  # a group on the top row of sites would stand partly above the core
  set x [expr {min($x, [$core xMax] - [tcl::mathfunc::max {*}$row_widths])}]
  set y [expr {min($y, [$core yMax] - 2 * $row_height)}]
  set region_group ""
  foreach box $region_boxes {
    lassign $box x0 y0 x1 y1 candidate
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set region_group $candidate }
  }
  set low_net [odb::dbNet_create $block ${prefix}_lo]
  set high_net [odb::dbNet_create $block ${prefix}_hi]
  set offset {0 0}
  foreach {kind cell} $spare_group {
    set master [$db findMaster $cell$flavor]
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    lappend spare_cells $inst
    set row [expr {[string match SDF* $cell] ? 0 : 1}]
    $inst setLocation [expr {$x + [lindex $offset $row]}] [expr {$y + $row * $row_height}]
    $inst setPlacementStatus PLACED
    lset offset $row [expr {[lindex $offset $row] + [$master getWidth]}]
    switch -glob $cell {
      TIELO* { [$inst findITerm L] connect $low_net }
      TIEHI* { [$inst findITerm H] connect $high_net }
      SDF* {
        [$inst findITerm D] connect $low_net
        [$inst findITerm CLK] connect [dict get $clock_nets [dict get $group_clock $prefix]]
        [$inst findITerm SE] connect $scan_en
      }
      default {
        # inputs of NOR, OAI and INV go high, the rest low
        set tie [expr {[regexp {^(NOR|OAI|INV)} $cell] ? $high_net : $low_net}]
        foreach iterm [scan_signal_inputs $inst] { $iterm connect $tie }
      }
    }
    if {![string match SDF* $cell]} { $inst setDoNotTouch 1 }
    if {$region_group ne ""} { $region_group addInst $inst }
  }
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1
}
global_connect

lassign [scan_cell_area $block] logic_area spare_area
puts [format "spares: %d groups of %d cells, %.1f um2, %.2f%% of %.1f um2 of logic" \
  [llength $groups] [expr {[llength $spare_group] / 2}] $spare_area [expr {100 * $spare_area / $logic_area}] $logic_area]

# spare map, before legalization moves each cell by a few sites
file mkdir $scan_report_dir
set map [open [file join $scan_report_dir spares.csv] w]
puts $map "name,master,x,y,clock"
foreach inst $spare_cells {
  lassign [$inst getLocation] x y
  set clock [dict get $group_clock [regsub {_[^_]+$} [$inst getName] {}]]
  puts $map [format "%s,%s,%.3f,%.3f,%s" [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $clock]
}
close $map
dict for {prefix clock} $group_clock {
  if {$clock eq "hclk"} { puts [format "spares: %s on hclk, %.1f um from the slave" $prefix [expr {[lindex [lsearch -inline -index 0 $ranked $prefix] 1] / double($dbu)}]] }
}
