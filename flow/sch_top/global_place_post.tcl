source $::env(SCH_FLOW)/common/global_place_post.tcl

# TILE CLOCK GATES
# Each tile's gate goes in the channel right at the tile's clock pin, and the register that
# drives its enable (through at most one inverter) right beside it. The enable path has about
# a tile's clock latency less than a cycle, so it must stay a short wire. Detailed placement
# legalizes them from here.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set offset [expr {round(1.5 * $units)}]
foreach tile [lsort [lmap inst [get_cells -filter "ref_name == sch_tile"] {get_full_name $inst}]] {
  set clock_pin [[$block findInst $tile] findITerm clk_core]
  set gate [[$clock_pin getNet] getFirstOutput]
  if {$gate eq "NULL"} {
    error "$tile clock pin has no driver"
  }
  set gate_inst [$gate getInst]
  if {![string match ICG* [[$gate_inst getMaster] getName]]} {
    error "$tile clock pin is driven by [$gate_inst getName], not by a clock gate"
  }
  set pin_box [$clock_pin getBBox]
  set tile_box [[$block findInst $tile] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$pin_box yMin] > ([$tile_box yMin] + [$tile_box yMax]) / 2} {
    set y [expr {[$tile_box yMax] + $offset}]
  } else {
    set y [expr {[$tile_box yMin] - $offset - [[$gate_inst getMaster] getHeight]}]
  }
  $gate_inst setLocation $x $y

  set driver [[[$gate_inst findITerm ENA] getNet] getFirstOutput]
  set neighbour [expr {$x + [[$gate_inst getMaster] getWidth]}]
  for {set depth 0} {$driver ne "NULL" && $depth < 2} {incr depth} {
    set driver_inst [$driver getInst]
    $driver_inst setLocation $neighbour $y
    set neighbour [expr {$neighbour + [[$driver_inst getMaster] getWidth]}]
    if {[[$driver_inst getMaster] isSequential]} {
      break
    }
    set input [lindex [lmap term [$driver_inst getITerms] {
      expr {[$term isInputSignal] ? $term : [continue]}
    }] 0]
    set driver [[$input getNet] getFirstOutput]
  }
  puts "tile gate [$gate_inst getName] placed at [expr {$x / double($units)}] [expr {$y / double($units)}]"
}
