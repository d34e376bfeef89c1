source [file join [file dirname [info script]] handoff_kit.tcl]
set level $::env(LEVEL)
set output $handoff/$level
read_db $build/flow/$level/results/asap7/$level/base/6_final.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# NETLISTS
# Cells without signal pins (taps, fill, decaps) are left out, as in the flow's and the
# sign-off's netlists. They are in the GDS.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals [lmap term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set term
  }]
  if {![llength $signals]} {
    lappend physical [$master getName]
  }
}
set physical [lsort $physical]
puts "left out of the netlists: [join $physical {, }]"
write_verilog -remove_cells $physical $output/$level.v
write_verilog -include_pwr_gnd -remove_cells $physical $output/$level.pg.v

# ABSTRACT
# The tile's is written as the flow writes it for the top's placement, with the pins on their
# edges and layers and every occupied layer obstructed.
if {$level eq "sch_tile"} {
  write_abstract_lef -bloat_occupied_layers $output/$level.lef
  exit
}
set abstract $handoff/logs/sch_top.abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract

# NOTCH
# The floorplan's placement blockage at the die's upper-right corner.
set die [$block getDieArea]
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch $box
  }
}
if {$notch eq ""} {
  stop_run "no blockage at the die's upper-right corner"
}
set width [expr {[$die dx] / double($units)}]
set height [expr {[$die dy] / double($units)}]
set notch_x [expr {[$notch xMin] / double($units)}]
set notch_y [expr {[$notch yMin] / double($units)}]
puts [format "die %.3f x %.3f um, notch from (%.3f, %.3f), %.2f%% of the width and %.2f%% of the height" \
  $width $height $notch_x $notch_y [expr {100 * ($width - $notch_x) / $width}] \
  [expr {100 * ($height - $notch_y) / $height}]]

# OBSTRUCTIONS
# A LEF macro's size is a rectangle, so the L is given by two OVERLAP rectangles, and the
# routing layers are obstructed over the L only. The notch stays free for the SerDes macro.
# M8 and M9 hold nothing but the supply straps, which are pins.
set arms [list \
  [format "%.3f %.3f %.3f %.3f" 0 0 $width $notch_y] \
  [format "%.3f %.3f %.3f %.3f" 0 $notch_y $notch_x $height]]
set obstruction "  OBS\n    LAYER OVERLAP ;\n"
foreach arm $arms {
  append obstruction "     RECT  $arm ;\n"
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  append obstruction "    LAYER $layer ;\n"
  foreach arm $arms {
    append obstruction "     RECT  $arm ;\n"
  }
}
append obstruction "  END\n"

# SUPPLY PINS
# The flow's abstract gives the M9 straps. The M8 straps are added to the same pins.
set stream [open $abstract]
set text [read $stream]
close $stream
foreach net {VDD VSS} {
  set straps ""
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      append straps [format "        RECT  %.3f %.3f %.3f %.3f ;\n" \
        [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
        [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
    }
  }
  if {$straps eq ""} {
    stop_run "$net has no M8 straps"
  }
  set end "    END\n  END $net\n"
  if {[string first $end $text] < 0} {
    stop_run "no pin $net in the flow's abstract"
  }
  set text [string map [list $end "      LAYER M8 ;\n$straps$end"] $text]
}

set start [string first "  OBS\n" $text]
set finish [string first "END sch_top\n" $text]
if {$start < 0 || $finish < $start} {
  stop_run "no obstructions in the flow's abstract"
}
set stream [open $output/$level.lef w]
puts -nonewline $stream [string range $text 0 [expr {$start - 1}]]
puts -nonewline $stream $obstruction
puts -nonewline $stream [string range $text $finish end]
close $stream
puts "wrote $output/$level.lef"
