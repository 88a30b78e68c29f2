set own_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname [file dirname $own_dir]] flow]
if {![info exists ::env(PLATFORM_DIR)] && [info exists ::env(FLOW_HOME)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
source $flow_dir/settings.tcl
source $flow_dir/scan_settings.tcl
source $flow_dir/scan_procs.tcl

set passed 0
set failed 0

proc item {name good figure limit {detail ""}} {
  set line [format "%s %-26s %s (limit %s)" [expr {$good ? "PASS" : "FAIL"}] $name $figure $limit]
  if {$detail ne ""} { append line " " $detail }
  puts $line
  incr ::[expr {$good ? "passed" : "failed"}]
}

# figures without a limit, printed for the record
proc note {name figure} {
  puts [format "INFO %-26s %s" $name $figure]
}

# An item that stops on an error fails with the message.
proc attempt {name body} {
  if {[catch {uplevel 1 $body} message]} {
    item $name 0 "not measured" - "($message)"
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

proc input {variable default} {
  set path [expr {[info exists ::env($variable)] && $::env($variable) ne "" ? $::env($variable) : $default}]
  if {![file readable $path]} { error "$variable: cannot read $path" }
  return $path
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc read_views {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $::vt_flavours {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $::platform_dir/lef/$::macro_master.lef
}

# one layout at a time: a second DEF replaces the first
proc load_def {path} {
  set chip [[ord::get_db] getChip]
  if {$chip ne "NULL"} { odb::dbChip_destroy $chip }
  read_def $path
  return [ord::get_db_block]
}

proc macro_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
  }
  return $area
}

proc core_area {block} {
  set core [$block getCoreArea]
  return [expr {[um [$core dx]] * [um [$core dy]]}]
}
