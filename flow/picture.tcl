set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_def $::env(PICTURE_DEF)

# The viewer draws nothing until the console has printed a line.
puts "picture of $::env(PICTURE_DEF)"
gui::fit

# signal wires on M5 to M7, where the crossbar crosses the macros
gui::set_display_controls "Layers/*" visible false
foreach layer {M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# a metal-only change: only the nets that it routed again, on every layer
if {[info exists ::env(PICTURE_NETS)]} {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  set listing [open $::env(PICTURE_NETS)]
  foreach line [split [string trim [read $listing]] "\n"] {
    select -type Net -name [lindex $line 0] -highlight 0
  }
  close $listing
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
# at 0.45 um a pixel the routed picture stays under 300 kB
save_image -area $area -resolution 0.45 $::env(PICTURE_PNG)
