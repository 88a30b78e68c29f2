lassign $argv out_dir top spare_map liberty_files
set rtl_files [lrange $argv 4 end]

foreach library $liberty_files { read_liberty $library }

# spare masters only
# The spare flops are scan flops with QN alone, and DFFHQNx1 is the same flop
# with the scan input held off. The mapper wants a buffer, so BUFx2 is free,
# and the layout stage refuses a netlist that uses it.
set masters {DFFHQNx1_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set channel [open $spare_map]
gets $channel
while {[gets $channel line] >= 0} {
  set master [lindex [split $line ,] 1]
  if {[regexp {^(SDF|TIE)} $master] || $master in $masters} continue
  lappend masters $master
}
close $channel
set_dont_use *
unset_dont_use $masters

# settings
set_thread_count 1
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_port_buffer -none

read_rtl -top $top {*}$rtl_files
synthesize -effort high -goal area

report_cell_usage -flat > $out_dir/$top.usage.rpt
write_netlist -flat $out_dir/$top.v
