# Every tile pin is on the north edge, which faces the bus channel at the top. The whole edge
# is used, so the top can reach the pins from either mirrored orientation.
set_io_pin_constraint -pin_names [get_ports *] -region top:*
