# A clock tree experiment on the placed top, outside the flow: the flow's own clock tree hooks
# around clock_tree_synthesis with CTS_EXPERIMENT_ARGS, without timing repair, then the clock
# arrival (slow corner, placement parasitics) and slew of every register clock pin written to
# CTS_EXPERIMENT_OUT. scripts/clock_arrivals.py sums them up. Run by make top-cts-experiment.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PRE_CTS_TCL)
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$::env(CTS_EXPERIMENT_ARGS)
estimate_parasitics -placement
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
# The hooks' own repair is left out: the experiment judges the tree alone.
proc repair_timing_helper {args} {}
source $::env(POST_CTS_TCL)
estimate_parasitics -placement

set out [open $::env(CTS_EXPERIMENT_OUT) w]
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  puts $out [join [list [get_full_name $pin] [get_property $pin arrival_max_rise] \
    [get_full_name [get_nets -of_objects $pin]] $x $y [[$inst getMaster] getName] \
    [get_property $pin slew_max]] " "]
}
close $out
