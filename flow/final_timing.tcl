source [file join [file dirname [info script]] open_stage.tcl]
set corner $::env(STAGE_CORNER)
set report_file $pnr_dir/6_final_$corner.rpt
close [open $report_file w]

# One corner is loaded and the parasitics are read ahead of the constraints,
# because the port budgets take their reference register from the clock
# arrivals at the time the constraints are read.
read_def $pnr_dir/6_final.def
set ::clock_tree_built 1
read_stage_parasitics $pnr_dir/6_final.spef

set side [expr {$corner eq "ff" ? "min" : "max"}]
note [format "final at %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

source [file join [file dirname [info script]] report.tcl]
report_named_paths 6_final_$corner $side
report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 1 > $pnr_dir/6_final_${corner}_paths.rpt
