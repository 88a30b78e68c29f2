set scan_report_dir [expr {[info exists ::env(SCAN_REPORT_DIR)] ? $::env(SCAN_REPORT_DIR) : "build/scan"}]

# spares
set spare_area_share 0.02
set spare_area_tolerance 0.002
set spare_group {
  flop0 SDFHx1 flop1 SDFHx1
  nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1 inv0 INVx1 inv1 INVx1
  aoi21 AOI21x1 aoi22 AOI22x1 oai21 OAI21x1 oai22 OAI22x1 xor XOR2x1
  tielo TIELOx1 tiehi TIEHIx1
}

# spare groups on hclk, nearest the register slave
set spare_hclk_groups 2
set spare_hclk_logic {u_ctrl.u_slave.* u_ctrl.u_round_hclk.*}

# scan enable tree
set scan_en_buffer BUFx4f
set scan_en_fanout 24
set scan_en_top_fanout 3
set scan_en_repeater_step 80
