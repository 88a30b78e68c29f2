set design_name plu
set platform_dir $::env(PLATFORM_DIR)

# libraries
set base_vt L
set vt_flavours {L SL}
set liberty_groups {AO INVBUF OA SEQ SIMPLE}
set macro_master fakeram_256x64
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
set slvt_share_limit 0.32

# outline
set core_utilization 0.46
set aspect_ratio 1.2
set site_name asap7sc7p5t

# Die margin of 8 rows, a whole number of M4 tracks as well, so that the
# macro pins sit on tracks when the macros are flush with the core edge.
set die_margin 2.16

# macro field
set macro_rows 2
set macro_columns 8
set macro_halo 1.0
set channel_min_width 13.0

# The north row stands two M4 pitches above the south row. Abutting, the
# lowest pin of a north SRAM (rd_out[0], 0.048 um above its edge) lay 0.048 um
# from the M4 obstruction of the SRAM below, where wide metal needs 0.072 um.
# One pitch cleared the pins but left the two obstructions 0.048 um apart,
# and whole pitches keep every pin on its track.
set macro_row_gap 0.096

# The east column holds the clock trunk and the 35 south pins. 8 um fits the
# pins at two M5 tracks apart and a trunk buffer with its wires, and leaves the
# channels 13.7 um wide at the outline of the first synthesis.
set east_column_width 8.0

# placement regions
# Each bank's read register sits in the channel beside its macro, and each
# lane's result register in a band along the north edge under its pins.
set read_register_pattern {^u_banks\.g_bank\\?\[(\d+)\\?\]\.(read_q|read_pending|u_read_gate)}
set result_register_pattern {^u_xbar\.g_lane\\?\[(\d+)\\?\]\.(result_q|u_result_gate)}
set result_band_depth 6.0

# taps
set tap_master TAPCELL_ASAP7_75t_$base_vt
set tap_distance 25

# power grid
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.256 pitch 21.6 offset 3.0}
# Straps of 1.6 um run beside each other for more than 1.8 um, where the
# technology LEF asks 1.0 um between wires 1.0 um wide or wider.
set strap_m8 {width 1.6 spacing 1.0 pitch 21.6 offset 5.0}
set strap_m9 {width 1.6 spacing 1.0 pitch 21.6 offset 5.0}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# pins
set north_pin_layer M5
set south_pin_layer M5
set west_pin_layer M4

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# placement
# The crossbar is bound by its wires. At a density of 0.60 its select logic
# packs into the middle of the band, where global routing overflowed 2,194
# gcell edges, against 654 at 0.35.
set place_density 0.35

# Repair leaves 20 ps in hand for what the clock tree and the routed wires take.
set place_setup_margin 20

# scan
set scan_chain_count 16

# a derived level's own settings, over A0's
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  source $::env(LEVEL_SETTINGS)
}
