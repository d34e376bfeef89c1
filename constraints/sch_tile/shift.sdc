# CLOCK
create_clock -name clk_core -period 10000 [get_ports clk_core]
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
# Shift mode selects the scan inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
if {![info exists ::env(SDC_ABSTRACT)] || !$::env(SDC_ABSTRACT)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk_core]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 2.0 [all_outputs]

# PORT BUDGETS
# The same 60% share for the top as in functional mode, taken from the shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set budget 6000

# scan
set_input_delay {*}$outside -max $budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports
set inputs [get_ports {bc_valid bc_kind[*] bc_data[*] sel_pull rst_n tile_id[*]}]
set outputs [get_ports {sel_done sel_count[*] sel_valid sel_last sel_data[*]}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
