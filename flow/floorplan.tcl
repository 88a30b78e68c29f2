set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/report.tcl

if {[info exists ::env(CORE_UTILIZATION)]} {
  set core_utilization $::env(CORE_UTILIZATION)
}

# design
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
source $flow_dir/libraries.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $design_name

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area of the scan netlist
# Plain flops become scan flops after the floorplan (DFFHQNx1 to SDFHx1 and so
# on), so the outline counts the scan masters' area, taken from the LEF.
set cell_area 0.0
set scan_growth 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master getName] eq $macro_master} {
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF([HL])QN?x(\d)(_ASAP7_75t_\w+)$} [$master getName] -> edge size suffix]} {
    set scan_master [$db findMaster SDF${edge}x${size}${suffix}]
    if {$scan_master eq "NULL"} {
      error "floorplan: no scan master for [$master getName]"
    }
    set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / ($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}

set macro_count [expr {$macro_rows * $macro_columns}]
if {[llength $macros] != $macro_count} {
  error "floorplan: found [llength $macros] instances of $macro_master, expected $macro_count"
}
set macro_master_db [$db findMaster $macro_master]
set macro_width [expr {double([$macro_master_db getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master_db getHeight]) / $dbu}]
set macro_area [expr {$macro_count * $macro_width * $macro_height}]

# The crossbar crosses the macros on M5 to M7, so the SRAM's own obstructions
# must cover it whole on M1 to M4.
foreach layer {M1 M2 M3 M4} {
  set covered 0
  foreach box [$macro_master_db getObstructions] {
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= 0 && [$box yMin] <= 0
        && [$box xMax] >= [$macro_master_db getWidth] && [$box yMax] >= [$macro_master_db getHeight]} {
      set covered 1
    }
  }
  if {!$covered} {
    error "floorplan: $macro_master does not block $layer over its whole area"
  }
}

