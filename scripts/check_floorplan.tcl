# LEVEL, CONFIG (the level's config.mk) and ODB come from the environment, and for sch_top
# also TILE_LEF, from which the floorplan's geometry follows.
set level $::env(LEVEL)
set failures 0
proc result {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

# SETTINGS
set settings {}
set config [open $::env(CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    return ""
  }
  return [dict get $settings $name]
}

# DESIGN
read_db $::env(ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global units
  return [expr {$value / $units}]
}

# SCAN
# Every flop must be a scan flop, apart from the reset synchronizer's, whose asynchronous
# clear has no scan twin.
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan
  } elseif {[regexp {^(DFF|DHL|DLL)} $master] && ![string match u_reset_sync/* [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
result [expr {$scan > 0 && [llength $plain] == 0}] \
  "scan flops: $scan, plain flops: [llength $plain] [lrange $plain 0 4]"

# ROUTING LAYERS
set top_layer [dict get {sch_tile M6 sch_top M7} $level]
result [expr {[setting MAX_ROUTING_LAYER] eq $top_layer}] \
  "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], expected $top_layer"

# PINS
# Signal pins only: every side is checked against the die.
proc pin_box {name} {
  global block
  set port [$block findBTerm $name]
  return [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
}

if {$level eq "sch_tile"} {
  # UTILIZATION AND ASPECT
  set utilization [setting CORE_UTILIZATION]
  result [expr {$utilization ne "" && abs($utilization - 58) <= 2}] \
    "CORE_UTILIZATION is $utilization, expected 58 +- 2"
  set aspect [expr {[$core dx] / double([$core dy])}]
  result [expr {abs($aspect - 1.5) <= 0.03}] "core width / height is [format %.3f $aspect], expected 1.5"
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" || [$master getType] eq "CORE_WELLTAP"} {
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  set used [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  result [expr {$used >= 55 && $used <= 72}] \
    "placed utilization [format %.1f $used]%, expected 55 to 72% (58% at floorplan, then scan and repair)"

  # PINS
  set wrong {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] ne "SIGNAL"} continue
    set box [pin_box [$port getName]]
    if {[$box yMax] != [$die yMax]} {
      lappend wrong [$port getName]
    }
  }
  result [expr {[llength $wrong] == 0}] "tile pins on the north edge, [llength $wrong] elsewhere [lrange $wrong 0 4]"
} else {
  set tile_lef $::env(TILE_LEF)
  source [file join [file dirname [info script]] .. flow sch_top geometry.tcl]
  set notch [list [expr {round($notch_x0 * $units)}] [expr {round($notch_y0 * $units)}] \
    [$die xMax] [$die yMax]]
  proc in_notch {box} {
    upvar notch notch
    lassign $notch x0 y0 x1 y1
    return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
  }
  proc covers_notch {box} {
    upvar notch notch
    lassign $notch x0 y0 x1 y1
    return [expr {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1}]
  }

  # NOTCH
  set inside {}
  foreach inst [$block getInsts] {
    if {[in_notch [$inst getBBox]]} {
      lappend inside [$inst getName]
    }
  }
  result [expr {[llength $inside] == 0}] "notch empty, [llength $inside] instances in it [lrange $inside 0 4]"
  set rows 0
  foreach row [$block getRows] {
    if {[in_notch [$row getBBox]]} {
      incr rows
    }
  }
  result [expr {$rows == 0}] "no row in the notch, found $rows"
  set blocked 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers_notch [$blockage getBBox]]} {
      set blocked 1
    }
  }
  result $blocked "hard placement blockage over the notch"
  # The notch as laid out, the hard blockage at the die's upper-right corner, takes at least
  # the SerDes's share (flow/sch_top/notch_share.tcl).
  set laid {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set laid [list [$box xMin] [$box yMin]]
    }
  }
  if {[llength $laid]} {
    lassign [notch_share [um [$die dx]] [um [$die dy]] [um [lindex $laid 0]] [um [lindex $laid 1]]] ok text
    result $ok $text
  } else {
    result 0 "no hard blockage at the die's upper-right corner"
  }
  set layers {}
  foreach obstruction [$block getObstructions] {
    if {[covers_notch [$obstruction getBBox]]} {
      lappend layers [[[$obstruction getBBox] getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $layers} {
      lappend missing [$layer getName]
    }
  }
  result [expr {[llength $missing] == 0}] "routing obstruction over the notch, missing on: $missing"

  # PINS
  set wrong {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] ne "SIGNAL"} continue
    set name [$port getName]
    set box [pin_box $name]
    if {[string match rec_* $name]} {
      set ok [expr {[$box yMax] == [lindex $notch 1] && [$box xMin] >= [lindex $notch 0]}]
    } elseif {[string match res_* $name]} {
      set ok [expr {[$box yMin] == [$die yMin] && [um [$box xMin]] >= $hub_x0 && [um [$box xMax]] <= $hub_x1}]
    } else {
      set ok [expr {[$box xMin] == [$die xMin]}]
    }
    if {!$ok} {
      lappend wrong $name
    }
  }
  result [expr {[llength $wrong] == 0}] \
    "rec_* on the notch edge, res_* on the south edge under the hub, others on the west edge: [llength $wrong] misplaced [lrange $wrong 0 4]"

  # MACROS
  # Row 1 upright, rows 2 and 3 mirrored about the x axis, found by each tile's place.
  set wrong {}
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sch_tile"} continue
    incr count
    set y [um [[$inst getBBox] yMin]]
    set expected [expr {$y < $row_y(2) - 0.01 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  result [expr {$count == 8 && [llength $wrong] == 0}] "8 tiles, row 1 R0 and rows 2 and 3 MX: $count tiles, wrong: $wrong"
  set wrong {}
  foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set west [expr {[um [[$inst getBBox] xMin]] < ($hub_x0 + $hub_x1) / 2}]
    set expected [expr {$west ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  result [expr {[llength $wrong] == 0}] "SRAM pairs face each other (west MY, east R0), wrong: $wrong"
}

puts "$failures failed"
exit [expr {$failures > 0}]
