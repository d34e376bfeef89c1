# SRAM CLOCK PINS
# Each SRAM's clock pin joins the leaf net of the free register tree (buffers only, no clock
# gate on the way) whose driver is nearest, so that it is clocked with the registers around
# it.
set block [ord::get_db_block]
proc clock_center {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves {}
set pending [list [$block findNet clk_core]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set drives_flop 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal] && [[$term getMTerm] getSigType] ne "CLOCK"} continue
    set master [[$term getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      foreach output [[$term getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {[string match *DF* [$master getName]]} {
      set drives_flop 1
    }
  }
  if {$drives_flop && [$net getFirstOutput] ne "NULL"} {
    lappend leaves $net
  }
}
if {[llength $leaves] == 0} {
  error "no free leaf net of clk_core found"
}

# Hung on the leaf net itself, two SRAMs loaded one leaf to 178 ps of slew at SS and came
# 10 ps after its registers (run top-route-2 database, placement parasitics). Each SRAM now gets
# a buffer of its own, driven by the net that drives the leaf's buffer, so it sits at the
# leaf's level of the tree without loading it.
set sram_index 0
foreach name $::sram_clock_pins {
  set pin [[$block findInst $name] findITerm clk]
  lassign [clock_center $pin] x y
  set best ""
  set best_distance inf
  foreach net $leaves {
    lassign [clock_center [$net getFirstOutput]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_driver [[$best getFirstOutput] getInst]
  set parent [[$leaf_driver findITerm A] getNet]
  if {$parent eq "NULL"} {
    error "leaf buffer [$leaf_driver getName] has no input net"
  }
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] clkbuf_sram_$sram_index]
  set sram_net [odb::dbNet_create $block clknet_sram_$sram_index]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $sram_net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  $pin connect $sram_net
  incr sram_index
  puts "$name clk on its own [[$leaf_driver getMaster] getName] from [$parent getName], leaf [$best getName] driver [expr {$best_distance / 1000.0}] um away"
}

# LONG LEAVES AND THE TILE CLOCK TRUNK
source $::env(SCH_FLOW)/sch_top/clock_trunk.tcl
set ::trunk_splits 0
trunk_split_long_leaves
trunk_build
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
trunk_balance
set ::trunk_leaf_pads 0
trunk_pad_early_leaves 85.0
detailed_placement

source $::env(SCH_FLOW)/common/cts_post.tcl
