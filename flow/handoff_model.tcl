source [file join [file dirname [file normalize [info script]]] settings.tcl]
set views $::env(HANDOFF_VIEWS)
set corner $::env(HANDOFF_CORNER)

# One corner a session, because with several corners loaded the fast model
# takes the slow corner's clock-to-output and hides hold misses at the top.
foreach flavour $vt_flavours {
  foreach group $liberty_groups {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_*]] 0]
  }
}
read_liberty $platform_dir/lib/NLDM/$macro_master.lib
source $platform_dir/liberty_suppressions.tcl

read_db $views/plu.odb
if {[info exists ::env(HANDOFF_TIMING_COMMANDS)]} {
  uplevel #0 $::env(HANDOFF_TIMING_COMMANDS)
}
read_spef $views/plu.spef

# The constraints come without set_driving_cell, since a driver on the clock
# port would add its delay (about 25 ps) to every arc of the model, and without
# set_timing_derate, since the integration applies its own derate to the model.
read_sdc $::env(HANDOFF_MODEL_SDC)

write_timing_model -library_name plu_$corner $views/plu_$corner.lib
