source $::env(SCH_FLOW)/common/cts_pre.tcl

# SRAM CLOCK PINS
# The tree builder puts the SRAMs on the macro tree with the tiles' gates, where they were
# clocked well ahead of the top's registers. Their clock pins are taken off the net here and
# hung on the register tree after the tree is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "clk_core"} {
    error "[$inst getName] clock pin is not on clk_core"
  }
  $pin disconnect
  lappend ::sram_clock_pins [$inst getName]
}
if {[llength $::sram_clock_pins] != 4} {
  error "expected four SRAMs, found [llength $::sram_clock_pins]"
}

# TILE CLOCK GATES
# The tiles' gates leave clk_core too: they get a trunk of their own after the tree is built
# (clock_trunk.tcl).
source $::env(SCH_FLOW)/sch_top/clock_trunk.tcl
trunk_detach
