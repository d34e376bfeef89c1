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
# The SRAM views are characterised at the typical corner only, so their delay arcs and their
# setup and hold checks get 10%. OpenSTA scales a setup check by the late factor and a hold
# check by the early one, so both check factors are 1.10.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_check 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_check 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# MODE
# Shift mode selects the scan inputs of every flop and opens every clock gate. The tester
# holds test_mode high and the reset released while it shifts.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]

# DRIVERS AND LOADS
if {![info exists ::env(SDC_ABSTRACT)] || !$::env(SDC_ABSTRACT)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk_core]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4.0 [all_outputs]

# PORT BUDGETS
# Half of the shift period outside on every port.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set budget 5000

# scan, on the west edge
set_input_delay {*}$outside -max $budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# record and result streams
set inputs [get_ports {rec_data[*] rec_valid res_ready}]
set outputs [get_ports {rec_ready res_data[*] res_valid}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

