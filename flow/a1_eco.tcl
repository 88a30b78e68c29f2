source [file join [file dirname [file normalize [info script]]] open_stage.tcl]
source [file join [file dirname [file normalize [info script]]] scan_procs.tcl]
source [file join [file dirname [file normalize [info script]]] report.tcl]
set a0_dir $::env(A0_PNR_DIR)
set report_file $pnr_dir/6_final.rpt
close [open $report_file w]
file mkdir $pnr_dir/reports

open_stage $a0_dir/6_final.odb 1
read_stage_parasitics $a0_dir/6_final.spef
set block [ord::get_db_block]
set db [ord::get_db]
note "A0 database: $a0_dir/6_final.odb, constraints $func_sdc"
report_slack "A0"
note [worst_path_line "A0 lookup_ready at ss" [find_timing_paths -to [get_ports lookup_ready] -path_delay max -scene ss]]

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc is_register {inst} {
  regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc microns {point} {
  format "(%.1f, %.1f)" {*}[lmap value $point {expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}}]
}

# A0's wires, to tell afterwards which nets the router changed
proc wire_signature {net} {
  set wire [$net getWire]
  expr {$wire eq "NULL" ? "" : [list [$wire getLength] [$wire length]]}
}
set routes_before [dict create]
foreach net [$block getNets] {
  dict set routes_before [$net getName] [wire_signature $net]
}

# instance index by plain name, fill and taps aside
set instances [dict create]
set before [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set before [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {[$master getType] ne "CORE"} continue
  dict set instances [plain_name $inst] $inst
}

proc find_instances {pattern} {
  set found {}
  dict for {name inst} $::instances {
    if {[string match $pattern $name]} { lappend found $inst }
  }
  return $found
}

proc find_register {pattern} {
  set found [lmap inst [find_instances $pattern] {if {[is_register $inst]} {set inst} else continue}]
  if {[llength $found] != 1} { error "a1: [llength $found] registers match $pattern" }
  return [lindex $found 0]
}

proc driver_inst {net} {
  set driver [scan_driver $net]
  expr {$driver eq "" ? "" : [$driver getInst]}
}

proc input_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "a1: no port $name" }
  return [$bterm getNet]
}

# the net behind a chain of single-load buffers, where the logic reads a port
proc behind_buffers {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    set outputs [lmap iterm [$inst getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}]
    if {[llength [scan_signal_inputs $inst]] != 1 || [llength $outputs] != 1} break
    if {[cell_function [[$inst getMaster] getName] [[[lindex $outputs 0] getMTerm] getName]] ne "A"} break
    set net [[lindex $outputs 0] getNet]
  }
  return $net
}

# logic evaluation
# A net's value follows from the Liberty functions of its cone, down to ports
# and register states, which the caller gives. Any other leaf is an error, so a
# net that passes also has no support beyond the leaves given.
proc cell_function {master pin} {
  global cell_functions
  if {![info exists cell_functions($master/$pin)]} {
    set library_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
    set cell_functions($master/$pin) [expr {$library_pin eq "" ? "" : [get_property $library_pin function]}]
  }
  return $cell_functions($master/$pin)
}

proc net_value {net values {depth 0}} {
  global net_values
  set key [$net getId]
  if {[info exists net_values($key)]} { return $net_values($key) }
  if {$depth > 24} { error "cone too deep" }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set name [$bterm getName]
      if {![dict exists $values $name]} { error "reaches port $name" }
      return [set net_values($key) [dict get $values $name]]
    }
  }
  set driver [scan_driver $net]
  if {$driver eq ""} { error "[$net getName] has no driver" }
  set inst [$driver getInst]
  set pin [[$driver getMTerm] getName]
  if {[is_register $inst]} {
    set name [plain_name $inst]
    if {![dict exists $values $name]} { error "reaches register $name" }
    set state [dict get $values $name]
    return [set net_values($key) [expr {$pin eq "QN" ? !$state : $state}]]
  }
  set function [cell_function [[$inst getMaster] getName] $pin]
  if {$function eq ""} { error "reaches [plain_name $inst], which has no function" }
  set expression ""
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01!*+^()]} $function] {
    if {[regexp {^[A-Za-z_]} $token]} {
      append expression [net_value [[$inst findITerm $token] getNet] $values [expr {$depth + 1}]]
    } else {
      append expression [string map {* { && } + { || } ^ { ^ }} $token]
    }
  }
  return [set net_values($key) [expr $expression]]
}

# every vector is {leaf values} and the value expected
proc function_holds {net vectors} {
  global net_values
  foreach vector $vectors {
    lassign $vector values expected
    array unset net_values
    if {[catch {net_value $net $values} value]} { return 0 }
    if {$value != $expected} { return 0 }
  }
  return 1
}

