source [file join [file dirname [info script]] open_stage.tcl]
set report_file $pnr_dir/4_cts.rpt
close [open $report_file w]
open_stage $pnr_dir/3_place.odb 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# placement regions are dropped
# The legalizer keeps new cells out of them, so the tree's leaf buffers for the
# read and result registers would stand outside the channels.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SRAM clock pins come off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked far
# from their registers. They get a branch of their own once the tree stands.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend srams $inst
  [$inst findITerm clk] disconnect
}

# trunk path
set field_top [$core yMin]
foreach inst $srams {
  set field_top [expr {max($field_top, [[$inst getBBox] yMax])}]
}
set clock_port [$block findBTerm clk]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set column_x [expr {[$core xMax] - round(3.0 * $dbu)}]
set branch_x [expr {([$core xMin] + [$core xMax]) / 2}]
set branch_y [expr {$field_top + round(3.0 * $dbu)}]
set trunk_path [list \
  [list $port_x [expr {[$core yMin] + round(1.0 * $dbu)}]] \
  [list $column_x [expr {[$core yMin] + round(1.0 * $dbu)}]] \
  [list $column_x $branch_y] \
  [list $branch_x $branch_y]]
set legs {}
set trunk_length 0
foreach from [lrange $trunk_path 0 end-1] to [lrange $trunk_path 1 end] {
  set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  lappend legs [list $from $to $leg]
  incr trunk_length $leg
}

# trunk buffers, the first at the pin and the last at the branch point
set trunk_count [expr {max(2, int(ceil($trunk_length / ($::env(CTS_TRUNK_STEP) * $dbu))) + 1)}]
set trunk_buffers {}
set net [[$clock_port getNet] getName]
for {set index 0} {$index < $trunk_count} {incr index} {
  set along [expr {double($trunk_length) * $index / ($trunk_count - 1)}]
  foreach entry $legs {
    lassign $entry from to leg
    if {$along <= $leg} break
    set along [expr {$along - $leg}]
  }
  set share [expr {$leg > 0 ? $along / $leg : 0.0}]
  set x [expr {([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])) / double($dbu)}]
  set y [expr {([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])) / double($dbu)}]
  set buffer [get_full_name [insert_buffer -buffer_cell $::env(CTS_TRUNK_CELL) -net $net \
    -buffer_name clk_trunk -net_name clk_trunk -location [list $x $y]]]
  lappend trunk_buffers $buffer
  set net [get_full_name [get_nets -of_objects [get_pins $buffer/Y]]]
}
set trunk_nets [lmap buffer $trunk_buffers {get_full_name [get_nets -of_objects [get_pins $buffer/A]]}]
set clock_root $net
detailed_placement

# trunk wires on M5 to M7 at double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
set_net_routing -layers M5-M7 [get_nets $trunk_nets]
set_dont_touch [get_cells $trunk_buffers]
set_dont_touch [get_nets $trunk_nets]
note [format "trunk: %d buffers (%s) over %.1f um, tree root %s" [llength $trunk_buffers] \
  $::env(CTS_TRUNK_CELL) [expr {$trunk_length / double($dbu)}] $clock_root]

# trees of clk and hclk
estimate_parasitics -placement
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) {*}$::env(CTS_ARGS)
set_propagated_clock [all_clocks]

# Spare flops are kept again once they hang on the tree.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} { $inst setDoNotTouch 1 }
}
estimate_parasitics -placement

# SRAM clock branch
# The SRAMs get a branch of their own from the tree root, a strong buffer at
# the branch point and a small one at each SRAM clock pin. It clocks them ahead
# of the register leaves that feed them, and that offset with the wire across
# the field gives the SRAM inputs their 50 ps of hold with few delay cells.
foreach inst $srams {
  [$inst findITerm clk] connect [$block findNet $clock_root]
}
set sram_clock_pins [get_pins -of_objects [get_cells -filter "is_memory"] -filter "is_clock"]
set sram_root [insert_buffer -buffer_cell $::env(CTS_SRAM_ROOT_CELL) -load_pins $sram_clock_pins \
  -buffer_name sram_clock -net_name sram_clock -location [list [expr {$branch_x / double($dbu)}] [expr {$branch_y / double($dbu)}]]]
set sram_buffers [list [get_full_name $sram_root]]
foreach inst $srams {
  lassign [lrange [[$inst findITerm clk] getAvgXY] 1 2] x y
  lappend sram_buffers [get_full_name [insert_buffer -buffer_cell $::env(CTS_SRAM_CELL) \
    -load_pins [get_pins [$inst getName]/clk] -buffer_name sram_clock -net_name sram_clock \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]]
}
set_dont_touch [get_cells $sram_buffers]
note "SRAM branch: [llength $sram_buffers] buffers"
detailed_placement
estimate_parasitics -placement

# the constraints again, with port delays at the tree's mean arrival
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_insertion clk
report_clock_insertion hclk
report_sram_clocks
report_slack "after the tree"

# setup at ss, hold at ff
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
detailed_placement
estimate_parasitics -placement
check_placement
report_clock_insertion clk
report_sram_clocks
report_slack "after repair"
report_design_area

save_stage 4_cts
