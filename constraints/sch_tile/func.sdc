# CLOCK
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk_core]
}

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode holds the scan multiplexers and the clock gates' test pins off. The flow
# reads these constraints with SDC_FLOW set and leaves scan_en free instead, so that the
# resizer buffers its net and hold repair covers the shift paths.
set flow [expr {[info exists ::env(SDC_FLOW)] && $::env(SDC_FLOW)}]
if {!$flow} {
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
# The abstract views are written without a driver on the clock, because write_timing_model
# would otherwise fold that cell's delay into every arc of the view.
if {![info exists ::env(SDC_ABSTRACT)] || !$::env(SDC_ABSTRACT)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk_core]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 2.0 [all_outputs]

# PORT BUDGETS
# Every tile port is registered inside the tile. A broadcast word leaves a branch register in
# the top's channel and a result bit goes to the first stage of the top's return tree, so the
# top's side of each path carries up to two tile widths of wire. The top gets 667 ps (60%)
# of the period, and the tile keeps 444 ps between its north-edge pins and its registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set budget 667

# broadcast input
set broadcast [get_ports {bc_valid bc_kind[*] bc_data[*]}]
set_input_delay {*}$outside -max $budget $broadcast
set_input_delay {*}$outside -min 0 $broadcast

# result side
set result_in [get_ports sel_pull]
set result_out [get_ports {sel_done sel_count[*] sel_valid sel_last sel_data[*]}]
set_input_delay {*}$outside -max $budget $result_in
set_input_delay {*}$outside -min 0 $result_in
set_output_delay {*}$outside -max $budget $result_out
set_output_delay {*}$outside -min 0 $result_out

# reset and tile number
# rst_n comes from a distribution register at the top and is registered again here.
set control [get_ports {rst_n tile_id[*]}]
set_input_delay {*}$outside -max $budget $control
set_input_delay {*}$outside -min 0 $control

# scan
# In the flow, scan_en gets the whole period to reach every scan flop and clock gate, since
# the tester leaves idle cycles around each change.
if {$flow} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
set_input_delay {*}$outside -max $budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