# vectors over named leaves: every one-hot and one-cold pattern, and a fixed
# series of pseudo-random ones
proc test_patterns {leaves} {
  set count [llength $leaves]
  set patterns [list [lrepeat $count 0] [lrepeat $count 1]]
  for {set i 0} {$i < $count} {incr i} {
    lappend patterns [lreplace [lrepeat $count 0] $i $i 1] [lreplace [lrepeat $count 1] $i $i 0]
  }
  set seed 12345
  for {set k 0} {$k < 64} {incr k} {
    set pattern {}
    foreach leaf $leaves {
      set seed [expr {($seed * 1103515245 + 12345) % 2147483648}]
      lappend pattern [expr {($seed >> 16) & 1}]
    }
    lappend patterns $pattern
  }
  lmap pattern $patterns {
    set values [dict create]
    foreach leaf $leaves bit $pattern { dict set values $leaf $bit }
    set values
  }
}

proc pick_by_function {what candidates vectors} {
  foreach net $candidates {
    if {[function_holds $net $vectors]} {
      note [format "tap %-16s net %-24s driven by %s, function checked on %d vectors" $what [$net getName] \
        [expr {[driver_inst $net] eq "" ? "port" : [plain_name [driver_inst $net]]}] [llength $vectors]]
      return $net
    }
  }
  error "a1: none of [llength $candidates] candidate nets has the function of $what"
}

# kept gates and the spare synchronizer
proc kept_gate {prefix kind tie} {
  set gates [lmap inst [find_instances $prefix.*] {if {[string match $kind* [[$inst getMaster] getName]]} {set inst} else continue}]
  if {[llength $gates] != 1} { error "a1: [llength $gates] $kind gates under $prefix" }
  set gate [lindex $gates 0]
  set pin [$gate findITerm B]
  set tie_inst [driver_inst [$pin getNet]]
  if {$tie_inst eq "" || ![string match $tie* [[$tie_inst getMaster] getName]]} {
    error "a1: pin B of [plain_name $gate] is not tied by a $tie cell"
  }
  note "hook [plain_name $gate] ([[$gate getMaster] getName]) pin B, tied by [plain_name $tie_inst]"
  return $pin
}
set ready_pin [kept_gate u_eco_ready AND2 TIEHI]
set status_pin [kept_gate u_ctrl.u_slave.u_eco_status OR2 TIELO]

set sync_flops [lmap inst [find_instances u_ctrl.u_spare_sync.*] {if {[is_register $inst]} {set inst} else continue}]
set sync_first ""
set sync_last ""
foreach inst $sync_flops {
  set source [driver_inst [[$inst findITerm D] getNet]]
  if {$source ne "" && [string match TIELO* [[$source getMaster] getName]]} {
    set sync_first $inst
  } else {
    set sync_last $inst
  }
}
if {[llength $sync_flops] != 2 || $sync_first eq "" || $sync_last eq ""} {
  error "a1: the spare synchronizer is not two flops with the first input tied low"
}
set sync_pin [$sync_first findITerm D]
note "hook [plain_name $sync_first] pin D, tied by [plain_name [driver_inst [$sync_pin getNet]]]"

# taps on the clk side
set write_valid [find_register u_wbuf.write_valid*]
set pending [lmap inst [find_instances u_grant.pending*] {if {[is_register $inst]} {set inst} else continue}]
set reset_register [find_register u_rst_sync.rst_sync_n*]
if {[llength $pending] != 16} { error "a1: [llength $pending] pending registers" }

# write_valid from the copy behind the flop's inverted output with the most
# slack, so that the new loads stay off the paths into write_issue
set copies {}
foreach iterm [[[$write_valid findITerm QN] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [cell_function [[$inst getMaster] getName] Y] eq "!A"} {
    lappend copies [list [[$inst findITerm Y] getNet] [get_property [get_pins [$inst getName]/Y] slack_max]]
  }
}
if {![llength $copies]} { error "a1: no inverter after [plain_name $write_valid]" }
set write_valid_net [lindex [lsort -real -decreasing -index 1 $copies] 0 0]
note [format "tap %-16s net %-24s the most relaxed of %d inverted copies of %s" write_valid [$write_valid_net getName] \
  [llength $copies] [plain_name $write_valid]]

# write_issue and the core reset meet at the D side of the write event register
set event [find_register u_grant.event_write*]
set event_gate [driver_inst [[$event findITerm D] getNet]]
while {[llength [scan_signal_inputs $event_gate]] == 1} {
  set event_gate [driver_inst [[lindex [scan_signal_inputs $event_gate] 0] getNet]]
}
set event_inputs [lmap iterm [scan_signal_inputs $event_gate] {$iterm getNet}]

set issue_leaves [list [plain_name $write_valid] {*}[lmap inst $pending {plain_name $inst}]]
set issue_vectors {}
foreach values [test_patterns $issue_leaves] {
  set expected [dict get $values [plain_name $write_valid]]
  foreach inst $pending { if {[dict get $values [plain_name $inst]]} { set expected 0 } }
  lappend issue_vectors [list $values $expected]
}
set write_issue_net [pick_by_function write_issue $event_inputs $issue_vectors]

