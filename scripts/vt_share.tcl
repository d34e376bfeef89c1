# INPUTS holds one database (.odb) or netlist (.v) per level, LIMIT the largest SLVT share in
# percent (25 unless given). Taps, fill, decaps and macros are left out of the counts.
source [file join [file dirname [info script]] read_level.tcl]
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 25}]
set failures 0
proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}
if {![info exists ::env(INPUTS)] || [llength $::env(INPUTS)] == 0} {
  puts "FAIL INPUTS names no database"
  exit 1
}

set flavours {SL SLVT L LVT R RVT}
set levels {}
foreach path $::env(INPUTS) {
  if {[catch {read_level $path} block]} {
    fail "cannot read $path: $block"
    continue
  }
  set level [$block getName]

  # COUNTING
  set counts [dict create SL 0 L 0 R 0]
  set blocks {}
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr blocks $name
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
      dict incr counts $flavour
    } else {
      lappend unknown $name
    }
  }
  set cells [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
  dict set levels $level [dict create counts $counts blocks $blocks]

  set line [format "%-10s cells %7d" $level $cells]
  foreach {flavour label} $flavours {
    append line [format "  %s %6d %5.1f%%" $label [dict get $counts $flavour] \
      [expr {100.0 * [dict get $counts $flavour] / max($cells, 1)}]]
  }
  puts $line
  if {[llength $unknown] > 0} {
    fail "$level has [llength $unknown] cells of no known flavour, e.g. [lindex $unknown 0]"
  }
  if {$cells == 0} {
    fail "$level has no cells"
  } elseif {100.0 * [dict get $counts SL] / $cells > $limit} {
    fail "$level SLVT share [format %.1f [expr {100.0 * [dict get $counts SL] / $cells}]]% is over $limit%"
  }
}

# WHOLE CHIP
# For information only, since the limit holds per level.
dict for {level entry} $levels {
  set blocks [dict get $entry blocks]
  set total [dict get $entry counts]
  set parts "$level own"
  set complete 1
  dict for {name count} $blocks {
    if {[string match fakeram* $name]} continue
    if {![dict exists $levels $name]} {
      set complete 0
      continue
    }
    foreach flavour {SL L R} {
      dict incr total $flavour [expr {$count * [dict get $levels $name counts $flavour]}]
    }
    append parts " + $count x $name"
  }
  if {!$complete || $parts eq "$level own"} continue
  set cells [expr {[dict get $total SL] + [dict get $total L] + [dict get $total R]}]
  set line [format "%-10s cells %7d" chip $cells]
  foreach {flavour label} $flavours {
    append line [format "  %s %6d %5.1f%%" $label [dict get $total $flavour] \
      [expr {100.0 * [dict get $total $flavour] / max($cells, 1)}]]
  }
  puts "$line  ($parts)"
}

if {$failures > 0} {
  puts "VT SHARE FAIL $failures"
  exit 1
}
puts "VT SHARE PASS limit $limit% SLVT"
