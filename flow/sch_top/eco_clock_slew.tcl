# CLOCK PIN SLEW ECO AHEAD OF DETAILED ROUTING
# Sourced as PRE_DETAIL_ROUTE_TCL, on the globally routed top (5_1_grt.odb). Sign-off limits
# the slew at every clock pin to 60 ps at the typical corner. The tree builder sizes a leaf for
# its load on placement estimates, and a leaf whose sinks spread wide can end over that limit
# at its far sinks once routed. Here every register clock pin whose slew, on global-route
# parasitics and at either of the flow's corners, is over ECO_CLOCK_SLEW_PS (ps) is counted.
# The pins over it on one leaf net get a buffer of their own (ECO_CLOCK_BUFFER) at their
# centroid, driven from that net. The new buffers are legalised with every other cell locked,
# and only the changed nets are routed globally again; detailed routing then routes the whole
# top as before. A database with no pin over the target is left as it is. Leaves driven by a
# do-not-touch cell (the tile clock trunk) are reported and not changed.

proc eco_clock_slew_pins {target} {
  # {pin slew} of each register clock pin over the target, worst first
  set over {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set slew 0.0
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew $edge max])}]
    }
    if {$slew > $target} {
      lappend over [list $pin $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $over]
}

proc eco_clock_slew_report {label target} {
  estimate_parasitics -global_routing
  set over [eco_clock_slew_pins $target]
  set worst [expr {[llength $over] ? [lindex $over 0 1] * 1e12 : 0.0}]
  utl::info FLW 940 [format "ECO %s: %d clock pins over %.1f ps on global-route parasitics, worst %.1f ps" \
    $label [llength $over] [expr {$target * 1e12}] $worst]
  # worst_slack gives the libraries' time unit, ps in this kit
  utl::info FLW 941 [format "ECO %s: worst setup %.1f ps, worst hold %.1f ps over the flow's corners" \
    $label [worst_slack -max] [worst_slack -min]]
  return $over
}

proc eco_clock_slew {} {
  set block [ord::get_db_block]
  set target [expr {$::env(ECO_CLOCK_SLEW_PS) * 1e-12}]
  set buffer_cell $::env(ECO_CLOCK_BUFFER)
  set dbu [$block getDbUnitsPerMicron]
  set_propagated_clock [all_clocks]
  set over [eco_clock_slew_report before $target]

  # Pins over the target, by the net that clocks them
  set by_net [dict create]
  foreach item $over {
    lassign $item pin slew
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] isDoNotTouch] || [$net isDoNotTouch]} {
      utl::warn FLW 942 "ECO: [get_full_name $pin] is over the target on net [$net getName], which is\
        not changed here"
      continue
    }
    dict lappend by_net [$net getName] $pin
  }
  if {[dict size $by_net] == 0} {
    utl::info FLW 943 "ECO: no clock net changed"
    return
  }

  # Every placed cell is locked while the buffers go in and are legalised, so that only they
  # move. The first legalisation moves nothing: it sets up the placer's grid, without which
  # insert_buffer stops with a floating-point exception here (dpl::Opendp::pointOffMacro).
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement

  # Routing setup of the flow's global route, then the edits inside an incremental route
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  set count 0
  set new_insts {}
  dict for {name pins} $by_net {
    set x 0
    set y 0
    foreach pin $pins {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {$x / [llength $pins] / $dbu}]
    set y [expr {$y / [llength $pins] / $dbu}]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
      -buffer_name eco_clkbuf_$count -net_name eco_clknet_$count
    # The names may take a suffix: find the buffer as the new driver of the pins.
    set inst [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
    if {[[$inst getMaster] getName] ne $buffer_cell} {
      error "ECO: [get_full_name [lindex $pins 0]] is not driven by the new buffer"
    }
    utl::info FLW 944 [format "ECO: %s (%s) at (%.3f, %.3f) um takes %d of the sinks of %s: %s" \
      [$inst getName] $buffer_cell $x $y [llength $pins] $name [join [lmap pin $pins {get_full_name $pin}] ", "]]
    lappend new_insts $inst
    incr count
  }

  # Legalise the new buffers alone
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $new_insts {
    lassign [$inst getLocation] x y
    utl::info FLW 945 [format "ECO: %s placed at (%.3f, %.3f) um" [$inst getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  global_connect
  global_route -end_incremental

  set left [eco_clock_slew_report after $target]
  if {[llength $left]} {
    error "ECO: [llength $left] clock pins are still over the target"
  }
}

eco_clock_slew
