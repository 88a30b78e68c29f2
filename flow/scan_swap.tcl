source [file join [file dirname [info script]] scan_procs.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL" || [$scan_en getNet] eq "NULL"} { error "scan swap: no net on port scan_en" }
set scan_en [$scan_en getNet]

# plain flops and their clocks
# Each keeps its drive, DFFHQNx2 becoming SDFHx2, as the outline assumed.
set flops {}
set clock_of [dict create]
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx[0-9]+_ASAP7_75t_(L|R|SL)$} $master]} {
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL" && ![[$inst getMaster] isBlock]} {
      lappend unscanned "[$inst getName] $master not a plain flop"
    }
    continue
  }
  set clock [scan_clock_source [$inst findITerm CLK]]
  if {$clock eq ""} { error "scan swap: clock of [$inst getName] not traced to a port" }
  dict set clock_of $inst $clock
  lappend flops $inst
}

# synchronizer stages stay unscanned, found by name and by a D pin fed
# through buffers alone from a register of another clock
proc scan_sync_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [scan_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set inputs [scan_signal_inputs $inst]
    if {[$inst findITerm CLK] ne "NULL"} { return $inst }
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set swap {}
set first_stages {}
foreach inst $flops {
  set source [scan_sync_source [$inst findITerm D]]
  set foreign [expr {$source ne "" && [scan_clock_source [$source findITerm CLK]] ne [dict get $clock_of $inst]}]
  if {[scan_is_synchronizer $inst]} {
    lappend unscanned "[$inst getName] [[$inst getMaster] getName] synchronizer"
  } elseif {$foreign} {
    lappend unscanned "[$inst getName] [[$inst getMaster] getName] fed from clock [scan_clock_source [$source findITerm CLK]]"
    lappend first_stages $inst
  } else {
    lappend swap $inst
  }
}
foreach inst $swap {
  set source [scan_sync_source [$inst findITerm D]]
  if {$source ne "" && [lsearch -exact $first_stages $source] >= 0} {
    lappend unscanned "[$inst getName] [[$inst getMaster] getName] second stage of [$source getName]"
    set swap [lsearch -all -inline -not -exact $swap $inst]
  }
}

# swap by copy, since the scan flop has more pins than swapMaster accepts
foreach inst $swap {
  set old [$inst getMaster]
  regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} [$old getName] -> size flavor
  set new [$db findMaster SDFH$size$flavor]
  if {$new eq "NULL"} { error "scan swap: SDFH$size$flavor is not loaded" }
  foreach pin {D CLK QN} {
    set from [$old findMTerm $pin]
    set to [$new findMTerm $pin]
    if {$from eq "NULL" || $to eq "NULL" || [$from getIoType] ne [$to getIoType]} {
      error "scan swap: pin $pin differs between [$old getName] and [$new getName]"
    }
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block $new "${name}_scan"]
  $scan setOrient [$inst getOrient]
  $scan setLocation {*}[$inst getLocation]
  $scan setPlacementStatus [$inst getPlacementStatus]
  if {[$inst getGroup] ne "NULL"} { [$inst getGroup] addInst $scan }
  foreach pin {D CLK QN} {
    [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan findITerm SE] connect $scan_en
  # SI shares the D net until the chains are stitched. The flop then loads D
  # whatever SE is, and no tie net spans the die during global placement.
  [$scan findITerm SI] connect [[$inst findITerm D] getNet]
  odb::dbInst_destroy $inst
  $scan rename $name
}

global_connect

puts "scan swap: [llength $swap] flops swapped to SDFH, [llength $unscanned] left unscanned"
foreach line $unscanned { puts "  unscanned $line" }
