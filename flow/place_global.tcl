set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
if {[info exists ::env(PLACE_DENSITY)]} {
  set place_density $::env(PLACE_DENSITY)
}

source $flow_dir/libraries.tcl
read_db $::env(PNR_DIR)/1_floorplan.odb
source $flow_dir/timing.tcl

# The scan enable gets its buffer tree from the stitch below, so timing-driven
# placement must not buffer it first.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $place_density
unset_dont_touch [get_nets scan_en]

# scan chains and spare cells
# Both work from the global placement, and the stage that follows reads the
# constraints afresh, so that each scan port is timed on its chain's clock.
if {[file exists $flow_dir/scan_stitch.tcl]} {
  source $flow_dir/scan_stitch.tcl
}
if {[file exists $flow_dir/spares.tcl]} {
  source $flow_dir/spares.tcl
}
global_connect

write_db $::env(PNR_DIR)/2_place_global.odb
