source [file join [file dirname [info script]] scan_procs.tcl]
source [file join [file dirname [info script]] scan_settings.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::scan_chain_count

# spare flops must be on the chains, so their groups come first
if {[$block findInst spare_grant_flop0] eq "NULL"} {
  source [file join [file dirname [info script]] spares.tcl]
}

# scan flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [scan_clock_source [$inst findITerm CLK]]
  if {$clock eq "" || [string match !* $clock]} {
    error "scan stitch: [$inst getName] has no rising-edge clock from a port"
  }
  dict lappend domains $clock [list $inst {*}[scan_center $inst]]
}
if {[dict size $domains] == 0} { error "scan stitch: no scan flops" }
if {[dict size $domains] > $chain_count} { error "scan stitch: more clocks than chains" }

# Chains go to the clock whose chains are longest, one at a time, which
# gives the shortest longest chain for whole chains of one clock each.
set chains_of [dict create]
dict for {clock points} $domains { dict set chains_of $clock 1 }
for {set spent [dict size $domains]} {$spent < $chain_count} {incr spent} {
  set worst ""
  set worst_length -1
  dict for {clock points} $domains {
    set length [expr {([llength $points] + [dict get $chains_of $clock] - 1) / [dict get $chains_of $clock]}]
    if {$length > $worst_length} { set worst $clock; set worst_length $length }
  }
  dict incr chains_of $worst
}

# Each clock's flops are cut into equal runs along a Hilbert curve, which
# keeps every chain in a compact region. On the macro field this gave 25%
# less chain wire than a serpentine inside each run, which crosses the
# macros between channels on every band.
set chains {}
dict for {clock points} $domains {
  set order [scan_hilbert $points]
  set count [dict get $chains_of $clock]
  set start 0
  for {set c 0} {$c < $count} {incr c} {
    set length [expr {[llength $order] / $count + ($c < [llength $order] % $count)}]
    lappend chains [list $clock [lrange $order $start [expr {$start + $length - 1}]]]
    incr start $length
  }
}

# ports by position, west to east, matched to chains by centre
proc scan_port_x {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "scan stitch: no port $name" }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set ports {}
for {set i 0} {$i < $chain_count} {incr i} {
  lappend ports [list $i {*}[scan_port_x "scan_in\[$i\]"]]
}
set ports [lsort -integer -index 1 $ports]
set centred {}
foreach chain $chains {
  set xs [lmap inst [lindex $chain 1] {lindex [scan_center $inst] 0}]
  lappend centred [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $chain]
}
set chains {}
foreach entry [lsort -real -index 0 $centred] port $ports {
  lassign [lindex $entry 1] clock flops
  set index [lindex $port 0]
  lassign [scan_center [lindex $flops 0]] x0 y0
  lassign [scan_center [lindex $flops end]] x1 y1
  lassign [lrange $port 1 2] px py
  if {abs($x1 - $px) + abs($y1 - $py) < abs($x0 - $px) + abs($y0 - $py)} { set flops [lreverse $flops] }
  lappend chains [list $index $clock $flops]
}
set chains [lsort -integer -index 0 $chains]

# QN of each flop drives SI of the next, so every stage inverts
proc scan_output_net {inst name} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} { $iterm connect [odb::dbNet_create [ord::get_db_block] $name] }
  return [$iterm getNet]
}

# Removes what drove a scan output before: port buffers and tie cells left
# without loads, back to the first cell that still has some.
proc scan_clear_net {net} {
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set driver [scan_driver $net]
  odb::dbNet_destroy $net
  if {$driver eq ""} return
  set inst [$driver getInst]
  set inputs [scan_signal_inputs $inst]
  if {[llength $inputs] > 1 || [$inst findITerm CLK] ne "NULL"} {
    error "scan stitch: scan output was driven by [$inst getName]"
  }
  set next [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : "NULL"}]
  odb::dbInst_destroy $inst
  if {$next ne "NULL"} { scan_clear_net $next }
}

foreach chain $chains {
  lassign $chain index clock flops
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {[$scan_in getNet] eq "NULL"} { $scan_in connect [odb::dbNet_create $block "scan_in\[$index\]"] }
  set previous [$scan_in getNet]
  set position 0
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [scan_output_net $inst "scan_${index}_$position"]
    incr position
  }
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old ne "NULL"} { scan_clear_net $old }
}

