source $::env(SCH_FLOW)/sch_top/geometry.tcl

# CLOCK
# On the west edge at the middle of the main channel, where the tiles' clock trunk starts
# (clock_trunk.tcl), centred on an M4 track.
set m4_offset 0.012
set m4_pitch 0.048
set main_channel_y [expr {($row_y(1) + $tile_height + $row_y(2)) / 2.0}]
set clock_y [expr {$m4_offset + round(($main_channel_y - $m4_offset) / $m4_pitch) * $m4_pitch}]
place_pin -pin_name clk_core -layer M4 -pin_size {0.084 0.024} -location [list 0.042 $clock_y]

# RESET, SCAN AND TEST
set_io_pin_constraint -region left:* \
  -pin_names [get_ports {rst_n scan_en test_mode scan_in[*] scan_out[*]}]

# RESULT STREAM
# On the south edge, under the hub strip and the result banks.
set_io_pin_constraint -region bottom:[format %.3f $hub_x0]-[format %.3f $hub_x1] \
  -pin_names [get_ports {res_data[*] res_valid res_ready}]

# RECORD STREAM
# On the notch's horizontal edge above the hub strip. That edge lies inside the die, where
# place_pins does not go, so each pin is placed on its own, evenly spread on the M5 tracks.
# Pins of 0.4 um that sat off the tracks against the notch's obstruction were left unreached
# by the detailed router (DRT-0206 in run top-route-1), so they reach 1.08 um down.
set names [lsort -dictionary [lmap port [get_ports {rec_valid rec_ready rec_data[*]}] {get_full_name $port}]]
set track_offset 0.012
set track_pitch 0.048
set length 1.08
set x0 [expr {max($notch_x0, $hub_x0) + 1.0}]
set pitch [expr {($hub_x1 - 1.0 - $x0) / ([llength $names] - 1)}]
set index 0
foreach name $names {
  set x [expr {$x0 + $index * $pitch}]
  set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
  place_pin -pin_name $name -layer M5 -pin_size [list 0.024 $length] \
    -location [list $x [expr {$notch_y0 - $length / 2}]]
  incr index
}
