source [file join [file dirname [info script]] open_stage.tcl]
set report_file $pnr_dir/6_final.rpt
close [open $report_file w]
open_stage $pnr_dir/5_eco.odb 1

# fillers
# Decap cells carry M1 inside, which can break spacing to routed wires, so the rows are filled with plain fillers only.
filler_placement [lmap flavour $vt_flavours {string cat FILLER*_ASAP7_75t_ $flavour}]
global_connect
check_placement

# final checks
detailed_route -check_only -output_drc $pnr_dir/6_final_drc.rpt
note "router check: [count_markers $pnr_dir/6_final_drc.rpt] violations"
note "antennas: [check_antennas -report_file $pnr_dir/6_final_antenna.rpt] violations"
run_hook FINAL_CHECK_TCL

save_stage 6_final

# extraction for the reports
extract_stage 6_final
report_clock_insertion clk
report_clock_insertion hclk
report_slack "final, extracted"
report_flavours

source [file join [file dirname [info script]] report.tcl]
report_named_paths 6_final

report_checks -path_delay max -scenes ss -group_path_count 5 -digits 1 > $pnr_dir/6_final_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 > $pnr_dir/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $pnr_dir/6_final_limits.rpt
report_design_area
