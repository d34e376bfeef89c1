source $::env(SCH_FLOW)/sch_top/geometry.tcl

# CLOCK, RESET, SCAN AND TEST
set_io_pin_constraint -region left:* \
  -pin_names [get_ports {clk_core rst_n scan_en test_mode scan_in[*] scan_out[*]}]

# RESULT STREAM
# On the south edge, under the hub strip and the result banks.
set_io_pin_constraint -region bottom:[format %.3f $hub_x0]-[format %.3f $hub_x1] \
  -pin_names [get_ports {res_data[*] res_valid res_ready}]

# RECORD STREAM
# On the notch's horizontal edge above the hub strip. That edge lies inside the die, where
# place_pins does not go, so each pin is placed on its own, evenly spread and reaching
# 0.4 um down from the edge.
set names [lsort -dictionary [lmap port [get_ports {rec_valid rec_ready rec_data[*]}] {get_full_name $port}]]
set x0 [expr {max($notch_x0, $hub_x0) + 1.0}]
set pitch [expr {($hub_x1 - 1.0 - $x0) / ([llength $names] - 1)}]
set index 0
foreach name $names {
  place_pin -pin_name $name -layer M5 -pin_size {0.024 0.4} \
    -location [list [expr {$x0 + $index * $pitch}] [expr {$notch_y0 - 0.2}]]
  incr index
}