# Repair left write_issue in several copies behind buffers and inverter pairs.
# The gates into ready_allow take the copy that switches first, and the other
# new loads the copy with the most slack, so that they stay off the grant loop.
proc copies_upstream {net} {
  set copies [list $net]
  while {[set source [driver_inst $net]] ne ""} {
    set function [cell_function [[$source getMaster] getName] Y]
    set input [[lindex [scan_signal_inputs $source] 0] getNet]
    if {$function eq "A"} {
      set net $input
    } elseif {$function eq "!A" && [set first [driver_inst $input]] ne ""
              && [cell_function [[$first getMaster] getName] Y] eq "!A"} {
      set net [[lindex [scan_signal_inputs $first] 0] getNet]
    } else {
      break
    }
    lappend copies $net
  }
  return $copies
}
proc driver_pin {net} {
  set driver [scan_driver $net]
  get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]
}
proc latest_arrival {net} {
  set pin [driver_pin $net]
  expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}
set issue_copies [copies_upstream $write_issue_net]
set write_issue_fast [lindex [lsort -real -index 1 [lmap net $issue_copies {list $net [latest_arrival $net]}]] 0 0]
set write_issue_net [lindex [lsort -real -decreasing -index 1 \
  [lmap net $issue_copies {list $net [get_property [driver_pin $net] slack_max]}]] 0 0]
note [format "tap %-16s net %-24s driven by %s, the first of %d copies" write_issue [$write_issue_fast getName] \
  [plain_name [driver_inst $write_issue_fast]] [llength $issue_copies]]
note [format "tap %-16s net %-24s driven by %s, the most relaxed copy" write_issue [$write_issue_net getName] \
  [plain_name [driver_inst $write_issue_net]]]

set reset_name [plain_name $reset_register]
set reset_net [pick_by_function rst_sync_n $event_inputs [list [list [dict create $reset_name 0] 0] [list [dict create $reset_name 1] 1]]]

# taps on the hclk side
# Of the buffered copies of a port, the one that arrives last at the fast
# corner is tapped, because the new flops of the slave have little hold margin.
proc latest_copy {port} {
  set copies {}
  set frontier [list [input_port_net $port]]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set outputs [lmap pin [$inst getITerms] {if {[$pin isOutputSignal]} {set pin} else continue}]
        if {![$iterm isInputSignal] || [llength [scan_signal_inputs $inst]] != 1 || [llength $outputs] != 1} continue
        if {[cell_function [[$inst getMaster] getName] [[[lindex $outputs 0] getMTerm] getName]] ne "A"} continue
        set output [[lindex $outputs 0] getNet]
        if {$output eq "NULL"} continue
        set pin [driver_pin $output]
        lappend copies [list $output [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]]
        lappend next $output
      }
    }
    set frontier $next
  }
  if {![llength $copies]} { error "a1: no buffer behind port $port" }
  set copy [lindex [lsort -real -decreasing -index 1 $copies] 0]
  note [format "tap %-16s net %-24s the latest of %d buffered copies, %.1f ps early arrival" $port \
    [[lindex $copy 0] getName] [llength $copies] [lindex $copy 1]]
  return [lindex $copy 0]
}
set hresetn_net [latest_copy hresetn]
set hwdata1_net [latest_copy hwdata\[1\]]

# served && hwrite, which both write-phase registers of the slave take
set shared {}
foreach pattern {u_ctrl.u_slave.mode_write_phase* u_ctrl.u_slave.control_write_phase*} {
  set gate [driver_inst [[[find_register $pattern] findITerm D] getNet]]
  while {[llength [scan_signal_inputs $gate]] == 1} {
    set gate [driver_inst [[lindex [scan_signal_inputs $gate] 0] getNet]]
  }
  lappend shared [lmap iterm [scan_signal_inputs $gate] {$iterm getNet}]
}
set served_candidates [lmap net [lindex $shared 0] {if {$net in [lindex $shared 1]} {set net} else continue}]

proc served_write {values} {
  set word 0
  for {set bit 7} {$bit >= 2} {incr bit -1} { set word [expr {2 * $word + [dict get $values haddr\[$bit\]]}] }
  expr {[dict get $values hsel] && [dict get $values hready] && [dict get $values htrans\[1\]]
    && ![dict get $values hsize\[2\]] && [dict get $values hsize\[1\]] && ![dict get $values hsize\[0\]]
    && ![dict get $values haddr\[1\]] && ![dict get $values haddr\[0\]] && $word <= 7 && $word != 3
    && [dict get $values hwrite]}
}
set bus_leaves {hsel hready htrans[0] htrans[1] hsize[0] hsize[1] hsize[2] hwrite}
for {set bit 0} {$bit < 8} {incr bit} { lappend bus_leaves haddr\[$bit\] }
set served_vectors {}
foreach word {0 1 2 4 5 6 7} {
  foreach trans0 {0 1} {
    set base [dict create hsel 1 hready 1 htrans\[0\] $trans0 htrans\[1\] 1 hsize\[0\] 0 hsize\[1\] 1 hsize\[2\] 0 hwrite 1]
    for {set bit 0} {$bit < 8} {incr bit} { dict set base haddr\[$bit\] [expr {($word << 2 >> $bit) & 1}] }
    foreach leaf [list {} {*}$bus_leaves] {
      set values $base
      if {$leaf ne ""} { dict set values $leaf [expr {![dict get $values $leaf]}] }
      lappend served_vectors [list $values [served_write $values]]
    }
  }
}
foreach values [test_patterns $bus_leaves] { lappend served_vectors [list $values [served_write $values]] }
set served_net [pick_by_function served_write $served_candidates $served_vectors]

