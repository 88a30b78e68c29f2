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

estimate_parasitics -placement
repair_design
detailed_placement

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

estimate_parasitics -placement
report_stage 3_place
report_named_paths 3_place
write_db $::env(PNR_DIR)/3_place.odb
write_def $::env(PNR_DIR)/3_place.def
write_verilog $::env(PNR_DIR)/3_place.v
