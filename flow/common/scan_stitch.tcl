set block [ord::get_db_block]
set chain_count [llength [get_ports scan_in*]]

# ORDER
# The scan flops are cut into one vertical stripe per chain, with equal counts, and each
# stripe is walked from north to south in bands of 5.4 um, alternating east and west.
# Within a stripe, the flops behind one clock gate follow each other in that walk, group after
# group. A link between two gates' branches had to absorb their skew, and in run
# tile-route-3 such links took 2,318 of the tile's 2,698 hold buffers.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]
set band [expr {round(5.4 * [$block getDbUnitsPerMicron])}]
set total [llength $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set keyed {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop inst x y
    set row [expr {-($y / $band)}]
    set step [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $inst $row $step]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set walk [lmap item [lsort -integer -index 1 $keyed] {lindex $item 0}]

  set groups [dict create]
  foreach inst $walk {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  lappend chains [concat {*}[dict values $groups]]
}

# OUTPUT BUFFERS
# The flow buffers the ports at the floorplan, before the chains exist, so a chain's tail
# would drive its scan output directly (sign-off of run tile-route-5, electrical: scan_out[0]
# to scan_out[2]). Each scan output the stitch takes over gets a BUFx2 of its own, placed by
# the port one row inside the core; detailed placement legalizes it. A cell made here is not
# joined to the supplies by the floorplan's global_connect, so its supply pins are joined here.
proc scan_output_buffer {port tail chain} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  if {$master eq "NULL"} {
    utl::error FLW 906 "no BUFx2_ASAP7_75t_L for the scan outputs"
  }
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
  set output [odb::dbNet_create $block "scan_out_buffered_$chain"]
  $output setSigType SIGNAL
  [$buffer findITerm A] connect $tail
  [$buffer findITerm Y] connect $output
  $port connect $output
  foreach term [$buffer getITerms] {
    set kind [$term getSigType]
    if {$kind eq "POWER"} {
      $term connect [$block findNet VDD]
    } elseif {$kind eq "GROUND"} {
      $term connect [$block findNet VSS]
    }
  }
  set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2 * $site_height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 907 "[$port getName]: buffered by [$buffer getName]."
}

# STITCH
# Chain c starts at scan_in[c]. Its tail takes over whatever scan_in[c] fed before (the
# first tile of that chain at the top), or drives scan_out[c] where it fed nothing.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set onward [$head getITerms]
  foreach pin $onward {
    $pin disconnect
  }
  set previous $head
  set index 0
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_$index"]
      $output connect $previous
    }
    incr index
  }
  if {[llength $onward]} {
    foreach pin $onward {
      $pin connect $previous
    }
  } else {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie [$port getNet]
    $port disconnect
    if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
      odb::dbNet_destroy $tie
    }
    scan_output_buffer $port $previous $chain
  }
  utl::info FLW 905 "Scan chain $chain: $index flops."
}