# outline
set site [[lindex [$db getLibs] 0] findSite $site_name]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $core_utilization}]
set core_height [expr {ceil(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {ceil($aspect_ratio * $core_height / $site_width) * $site_width}]

# a drop-in grade keeps A0's outline, whatever its own netlist's area
if {[info exists fixed_core]} {
  lassign $fixed_core core_width core_height
  set core_utilization [expr {($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]
}
set core_llx $die_margin
set core_lly $die_margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]

set pair_count [expr {$macro_columns / 2}]
set field_macro_width [expr {$macro_columns * $macro_width}]
set channel_width [expr {($core_width - $field_macro_width - $east_column_width) / $pair_count}]

# The channel is cut to whole database units. At 14.2265 um the macros of
# neighbouring pairs rounded to overlapping edges and placement stopped.
set channel_width [expr {floor($channel_width * $dbu) / $dbu}]
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, macros %.1f um2" \
  $cell_area $scan_growth $macro_area]
puts [format "floorplan: core %.3f x %.3f um at %.2f utilization, channel %.2f um" \
  $core_width $core_height $core_utilization $channel_width]
if {$channel_width < $channel_min_width} {
  puts [format "floorplan: channel width %.2f um is below the %.1f um floor; the core of %.2f um is too narrow for the macro field (%.2f um of macros and a %.1f um east column)" \
    $channel_width $channel_min_width $core_width $field_macro_width $east_column_width]
  exit 1
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl

# macro field
# Bank b sits in column b/2, in the south row when b is even and the north row
# when b is odd, so that bank L lies under the pins of lane L. The west macro of
# each pair is mirrored so that both face their pins into the shared channel.
set pair_width [expr {2 * $macro_width + $channel_width}]
set field_width [expr {$pair_count * $pair_width}]
set row_pitch [expr {$macro_height + $macro_row_gap}]
set field_top [expr {$core_lly + $macro_rows * $macro_height + ($macro_rows - 1) * $macro_row_gap}]
set banks [dict create]
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {g_bank(?:\\?\[|_)(\d+)} $name -> bank]} {
    error "floorplan: no bank number in macro name $name"
  }
  if {[dict exists $banks $bank]} {
    error "floorplan: bank $bank found twice"
  }
  dict set banks $bank $inst

  set column [expr {$bank / 2}]
  set row [expr {$bank % 2}]
  set pair [expr {$column / 2}]
  set x [expr {$core_llx + $pair * $pair_width + ($column % 2) * ($macro_width + $channel_width)}]
  set y [expr {$core_lly + $row * $row_pitch}]
  set orient [expr {$column % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# the gap between the macro rows takes no cell
for {set row 1} {$row < $macro_rows} {incr row} {
  set gap_low [expr {$core_lly + $row * $row_pitch - $macro_row_gap}]
  set gap_high [expr {$gap_low + $macro_row_gap}]
  for {set pair 0} {$pair < $pair_count} {incr pair} {
    set pair_x [expr {$core_llx + $pair * $pair_width}]
    create_blockage -region [list $pair_x $gap_low [expr {$pair_x + $macro_width}] $gap_high]
    create_blockage -region [list [expr {$pair_x + $pair_width - $macro_width}] $gap_low [expr {$pair_x + $pair_width}] $gap_high]
  }
}

# rows and taps
tapcell -distance $tap_distance \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# east column
# The clock trunk runs up this column from the southeast corner, so logic is
# kept out during global placement. Trunk buffers may still be legalized here.
set east_llx [expr {$core_llx + $field_width + $macro_halo}]
create_blockage -soft -region [list $east_llx $core_lly $core_urx $field_top]

source $flow_dir/pins.tcl
source $flow_dir/pdn.tcl

if {[file exists $flow_dir/scan_swap.tcl]} {
  source $flow_dir/scan_swap.tcl
  global_connect
}

# The constraints are read once the flops are swapped, because exceptions on
# the replaced instances would otherwise be dropped.
source $flow_dir/timing.tcl

# placement regions
# Regions are inclusive, so the hold cells and repair buffers of the channels
# may still be placed among the read registers.
set read_members [dict create]
set result_members [dict create]
foreach inst [$block getInsts] {
  if {[regexp $read_register_pattern [$inst getName] -> bank]} {
    dict lappend read_members $bank $inst
  } elseif {[regexp $result_register_pattern [$inst getName] -> lane]} {
    dict lappend result_members $lane $inst
  }
}
proc add_region {name box insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}
for {set pair 0} {$pair < $pair_count} {incr pair} {
  for {set row 0} {$row < $macro_rows} {incr row} {
    set west_bank [expr {4 * $pair + $row}]
    set east_bank [expr {4 * $pair + 2 + $row}]
    set members {}
    foreach bank [list $west_bank $east_bank] {
      if {![dict exists $read_members $bank]} {
        error "floorplan: no read register found for bank $bank"
      }
      lappend members {*}[dict get $read_members $bank]
    }
    set west_box [[dict get $banks $west_bank] getBBox]
    set east_box [[dict get $banks $east_bank] getBBox]
    add_region read_banks_${west_bank}_${east_bank} [list \
      [expr {double([$west_box xMax]) / $dbu + $macro_halo}] [expr {double([$west_box yMin]) / $dbu}] \
      [expr {double([$east_box xMin]) / $dbu - $macro_halo}] [expr {double([$west_box yMax]) / $dbu}]] $members
  }
}
dict for {lane span} $lane_spans {
  if {![dict exists $result_members $lane]} {
    error "floorplan: no result register found for lane $lane"
  }
  add_region result_lane_$lane [list [lindex $span 0] [expr {$core_ury - $result_band_depth}] \
    [lindex $span 1] $core_ury] [dict get $result_members $lane]
}

# checks
foreach bank [lsort -integer [dict keys $banks]] {
  set box [[dict get $banks $bank] getBBox]
  if {[$box xMin] < round($core_llx * $dbu) || [$box yMin] < round($core_lly * $dbu)
      || [$box xMax] > round($core_urx * $dbu) || [$box yMax] > round($core_ury * $dbu)} {
    error "floorplan: bank $bank lies outside the core"
  }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

report_stage 1_floorplan
write_db $::env(PNR_DIR)/1_floorplan.odb
write_def $::env(PNR_DIR)/1_floorplan.def
write_verilog $::env(PNR_DIR)/1_floorplan.v
