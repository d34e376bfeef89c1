# ECO on the routed tile: an output buffer for each scan output that a chain's last flop
# drives directly.
#
# The flow buffers the ports at the floorplan, and the scan chains are stitched after global
# placement, so a chain's tail takes over scan_out[c] without a buffer (sign-off of run
# tile-route-5, electrical: scan_out[0] to scan_out[2]). This stage reads the routed database of
# the base variant, puts a BUFx2 at each such port, routes the changed nets incrementally and
# writes 6_1_fill.odb and .sdc of the eco variant, whose final report and GDS the flow's own
# targets then make. Every other cell stays where it was.
#
# Buffering the outputs in the stitch itself (flow/common/scan_stitch.tcl) would make this stage
# unnecessary, but changes the tile from global placement on; that waits for the next full run
# of the tile.
source $::env(SCRIPTS_DIR)/load.tcl
set base [file join [file dirname $::env(RESULTS_DIR)] base]

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $base/6_final.odb
read_sdc $base/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc drives_port_only {net} {
  # True when the port's net is already driven by a buffer of its own.
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set master [[$pin getInst] getMaster]
      return [string match BUF* [$master getName]]
    }
  }
  return 0
}

# Fillers go, so that the new cells find room; they come back after routing.
remove_fillers
global_route -start_incremental

set touched {}
set added {}
foreach port [$block getBTerms] {
  if {![string match "scan_out*" [$port getName]]} continue
  set net [$port getNet]
  if {$net eq "NULL"} {
    error "[$port getName] has no net"
  }
  if {[drives_port_only $net]} continue

  set name [$port getName]
  set index [string trim [string range $name [string first "\[" $name] end] "\[\]"]
  set port_net [odb::dbNet_create $block "scan_out_buffered_$index"]
  $port_net setSigType SIGNAL
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  $port disconnect
  $port connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net

  # Next to the port, one row inside the core; detailed placement legalises it.
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2 * $site_height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend touched $net $port_net
  lappend added $buffer
  utl::info FLW 910 "[$port getName]: buffer [$buffer getName] between [$net getName] and the port."
}
if {![llength $added]} {
  error "no scan output without a buffer: this ECO has nothing to do"
}

# Only the new buffers move.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Run 1 of this stage stopped in the router's third pass on a pin without an access point
# (DRT-1231), on a net that the ECO did not touch. That net's wires are routed again too.
foreach name [list {u_pair_eval/u_mult_i1/u_csa_3/g_bit\[13\].u_fa/_2_}] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
      lappend touched [$term getNet]
    }
  }
}
foreach net $touched {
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

foreach inst $added {
  lassign [$inst getLocation] x y
  utl::info FLW 911 "[$inst getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um."
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
