# INPUTS holds one database (.odb) or netlist (.v) per level, LIMIT the least gated share in
# percent (90 unless given).
source [file join [file dirname [info script]] read_level.tcl]
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 90}]
set failures 0
set low_levels {}
proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}
if {![info exists ::env(INPUTS)] || [llength $::env(INPUTS)] == 0} {
  puts "FAIL INPUTS names no database"
  exit 1
}

# TRACING
# A clock pin is followed back through buffers and inverters. A flop is gated when the walk
# ends on a clock gate's output.
proc clock_source {pin} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return "unconnected"
    }
    if {[llength [$net getBTerms]] > 0} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
        break
      }
    }
    if {$driver eq ""} {
      return "undriven net [$net getName]"
    }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {[string match ICG* $name]} {
      return gate
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $name]} {
      return "cell $name"
    }
    set pin [[$driver getInst] findITerm A]
    if {$pin eq "NULL"} {
      return "cell $name"
    }
  }
  return "clock path deeper than 64 cells"
}

# COUNTING
set levels {}
foreach path $::env(INPUTS) {
  if {[catch {read_level $path} block]} {
    fail "cannot read $path: $block"
    continue
  }
  set level [$block getName]
  set flops 0
  set gated 0
  set blocks {}
  array unset ungated
  array set ungated {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr blocks [$master getName]
      continue
    }
    if {![regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]} continue
    incr flops
    set clock [$inst findITerm CLK]
    set source [expr {$clock eq "NULL" ? "no CLK pin" : [clock_source $clock]}]
    if {$source eq "gate"} {
      incr gated
      continue
    }
    set parts [split [$inst getName] /]
    set group [expr {[llength $parts] > 1 ? [lindex $parts 0] : "($level)"}]
    lappend ungated([list $group $source]) [$inst getName]
  }
  dict set levels $level [dict create flops $flops gated $gated blocks $blocks]

  set share [expr {100.0 * $gated / max($flops, 1)}]
  puts [format "%-10s flops %6d  gated %6d  share %5.1f%%" $level $flops $gated $share]
  foreach key [lsort [array names ungated]] {
    lassign $key group source
    set names $ungated($key)
    puts [format "  ungated %5d  %-32s %-24s e.g. %s" [llength $names] $group $source [lindex $names 0]]
  }
  if {$flops == 0} {
    fail "$level has no flops"
  } elseif {$share < $limit} {
    lappend low_levels $level [format %.1f $share]
  }
}

# The target holds for the whole block. A level under it is judged alone only when no level
# above it holds the rest of the block.
set whole_chip [expr {[llength [dict filter $levels script {level entry} {expr {[dict size [dict get $entry blocks]] > 0}}]] > 0}]
foreach {level share} $low_levels {
  if {$whole_chip} {
    puts "note: $level alone has $share% of its own flops gated, under $limit%"
  } else {
    fail "$level gated share $share% is under $limit%"
  }
}

# WHOLE CHIP
# Each hardened block counts once per instance, with its own gates only.
dict for {level entry} $levels {
  set blocks [dict get $entry blocks]
  if {[dict size $blocks] == 0} continue
  set flops [dict get $entry flops]
  set gated [dict get $entry gated]
  set parts "$level own $flops"
  dict for {name count} $blocks {
    if {![dict exists $levels $name]} {
      if {[string match fakeram* $name]} continue
      fail "$level holds $count of $name, whose database is not given"
      continue
    }
    incr flops [expr {$count * [dict get $levels $name flops]}]
    incr gated [expr {$count * [dict get $levels $name gated]}]
    append parts " + $count x $name [dict get $levels $name flops]"
  }
  set share [expr {100.0 * $gated / max($flops, 1)}]
  puts [format "%-10s flops %6d  gated %6d  share %5.1f%%  (%s)" chip $flops $gated $share $parts]
  if {$share < $limit} {
    fail "chip gated share [format %.1f $share]% is under $limit%"
  }
}

if {$failures > 0} {
  puts "CLOCK GATING FAIL $failures"
  exit 1
}
puts "CLOCK GATING PASS limit $limit%"