# the STATUS decode of the address phase, among the gates that the address ports reach
set address_leaves [lmap bit {2 3 4 5 6 7} {string cat haddr\[$bit\]}]
set frontier [lmap leaf $address_leaves {behind_buffers [input_port_net $leaf]}]
set status_candidates {}
for {set depth 0} {$depth < 6} {incr depth} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst] || [[$inst getMaster] isBlock]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $status_candidates} {
          lappend status_candidates [$output getNet]
          lappend next [$output getNet]
        }
      }
    }
  }
  set frontier $next
}
set status_vectors {}
for {set word 0} {$word < 64} {incr word} {
  set values [dict create]
  foreach leaf $address_leaves bit {0 1 2 3 4 5} { dict set values $leaf [expr {($word >> $bit) & 1}] }
  lappend status_vectors [list $values [expr {$word == 2}]]
}
set status_net [pick_by_function status_word [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $status_candidates] $status_vectors]

# the synchronized level, at the true output of the synchronizer
set write_forced_net ""
foreach iterm [[[$sync_last findITerm QN] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [cell_function [[$inst getMaster] getName] Y] eq "!A"} {
    set write_forced_net [[$inst findITerm Y] getNet]
  }
}
if {$write_forced_net eq ""} { error "a1: no inverter after [plain_name $sync_last]" }
note [format "tap %-16s net %-24s behind QN of %s" write_forced [$write_forced_net getName] [plain_name $sync_last]]

# new logic, as synthesized onto the spare masters
proc read_delta {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[regexp {\massign\M} $text]} { error "a1: $file joins nets by assign" }
  set ports [dict create]
  foreach {- direction name} [regexp -all -inline -line {^\s*(input|output)\s+(\w+)\s*;} $text] {
    dict set ports $name $direction
  }
  set cells [dict create]
  foreach {- master name body} [regexp -all -inline {\n\s*(\w+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(([^;]*)\);} $text] {
    if {$master in {module input output wire}} continue
    set pins [dict create]
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()\s]+)\s*\)} $body] { dict set pins $pin $net }
    dict set cells [string map {\\ {}} $name] [dict create master $master pins $pins]
  }
  set delta [dict create ports $ports cells $cells]

  # every net read is a port or has a driver, so no cell was passed over
  set drivers [delta_drivers $delta]
  dict for {name cell} $cells {
    dict for {pin net} [dict get $cell pins] {
      if {![dict exists $drivers $net] && ![dict exists $ports $net]} { error "a1: $file: $net of $name has no driver" }
    }
  }
  dict for {port direction} $ports {
    if {$direction eq "output" && ![dict exists $drivers $port]} { error "a1: $file: output $port has no driver" }
  }
  return $delta
}

proc is_output {master pin} {
  set mterm [[[ord::get_db] findMaster $master] findMTerm $pin]
  expr {$mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT"}
}

# net -> the cell that drives it
proc delta_drivers {delta} {
  set drivers [dict create]
  dict for {name cell} [dict get $delta cells] {
    dict for {pin net} [dict get $cell pins] {
      if {[is_output [dict get $cell master] $pin]} { dict set drivers $net $name }
    }
  }
  return $drivers
}

# cells in the fan-in of nets, through registers, by their distance from them
proc delta_cone {delta nets {through_registers 1}} {
  set drivers [delta_drivers $delta]
  set cone {}
  set pending $nets
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {![dict exists $drivers $net]} continue
    set name [dict get $drivers $net]
    if {$name in $cone} continue
    lappend cone $name
    set cell [dict get $delta cells $name]
    if {!$through_registers && [regexp {^DFF} [dict get $cell master]]} continue
    dict for {pin input} [dict get $cell pins] {
      if {![is_output [dict get $cell master] $pin] && $pin ne "CLK"} { lappend pending $input }
    }
  }
  return $cone
}

set force_delta [read_delta $::env(A1_FORCE_DELTA)]

# the gates between write_issue and ready_allow read it from a port of their own
set first_cells [delta_cone $force_delta ready_allow 0]
dict set force_delta ports write_issue_first input
dict for {name cell} [dict get $force_delta cells] {
  if {$name ni $first_cells} continue
  dict for {pin net} [dict get $cell pins] {
    if {$net eq "write_issue"} { dict set force_delta cells $name pins $pin write_issue_first }
  }
}
set status_delta [read_delta $::env(A1_STATUS_DELTA)]
set sides [dict create \
  force [dict create delta $force_delta clock clk \
    taps [dict create rst_sync_n $reset_net write_valid $write_valid_net write_issue $write_issue_net \
      write_issue_first $write_issue_fast] \
    hooks [dict create ready_allow $ready_pin forced_level $sync_pin] \
    chain [lmap name $first_cells {if {![regexp {^DFF} [dict get $force_delta cells $name master]]} {set name} else continue}] \
    anchors [list [driver_inst $write_issue_fast] [driver_inst $reset_net] $write_valid [$ready_pin getInst]]] \
  status [dict create delta $status_delta clock hclk \
    taps [dict create hresetn $hresetn_net served_write $served_net status_word $status_net hwdata1 $hwdata1_net write_forced $write_forced_net] \
    hooks [dict create write_forced_read $status_pin] \
    chain {} \
    anchors [list [driver_inst $served_net] [driver_inst $status_net] [driver_inst $hwdata1_net] [driver_inst $hresetn_net] [$status_pin getInst]]]]

