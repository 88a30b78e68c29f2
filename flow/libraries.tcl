foreach vt $vt_flavours {
  foreach group $liberty_groups {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*]] 0]
  }
}
read_liberty $platform_dir/lib/NLDM/$macro_master.lib
