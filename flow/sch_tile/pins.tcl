# Every tile pin is on the north edge, which faces the bus channel at the top. The whole edge
# is used, so the top can reach the pins from either mirrored orientation.
set_io_pin_constraint -pin_names [get_ports *] -region top:*

# CLOCK
# The clock pin sits at the middle of the edge, over the centre of the tile's tree, and the
# top's gate for the tile right outside it. At the east end, in run tile-route-3, the clock
# took about 20 ps to reach the tree's root.
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set track_offset 0.012
set track_pitch 0.048
set middle [expr {([$die xMax] + [$die xMin]) / 2.0 / $units}]
set middle [expr {$track_offset + round(($middle - $track_offset) / $track_pitch) * $track_pitch}]
place_pin -pin_name clk_core -layer M5 -pin_size {0.024 0.084} \
  -location [list $middle [expr {[$die yMax] / double($units) - 0.042}]]