# each cell's change: write priority is all that ready_allow depends on
set priority_cells [delta_cone $force_delta ready_allow]
proc change_of {side name} {
  expr {$side eq "force" && $name in $::priority_cells ? "write priority" : "write-forced status"}
}

# spare cells
set spares [dict create]
set channel [open $::env(SPARE_MAP)]
set columns [split [gets $channel] ,]
foreach column {name master clock} {
  if {$column ni $columns} { error "a1: the spare map has no column $column" }
}
while {[gets $channel line] >= 0} {
  foreach column $columns value [split $line ,] { set field($column) $value }
  set name $field(name)
  set master $field(master)
  set clock $field(clock)
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} { error "a1: spare $name is not a $master in the database" }
  dict set spares $name [dict create master $master clock $clock inst $inst change unused]
}
close $channel
note "spare map: [dict size $spares] cells from $::env(SPARE_MAP)"

# a level's own mapping, a line for each cell of the new logic: side, cell, spare
set mapping [dict create]
if {[info exists ::env(A1_MAPPING)] && $::env(A1_MAPPING) ne ""} {
  set channel [open $::env(A1_MAPPING)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[catch {llength $line} words] || $words != 3} { error "a1: $::env(A1_MAPPING): unreadable line: $line" }
    lassign $line side name spare
    if {![dict exists $spares $spare]} { error "a1: $::env(A1_MAPPING) names $spare, which is not a spare" }
    dict set mapping $side $name $spare
  }
  close $channel
  if {![dict size $mapping]} { error "a1: $::env(A1_MAPPING) maps no cell" }
}

proc spare_is_free {inst} {
  foreach iterm [scan_signal_inputs $inst] {
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
    set source [driver_inst [$iterm getNet]]
    if {$source eq "" || ![string match TIE* [[$source getMaster] getName]]} { return 0 }
  }
  return 1
}

# binding
# Each cell first takes the free spare of its master nearest the logic that its
# side joins, write priority first and in each change the cells nearest the kept
# gates. Moves and swaps then shorten the new wires, as the half perimeter of
# each net with the taps and kept cells held where they are. A net counts in
# inverse to the drive of the cell that drives it, so that long wires fall to
# strong tapped drivers rather than to the spares. Flops take only spares of
# their clock, and gates prefer them.
set binding_radius [expr {80 * [$block getDbUnitsPerMicron]}]

proc drive_strength {master} {
  if {![regexp {x(\d*)p?(\d*)} [lindex [split $master _] 0] -> whole part]} { return 1.0 }
  expr {double("[expr {$whole eq "" ? 0 : $whole}].[expr {$part eq "" ? 0 : $part}]")}
}

