# Writes the die, blockages and every placed instance of a database as boxes in micrometres,
# one line each, for scripts/layout_picture.py.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(BOXES) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  set kind cell
  if {[$master isBlock]} {
    set kind [expr {[string match fakeram* [$master getName]] ? "sram" : "block"}]
  } elseif {[string match TAPCELL* [$master getName]] || [$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[string match ICG* [$master getName]]} {
    set kind gate
  } elseif {[string match *clk_trunk* [$inst getName]]} {
    set kind trunk
  }
  set box [$inst getBBox]
  puts $out "$kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $out
