source $::env(SCRIPTS_DIR)/util.tcl

# One corner per session: with several loaded, every view gets the slow corner's
# clock-to-output, which hides hold misses at the top.
set view [dict get {WC slow TC typical BC fast} $::env(CORNER)]
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The project's constraints, read with SDC_ABSTRACT set, leave the clock port without a
# driving cell. write_timing_model would otherwise add that cell to every arc. From the
# clock tree on (stage 4), the clock is propagated.
set ::env(SDC_ABSTRACT) 1
set ::clock_tree_built [expr {[string index $::env(ABSTRACT_SOURCE) 0] >= 4}]
read_sdc $::env(SCH_SDC)
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name sch_tile_$view -cell_name sch_tile \
  $::env(RESULTS_DIR)/sch_tile_$view.lib

if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/sch_tile.lef
}