# a wire is {weight ends}, each end a cell of the side or a fixed point
proc wires_length {ids wires places} {
  set total 0.0
  foreach id $ids {
    lassign [dict get $wires $id] weight ends
    set xs {}
    set ys {}
    foreach end $ends {
      lassign [expr {[dict exists $places $end] ? [dict get $places $end] : $end}] x y
      lappend xs $x
      lappend ys $y
    }
    set total [expr {$total + $weight * ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  }
  return $total
}

set bindings [dict create]
dict for {side setup} $sides {
  set delta [dict get $setup delta]
  set cells [dict get $delta cells]
  set clock [dict get $setup clock]
  set drivers [delta_drivers $delta]
  set points [lmap inst [dict get $setup anchors] {location $inst}]
  set anchor [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
                   [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
  note "$side logic placed around [microns $anchor]"

  # nets, with the tap drivers and kept cells as fixed ends
  set ends [dict create]
  set weights [dict create]
  dict for {port net} [dict get $setup taps] {
    dict set ends $port [list [location [driver_inst $net]]]
    dict set weights $port [expr {1.0 / [drive_strength [[[driver_inst $net] getMaster] getName]]}]
  }
  dict for {port pin} [dict get $setup hooks] { dict set ends $port [list [location [$pin getInst]]] }
  dict for {name cell} $cells {
    dict for {pin net} [dict get $cell pins] {
      if {$pin eq "CLK"} continue
      if {![dict exists $ends $net] || $name ni [dict get $ends $net]} { dict lappend ends $net $name }
      if {![dict exists $weights $net]} { dict set weights $net 1.0 }
    }
  }
  set wires [dict create]
  dict for {net members} $ends { dict set wires $net [list [dict get $weights $net] $members] }

  # lookup_ready has the tightest budget, so each link on the gates into it
  # also counts on its own, eight times. Links from flops keep their normal
  # weight, because a flop launches early in the cycle.
  if {[dict exists $drivers ready_allow]} {
    set pending [list [list ready_allow [lindex [dict get $ends ready_allow] 0]]]
    while {[llength $pending]} {
      set pending [lassign $pending entry]
      lassign $entry net sink
      if {[dict exists $drivers $net]} {
        set source [dict get $drivers $net]
        if {[regexp {^DFF} [dict get $cells $source master]]} continue
        set weight 8.0
      } elseif {[dict exists [dict get $setup taps] $net]} {
        set source [lindex [dict get $ends $net] 0]
        set weight [expr {8.0 * [dict get $weights $net]}]
      } else continue
      dict set wires "$net:$sink" [list $weight [list $source $sink]]
      if {![dict exists $drivers $net]} continue
      dict for {pin input} [dict get $cells $source pins] {
        if {![is_output [dict get $cells $source master] $pin]} { lappend pending [list $input $source] }
      }
    }
  }
  set cell_wires [dict create]
  dict for {id wire} $wires {
    foreach end [lindex $wire 1] {
      if {[dict exists $cells $end]} { dict lappend cell_wires $end $id }
    }
  }

  # candidates of each master within reach, those of the side's clock first
  set needed [dict create]
  dict for {name cell} $cells {
    set master [dict get $cell master]
    if {![regexp {^DFF} $master] && [$db findMaster $master] eq "NULL"} { error "a1: $master is not a library cell" }
    dict incr needed $master
  }
  set pools [dict create]
  dict for {master count} $needed {
    set flop [regexp {^DFF} $master]
    set own {}
    set other {}
    dict for {spare entry} $spares {
      if {[dict get $entry change] ne "unused"} continue
      if {$flop ? ![string match SDF* [dict get $entry master]] : [dict get $entry master] ne $master} continue
      set inst [dict get $entry inst]
      if {![spare_is_free $inst]} continue
      lassign [location $inst] x y
      set distance [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
      if {$distance > $binding_radius} continue
      if {[dict get $entry clock] eq $clock} { lappend own [list $spare $distance] } else { lappend other [list $spare $distance] }
    }
    set pool [lsort -integer -index 1 [lsort -index 0 $own]]
    if {[llength $pool] < $count && !$flop} { lappend pool {*}[lsort -integer -index 1 [lsort -index 0 $other]] }
    if {[llength $pool] < $count} { error "a1: [llength $pool] free spares for $count cells of $master on the $side side" }
    dict set pools $master [lmap entry $pool {lindex $entry 0}]
  }

  set outputs [lmap {port direction} [dict get $delta ports] {if {$direction eq "output"} {set port} else continue}]
  set order {}
  foreach start [list ready_allow {*}[lsort $outputs]] {
    if {$start ni $outputs} continue
    foreach name [delta_cone $delta $start] {
      if {$name ni $order} { lappend order $name }
    }
  }

  set chosen [dict create]
  set owner [dict create]
  set places [dict create]
  foreach name $order {
    foreach spare [dict get $pools [dict get $cells $name master]] {
      if {![dict exists $owner $spare]} break
    }
    dict set chosen $name $spare
    dict set owner $spare $name
    dict set places $name [location [dict get $spares $spare inst]]
  }
  set first [wires_length [dict keys $wires] $wires $places]

  for {set round 0} {$round < 40} {incr round} {
    set moved 0
    foreach name $order {
      set here [dict get $chosen $name]
      set best_gain 1.0
      set best ""
      foreach spare [dict get $pools [dict get $cells $name master]] {
        if {$spare eq $here} continue
        set other [expr {[dict exists $owner $spare] ? [dict get $owner $spare] : ""}]
        set ids [dict get $cell_wires $name]
        if {$other ne ""} { set ids [lsort -unique [concat $ids [dict get $cell_wires $other]]] }
        set trial $places
        dict set trial $name [location [dict get $spares $spare inst]]
        if {$other ne ""} { dict set trial $other [dict get $places $name] }
        set gain [expr {[wires_length $ids $wires $places] - [wires_length $ids $wires $trial]}]
        if {$gain > $best_gain} {
          set best_gain $gain
          set best [list $spare $other $trial]
        }
      }
      if {$best eq ""} continue
      lassign $best spare other places
      dict set chosen $name $spare
      dict set owner $spare $name
      if {$other ne ""} {
        dict set chosen $other $here
        dict set owner $here $other
      } else {
        dict unset owner $here
      }
      incr moved
    }

    # The gates of the chain into the kept gate also move as one, each to the
    # free spare of its master nearest a candidate place, because single moves
    # cannot carry a chain across to another group.
    set chain [lmap name $order {if {$name in [dict get $setup chain]} {set name} else continue}]
    if {[llength $chain] > 1} {
      set ids [lsort -unique [concat {*}[lmap name $chain {dict get $cell_wires $name}]]]
      set best_gain 1.0
      set best ""
      foreach lead [dict get $pools [dict get $cells [lindex $chain 0] master]] {
        lassign [location [dict get $spares $lead inst]] x y
        set trial $places
        set taken {}
        foreach name $chain {
          set nearest ""
          foreach spare [dict get $pools [dict get $cells $name master]] {
            if {$spare in $taken || ([dict exists $owner $spare] && [dict get $owner $spare] ni $chain)} continue
            lassign [location [dict get $spares $spare inst]] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $spare $distance] }
          }
          if {$nearest eq ""} break
          lappend taken [lindex $nearest 0]
          dict set trial $name [location [dict get $spares [lindex $nearest 0] inst]]
        }
        if {[llength $taken] != [llength $chain]} continue
        set gain [expr {[wires_length $ids $wires $places] - [wires_length $ids $wires $trial]}]
        if {$gain > $best_gain} {
          set best_gain $gain
          set best [list $taken $trial]
        }
      }
      if {$best ne ""} {
        lassign $best taken places
        foreach name $chain { dict unset owner [dict get $chosen $name] }
        foreach name $chain spare $taken {
          dict set chosen $name $spare
          dict set owner $spare $name
        }
        incr moved
      }
    }
    if {!$moved} break
  }
  set last [wires_length [dict keys $wires] $wires $places]
  note [format "%s wires, weighted: %.1f um at first, %.1f um after %d rounds of moves" $side \
    [expr {$first / [$block getDbUnitsPerMicron]}] [expr {$last / [$block getDbUnitsPerMicron]}] $round]

  # a level with a mapping of its own takes it as written
  if {[dict exists $mapping $side]} {
    set chosen [dict get $mapping $side]
    if {[lsort [dict keys $chosen]] ne [lsort $order]} {
      error "a1: $::env(A1_MAPPING) does not name exactly the cells of the $side logic"
    }
    if {[llength [lsort -unique [dict values $chosen]]] != [dict size $chosen]} {
      error "a1: $::env(A1_MAPPING) puts two cells of the $side logic on one spare"
    }
    dict for {name spare} $chosen {
      set master [dict get $cells $name master]
      set entry [dict get $spares $spare]
      if {[regexp {^DFF} $master] ? ![string match SDF* [dict get $entry master]] : [dict get $entry master] ne $master} {
        error "a1: $::env(A1_MAPPING) puts $name ($master) on $spare, a [dict get $entry master]"
      }
      if {[dict get $entry change] ne "unused" || ![spare_is_free [dict get $entry inst]]} {
        error "a1: $::env(A1_MAPPING) puts $name on $spare, which is in use"
      }
      dict set places $name [location [dict get $entry inst]]
    }
    note [format "%s wires, weighted: %.1f um with the mapping of %s" $side \
      [expr {[wires_length [dict keys $wires] $wires $places] / [$block getDbUnitsPerMicron]}] $::env(A1_MAPPING)]
  }

  foreach name $order {
    set spare [dict get $chosen $name]
    dict set spares $spare change [change_of $side $name]
    dict set bindings $side $name $spare
    set inst [dict get $spares $spare inst]
    if {[regexp {^DFF} [dict get $cells $name master]]} {
      set clock_source [scan_clock_source [$inst findITerm CLK]]
      if {$clock_source ne $clock} { error "a1: spare $spare is clocked from '$clock_source'" }
    }
    note [format "%-6s %-40s %-22s -> %-18s %-14s %s" $side $name [dict get $cells $name master] $spare \
      [microns [location $inst]] [change_of $side $name]]
  }
}

# the binding, in the form that a mapping is read
set channel [open $pnr_dir/a1_mapping.txt w]
puts $channel "# side, cell of the new logic and spare, as bound by flow/a1_eco.tcl"
dict for {side bound} $bindings {
  dict for {name spare} $bound { puts $channel [list $side $name $spare] }
}
close $channel

# edits
# The global router needs the congestion of the whole block, so it routes
# every net once with A0's layer adjustments before the edits.
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set touched {}
proc touch {net} {
  if {$net ne "NULL" && $net ni $::touched} { lappend ::touched $net }
}
proc connect {iterm net} {
  set inst [$iterm getInst]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old eq $net} {
    touch $net
    return
  }
  if {$old ne "NULL"} {
    set old_keep [$old isDoNotTouch]
    $old setDoNotTouch 0
    touch $old
    $iterm disconnect
    $old setDoNotTouch $old_keep
  }
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $keep
}

dict for {side setup} $sides {
  set delta [dict get $setup delta]
  set nets [dict get $setup taps]
  dict for {port direction} [dict get $delta ports] {
    if {$direction eq "input" && $port ne [dict get $setup clock] && ![dict exists $nets $port]} {
      error "a1: the $side logic reads $port, which has no tap"
    }
  }

  # a flop's output keeps the net of its spare, which carries the scan chain
  dict for {name cell} [dict get $delta cells] {
    if {[dict exists $cell pins QN]} {
      set spare_net [[[dict get $spares [dict get $bindings $side $name] inst] findITerm QN] getNet]
      if {$spare_net ne "NULL"} { dict set nets [dict get $cell pins QN] $spare_net }
    }
  }

  dict for {name cell} [dict get $delta cells] {
    set inst [dict get $spares [dict get $bindings $side $name] inst]
    dict for {pin delta_net} [dict get $cell pins] {
      if {$pin eq "CLK"} continue
      if {![dict exists $nets $delta_net]} {
        set net_name [regsub -all {[^A-Za-z0-9_]} a1_${side}_$delta_net _]
        if {[$block findNet $net_name] ne "NULL"} { error "a1: net $net_name already exists" }
        dict set nets $delta_net [odb::dbNet_create $block $net_name]
      }
      connect [$inst findITerm $pin] [dict get $nets $delta_net]
    }
  }

  # the kept gates and the synchronizer lose their ties, which stay in place
  dict for {port pin} [dict get $setup hooks] {
    connect $pin [dict get $nets $port]
  }
}

# wires of every net that changed, for the router to draw again
set rerouted {}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
note "edits: [llength $touched] nets changed"
global_route -end_incremental

# The router can stop on a pin without access on a net that was not touched.
# Such nets lose their wires too and the route starts again.
set route_args [list -output_drc $pnr_dir/6_final_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7]
if {[info exists ::env(ECO_DETAIL_ROUTE_ARGS)]} { lappend route_args {*}$::env(ECO_DETAIL_ROUTE_ARGS) }
for {set attempt 1} {[catch {detailed_route {*}$route_args} message]} {incr attempt} {
  set stuck {}
  foreach word [regexp -all -inline {[^\s'",()]+} $message] {
    set net [$block findNet $word]
    if {$net eq "NULL" && [regexp {^(.+)[/:]([^/:]+)$} $word -> inst_name pin]} {
      set inst [$block findInst $inst_name]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    if {$net ne "NULL" && [$net getName] ni $stuck} { lappend stuck [$net getName] }
  }
  if {$attempt >= 3 || ![llength $stuck]} { error "a1: detailed route failed: $message" }
  note "detailed route stopped, nets routed again: $stuck"
  foreach name $stuck {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {$name ni $rerouted} { lappend rerouted $name }
  }
}
run_hook POST_ECO_ROUTE_TCL

# the router may also move wires of nets next to the edited ones
set moved {}
foreach net [$block getNets] {
  set name [$net getName]
  if {$name in $rerouted} continue
  if {![dict exists $routes_before $name] || [dict get $routes_before $name] ne [wire_signature $net]} { lappend moved $name }
}
set channel [open $pnr_dir/6_final_rerouted.txt w]
foreach name [lsort $rerouted] { puts $channel "$name edited" }
foreach name [lsort $moved] { puts $channel "$name moved" }
close $channel
note "rerouted: [llength $rerouted] edited nets and [llength $moved] other nets, listed in 6_final_rerouted.txt"

# the base layers are A0's
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} { lappend changed $name }
  dict unset before $name
}
if {[llength $changed] || [dict size $before]} {
  error "a1: cells changed ([llength $changed]: [lrange $changed 0 4]) or removed ([dict size $before])"
}
note "cells: none added, removed, moved or resized"

# final checks
# A0's filler cells stay where they were, so the fill needs no repair.
run_hook FINAL_CHECK_TCL
drt::check_drc -output_file $pnr_dir/6_final_drc.rpt
set markers [count_markers $pnr_dir/6_final_drc.rpt]
set antennas [check_antennas -report_file $pnr_dir/6_final_antenna.rpt]
note "router check: $markers violations"
note "antennas: $antennas violations"
if {$markers > 0 || $antennas > 0} { error "a1: $markers router violations and $antennas antenna violations" }

save_stage 6_final

# spare use
set channel [open $pnr_dir/a1_spares.csv w]
puts $channel "name,master,x,y,clock,change"
set counts [dict create]
set dbu [$block getDbUnitsPerMicron]
dict for {name entry} $spares {
  lassign [[dict get $entry inst] getLocation] x y
  puts $channel [format "%s,%s,%.3f,%.3f,%s,%s" $name [dict get $entry master] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [dict get $entry clock] [dict get $entry change]]
  dict incr counts [dict get $entry change]
}
close $channel
dict for {change count} $counts { note [format "spares for %-20s %d" $change $count] }

# extraction and timing
extract_stage 6_final
report_slack "A1 final, extracted"
report_named_paths 6_final
set channel [open $pnr_dir/reports/6_final.named]
foreach line [split [string trim [read $channel]] \n] { note $line }
close $channel

foreach corner {ss ff} delay {max min} {
  note [worst_path_line "ready at $corner ($delay)" [find_timing_paths -to [get_ports lookup_ready] -path_delay $delay -scene $corner]]
  note [worst_path_line "status bit at $corner ($delay)" \
    [find_timing_paths -through [get_pins [[$status_pin getInst] getName]/B] -path_delay $delay -scene $corner]]
}
set new_flops [get_cells [lmap {name entry} $spares {if {[dict get $entry change] ne "unused" && [string match SDF* [dict get $entry master]]} {set name} else continue}]]
foreach corner {ss ff} delay {max min} {
  note [worst_path_line "from new flops at $corner ($delay)" [find_timing_paths -from $new_flops -path_delay $delay -scene $corner]]
  note [worst_path_line "to new flops at $corner ($delay)" \
    [find_timing_paths -to [get_pins [lmap flop $new_flops {string cat [get_full_name $flop] /D}]] -path_delay $delay -scene $corner]]
}

report_checks -path_delay max -to [get_ports lookup_ready] -scenes ss -format full_clock_expanded -digits 1 > $pnr_dir/6_final_ready.rpt
report_checks -path_delay max -from $new_flops -scenes ss -group_path_count 5 -digits 1 >> $pnr_dir/6_final_ready.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -digits 1 > $pnr_dir/6_final_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 > $pnr_dir/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $pnr_dir/6_final_limits.rpt
