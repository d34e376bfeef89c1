# ECO on the routed top: split buffers that clock a single register are taken out.
#
# The clock tree step splits long leaves into groups with a buffer each (trunk_split_long_leaves
# in clock_trunk.tcl). A group of one register gains nothing from its buffer but the buffer's
# delay, and flat timing of run top-route-5 put seven such registers last over both levels,
# u_tile_clock_ctl/enable[7] at 540.3 ps, 100.9 ps after the earliest register (limit 100 ps).
# This stage reads the routed database of the base variant, hangs each such register on the
# leaf that fed its buffer, removes the buffer, routes the changed nets incrementally and writes
# 6_1_fill.odb and .sdc of the eco variant, whose final report and GDS the flow's own targets
# then make. No other cell moves.
source $::env(SCRIPTS_DIR)/load.tcl
set base [file join [file dirname $::env(RESULTS_DIR)] base]

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $base/6_final.odb
read_sdc $base/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]

remove_fillers
global_route -start_incremental

set touched {}
set removed 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_split_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "[$inst getName] is not connected"
  }
  set loads [lmap term [$output getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  if {[[$load getMTerm] getName] ne "CLK"} continue
  set register [$load getInst]
  set name [$inst getName]
  $load disconnect
  $load connect $input
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  lappend touched $input
  incr removed
  utl::info FLW 930 "$name removed: [$register getName] now on [$input getName]."
}
if {!$removed} {
  error "no split buffer clocks a single register: this ECO has nothing to do"
}

foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 64 -verbose 1
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
if {$markers} {
  error "$markers routing markers left after the ECO's detailed routing"
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log]} {
  error "antenna violations after the ECO's routing"
}
if {![design_is_routed]} {
  error "the ECO left unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
