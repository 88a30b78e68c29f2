read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

if {[info exists ::env(POST_SDC_TCL)] && $::env(POST_SDC_TCL) ne ""} {
  source $::env(POST_SDC_TCL)
}
