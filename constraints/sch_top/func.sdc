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
# The SRAM views are characterised at the typical corner only, so their delay arcs and their
# setup and hold checks get 10%. OpenSTA scales a setup check by the late factor and a hold
# check by the early one, so both check factors are 1.10.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_check 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_check 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# MODE
# Functional mode holds the scan multiplexers and clock-gate test pins off, and keeps the
# reset synchronizer in the reset path. The flow reads these constraints with SDC_FLOW set
# and leaves scan_en free instead, so that the resizer buffers its net and hold repair
# covers the shift paths.
set flow [expr {[info exists ::env(SDC_FLOW)] && $::env(SDC_FLOW)}]
if {!$flow} {
  set_case_analysis 0 [get_ports scan_en]
}
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
if {![info exists ::env(SDC_ABSTRACT)] || !$::env(SDC_ABSTRACT)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk_core]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4.0 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# record stream, on the notch edge
set_input_delay {*}$outside -max 445 [get_ports {rec_data[*] rec_valid}]
set_input_delay {*}$outside -min 0 [get_ports {rec_data[*] rec_valid}]
set_output_delay {*}$outside -max 445 [get_ports rec_ready]
set_output_delay {*}$outside -min 0 [get_ports rec_ready]

# result stream, on the south edge
set_input_delay {*}$outside -max 555 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 555 [get_ports {res_data[*] res_valid}]
set_output_delay {*}$outside -min 0 [get_ports {res_data[*] res_valid}]

# scan, on the west edge
# Half of the period outside: a chain runs from the west edge across the die to the
# east tiles. In the flow, scan_en gets the whole period to reach every scan flop and clock
# gate, since the tester leaves idle cycles around each change.
if {$flow} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
set_input_delay {*}$outside -max 555 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 555 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# RESET
# rst_n asserts asynchronously through the synchronizer's clear and has no clock of its
# own. It is bounded to one period from the pin to every register it reaches, whatever
# the clock tree's latency.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
# Release is resynchronized, so a hold check from the pin means nothing.
set_false_path -hold -from [get_ports rst_n]
