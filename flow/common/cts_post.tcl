# PORT BUDGETS
# With the tree built, at_mean_arrival gives every port delay a reference register, so the
# budgets count from the mean clock arrival as sign-off counts them.
set ::clock_tree_built 1
read_sdc $::env(SCH_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
