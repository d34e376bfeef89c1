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
  $pin connect $best
  puts "$name clk on [$best getName], driver [expr {$best_distance / 1000.0}] um away"
}

source $::env(SCH_FLOW)/common/cts_post.tcl
