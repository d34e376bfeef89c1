# Sourced after global placement, or run on its own on the placed design.
if {[[ord::get_db] getChip] eq "NULL"} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 3_place.odb 3_place.sdc
}
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# The SDC is read once more with its messages captured, so that a name which matches
# nothing stops the flow instead of scrolling past as a warning.
utl::redirectStringBegin
read_sdc $::env(SCH_SDC)
set messages [utl::redirectStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {^\[(WARNING|ERROR)} $line]} {
    lappend failures "constraints: $line"
  }
}

# Inputs without a delay are left to the endpoint check: rst_n has none by design, and is
# bounded by set_max_delay instead.
utl::redirectStringBegin
check_setup -verbose -no_clock -multiple_clock -unconstrained_endpoints -loops \
  -generated_clocks -no_output_delay
set messages [utl::redirectStringEnd]
foreach line [split $messages "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "check_setup: $line"
  }
}

# MACROS
proc overlap {a b} {
  return [expr {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin])
    && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])}]
}
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name: status [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name: outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name: origin off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap [$other getBBox] $box]} {
      lappend failures "macro $name: overlaps [$other getName]"
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [overlap [$blockage getBBox] $box]} {
      lappend failures "macro $name: inside a placement blockage"
    }
  }
}

# SUPPLIES
# Buffers from placement have no supply connections yet, so the rules run first.
global_connect
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$pin getMTerm] getName] is not connected"
    }
  }
}
# Cells are not on their rows until detailed placement, so only the grid itself is traced.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply: $net: $message"
  }
}

# VERDICT
set report [open $::env(REPORTS_DIR)/3_checks.rpt w]
foreach failure $failures {
  puts $report $failure
}
close $report
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts $failure
  }
  utl::error FLW 910 "[llength $failures] flow checks failed, see 3_checks.rpt."
}
utl::info FLW 911 "Flow checks passed: constraints, macros and supplies."