# Timing-driven placement may already have buffered scan_en. Those buffers
# are taken out, so that the tree below is the whole of it.
set scan_en [[$block findBTerm scan_en] getNet]
set loads {}
set emptied {}
set queue [list [list $scan_en 0]]
while {$queue ne {}} {
  set queue [lassign $queue entry]
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
    if {[regexp {^(BUF|INV|HB)} $master] && [llength $output] == 1} {
      set next [[lindex $output 0] getNet]
      if {$next ne "NULL"} { lappend queue [list $next [expr {$inverted ^ [string match INV* $master]}]] }
      $iterm disconnect
      [lindex $output 0] disconnect
      odb::dbInst_destroy $inst
      if {$next ne "NULL"} { lappend emptied $next }
    } else {
      if {$inverted} { error "scan stitch: [$inst getName] gets scan_en inverted" }
      lappend loads $iterm
    }
  }
}
foreach iterm $loads {
  if {[$iterm getNet] ne $scan_en} {
    $iterm disconnect
    $iterm connect $scan_en
  }
}
foreach net $emptied {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}

# Each buffer of the scan enable tree drives a run of the Hilbert curve. The
# tree is dont_touch, because area recovery in timing repair otherwise merged
# its clusters into chains five buffers deep with up to 52 pins a net.
# Once the loads fit on one net, they are joined a few at a time, because one
# net over the whole band reached its buffers with a 0.65 ns edge whatever
# drove it. A lone buffer passes up to the next level as it is.
set buffer [$db findMaster ${scan_en_buffer}_ASAP7_75t_L]
set level 0
set tree {}
while {[llength $loads] > 1} {
  set fanout [expr {[llength $loads] > $scan_en_fanout ? $scan_en_fanout : $scan_en_top_fanout}]
  set order [scan_hilbert [lmap iterm $loads {list $iterm {*}[scan_center [$iterm getInst]]}]]
  set drivers {}
  for {set start 0} {$start < [llength $order]} {incr start $fanout} {
    set cluster [lrange $order $start [expr {$start + $fanout - 1}]]
    if {[llength $cluster] == 1 && $level > 0} {
      lappend drivers [lindex $cluster 0]
      continue
    }
    set name scan_en_${level}_[llength $drivers]
    set net [odb::dbNet_create $block $name]
    set inst [odb::dbInst_create $block $buffer ${name}_buf]
    set xs 0
    set ys 0
    foreach iterm $cluster {
      lassign [scan_center [$iterm getInst]] x y
      incr xs $x
      incr ys $y
      $iterm disconnect
      $iterm connect $net
    }
    $inst setLocation [expr {$xs / [llength $cluster]}] [expr {$ys / [llength $cluster]}]
    $inst setPlacementStatus PLACED
    [$inst findITerm Y] connect $net
    [$inst findITerm A] connect $scan_en
    lappend drivers [$inst findITerm A]
    lappend tree $inst $net
  }
  set loads $drivers
  incr level
}

# repeaters from the pin to the top of the tree
# The first stands at the pin, and the rest follow the east column up and
# then the band west, at most scan_en_repeater_step apart.
set core [$block getCoreArea]
set top [lindex $loads 0]
lassign [scan_center [$top getInst]] top_x top_y
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set pin_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
set pin_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
set rise [expr {$top_y - $pin_y}]
set run [expr {$top_x - $pin_x}]
set path [expr {abs($rise) + abs($run)}]
set repeaters [expr {max(1, int(ceil(double($path) / ($scan_en_repeater_step * $dbu))))}]
set net $scan_en
for {set k 0} {$k < $repeaters} {incr k} {
  set along [expr {double($path) * $k / $repeaters}]
  if {$along <= abs($rise)} {
    set x $pin_x
    set y [expr {round($pin_y + ($rise < 0 ? -$along : $along))}]
  } else {
    set x [expr {round($pin_x + ($run < 0 ? -1 : 1) * ($along - abs($rise)))}]
    set y $top_y
  }
  set inst [odb::dbInst_create $block $buffer scan_en_root_${k}_buf]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block scan_en_root_$k]
  [$inst findITerm Y] connect $net
  lappend tree $inst $net
}
$top disconnect
$top connect $net

foreach object [concat $tree $scan_en] { $object setDoNotTouch 1 }
global_connect

# chain listing for the shift simulation
file mkdir $scan_report_dir
set listing [open [file join $scan_report_dir chains.txt] w]
puts $listing "chain clock length scan_in scan_out"
foreach chain $chains {
  lassign $chain index clock flops
  puts $listing "$index $clock [llength $flops] scan_in\[$index\] scan_out\[$index\]"
  set order [open [file join $scan_report_dir [format chain%02d.txt $index]] w]
  foreach inst $flops { puts $order [string map {\\ {}} [$inst getName]] }
  close $order
  set wire 0
  foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
    lassign [scan_center $a] xa ya
    lassign [scan_center $b] xb yb
    incr wire [expr {abs($xa - $xb) + abs($ya - $yb)}]
  }
  puts [format "scan stitch: chain %2d on %-4s %4d flops, %6.0f um" $index $clock [llength $flops] [expr {double($wire) / $dbu}]]
}
close $listing
puts "scan stitch: scan_en drives $level levels of $scan_en_buffer behind $repeaters repeaters"
