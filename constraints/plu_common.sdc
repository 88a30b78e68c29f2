# drivers and loads
# every input is driven as by an LVT BUFx4, the size of a repeater or port buffer in the neighbouring block
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
# 4 fF stands for about 20 um of wire at 0.17 fF/um and the input of a flop in the receiving block
set_load 4 [all_outputs]

# on-chip variation on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM has only a typical view, so its delays get twice the margin of the cells
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# one core period bounds the reset and the crossings; the shift mode keeps A0's
if {![info exists clk_period]} {
  set clk_period 943
}

# core reset
# rst_n is asserted asynchronously and released through u_rst_sync, so it gets a bound of one core period and no hold check
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# crossings from hclk
# single bits enter the first stage of a plu_sync, and the held MODE and CONTROL copy is read at least two clk periods after the round request that qualifies it. One core period bounds both well inside that, and hold between unrelated clocks is not checked.
set into_core [get_cells {*_sync.stage1* u_ctrl.u_round_clk.mode_received* u_ctrl.u_round_clk.clear_counters*}]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to $into_core
set_false_path -hold -from [get_clocks hclk] -to $into_core

# crossings from clk
# the acknowledge and the received-mode flag enter plu_sync stages, and the status snapshot is read only after the acknowledge that follows it, so they take the same bound
set into_fabric [get_cells {*_sync.stage1* u_ctrl.u_round_hclk.vectors* u_ctrl.u_round_hclk.replays* u_ctrl.u_round_hclk.partner* u_ctrl.u_round_hclk.writes* u_ctrl.u_round_hclk.applied_mode* u_ctrl.u_round_hclk.captured_open*}]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $into_fabric
set_false_path -hold -from [get_clocks clk] -to $into_fabric

# clock arrival at the ports
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# scan ports
# a chain stays in one clock domain, so each scan port is timed on the clock of the register that it reaches through buffers and inverters. Before the chains are stitched the ports reach no register and take clk.
proc chain_clock {port} {
  set toward [get_property $port direction]
  set away [expr {$toward eq "input" ? "output" : "input"}]
  # OpenSTA reaches a port's net through its terminal, synthesis through the pin itself
  set port_pin [sta::get_port_pin $port]
  if {[catch {[$port_pin term] net} nets]} {
    set nets [$port_pin net]
  }
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach pin [get_pins -quiet -of_objects $nets -filter "direction == $toward"] {
      set cell [get_cells -of_objects $pin]
      set clock_pins [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
      if {[llength $clock_pins]} {
        set clocks [get_property [lindex $clock_pins 0] clocks]
        if {[llength $clocks]} {
          return [get_name [lindex $clocks 0]]
        }
      }
      set lib_cell [get_property $cell liberty_cell]
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == $away"]]
      }
    }
    set nets $next
  }
  return clk
}
# the tester sees a fifth of the chain clock's period outside the block in each direction
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set clock [chain_clock $port]
  set outside [expr {$clock eq "hclk" ? $fabric : $core}]
  set budget [expr {0.2 * [get_property [get_clocks $clock] period]}]
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}$outside -max $budget $port
    set_input_delay {*}$outside -min 0 $port
  } else {
    set_output_delay {*}$outside -max $budget $port
    set_output_delay {*}$outside -min 0 $port
  }
}
