set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/report.tcl

source $flow_dir/libraries.tcl
read_db $::env(PNR_DIR)/2_place_global.odb
source $flow_dir/timing.tcl

# constraints
if {![check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops]} {
  error "place: the constraints leave endpoints or registers untimed"
}

# port buffers
# Every switching port gets a buffer of its own, moved onto its pin. The
# buffer and the port's net are kept through later repair, which otherwise
# put rebuffers up to 105 um from the pin in front of them. Buffers under a
# result lane join its region, so that the legalizer leaves them there.
set block [ord::get_db_block]
set core [$block getCoreArea]
buffer_ports -inputs -outputs
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
  }
}
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
  set master [$inst getMaster]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
  lappend port_buffers $inst
  foreach box $region_boxes {
    lassign $box x0 y0 x1 y1 group
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 && $group ne ""} { $group addInst $inst }
  }
}
puts "place: [llength $port_buffers] port buffers at their pins"

# Spare flops are kept through the repairs of this stage, which resized two
# of them to x2, and left free at its end for the tree builder, which stops
# on a kept sink.
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} { lappend spare_flops $inst }
}
foreach inst $spare_flops {
  $inst setDoNotTouch 1
}

estimate_parasitics -placement
repair_design
detailed_placement

# Spare groups stay where the map puts them, because the metal-only
# revision is planned on those places, and port buffers stay at their pins.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}
foreach inst $port_buffers {
  $inst setPlacementStatus FIRM
}

estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
improve_placement
check_placement

# supplies of every cell, those added by repair too
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "place: [$inst getName] has no supply on [[$iterm getMTerm] getName]"
    }
  }
}

foreach inst $spare_flops {
  $inst setDoNotTouch 0
}

estimate_parasitics -placement
report_stage 3_place
report_named_paths 3_place
write_db $::env(PNR_DIR)/3_place.odb
write_def $::env(PNR_DIR)/3_place.def
write_verilog $::env(PNR_DIR)/3_place.v
