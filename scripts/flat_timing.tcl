set root [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set mode [setting MODE func]
set corner [setting CORNER SS]
set tile_run [setting TILE_RUN $root/build/signoff/sch_tile]
set top_run [setting TOP_RUN $root/build/signoff/sch_top]
set tile_netlist [setting TILE_NETLIST $tile_run/layout/final.v]
set top_netlist [setting TOP_NETLIST $top_run/layout/final.v]
set tile_spef [setting TILE_PARASITICS $tile_run/parasitics]/$corner.spef
set top_spef [setting TOP_PARASITICS $top_run/parasitics]/$corner.spef
set with_spef [expr {[setting NO_SPEF 0] == 0}]
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
set memories {fakeram_256x64 fakeram7_256x32}

# RESULTS
set failures 0
proc row {check value limit verdict {note ""}} {
  global mode corner failures
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [string trimright [format "%-5s %-2s  %-14s %9s %9s  %-4s  %s" $mode $corner $check $value $limit $verdict $note]]
}
proc stop {check reason} {
  row $check - - FAIL $reason
  exit 1
}

if {$mode ni {func shift}} {
  stop mode "unknown mode $mode"
}
if {$corner ni {SS FF}} {
  stop corner "unknown corner $corner"
}
unset -nocomplain ::env(SDC_FLOW) ::env(SDC_ABSTRACT)

# LIBERTY
# The kit's views of the three flavours, as the flow reads them. The SRAMs have a typical
# view only, which every corner reads.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {L R SL} {
  foreach name {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SEQ_%s_220123.lib
                SIMPLE_%s_211120.lib.gz} {
    lappend libraries $kit/asap7sc7p5t_[format $name ${flavour}VT_${corner}_nldm]
  }
}
foreach name $memories {
  lappend libraries $kit/$name.lib
}

# The clock gates' falling CLK to GCLK arc carries a condition. Once it holds, as with the scan
# enable tied high in shift mode, the timer drops the unconditional rising arc and the
# registers behind the gate lose their clock. The sequential views are read from copies
# without that condition.
set work [setting WORK $root/build/checks/flat_timing]/${mode}_$corner
file mkdir $work
suppress_msg 1212
foreach library $libraries {
  if {![file exists $library]} {
    stop liberty "missing $library"
  }
  if {[string match *_SEQ_* $library]} {
    set file [open $library]
    set text [read $file]
    close $file
    regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text
    set library $work/[file tail $library]
    set file [open $library w]
    puts -nonewline $file $text
    close $file
  }
  read_liberty $library
}

# NETLISTS
foreach netlist [list $tile_netlist $top_netlist] {
  if {![file exists $netlist]} {
    stop netlist "missing $netlist"
  }
  read_verilog $netlist
}
if {![link_design sch_top]} {
  stop link "sch_top does not link"
}

set unresolved {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unresolved "[get_full_name $instance] ([get_name [$instance cell]])"
  }
}
set linked {}
foreach name $tiles {
  set instance [sta::find_instance $name]
  if {$instance eq "NULL"} {
    row link - - FAIL "no instance $name"
  } elseif {[$instance is_leaf] || [get_name [$instance cell]] ne "sch_tile"} {
    row link - - FAIL "$name is not linked to the tile's netlist (cell [get_name [$instance cell]])"
  } else {
    lappend linked $name
  }
}
if {[llength $unresolved]} {
  row cells [llength $unresolved] 0 FAIL "unresolved, e.g. [lindex $unresolved 0]"
}

# PARASITICS
# The tile's SPEF is read once for every placement of the tile.
proc read_parasitics {} {
  read_spef $::top_spef
  foreach name $::linked {
    read_spef -path $name $::tile_spef
  }
}

if {$with_spef} {
  set absent [lmap spef [list $top_spef $tile_spef] { if {[file exists $spef]} continue; set spef }]
  foreach spef $absent {
    row parasitics - - FAIL "missing $spef"
  }
  if {[llength $absent]} {
    exit 1
  }
  read_parasitics
} else {
  row parasitics - - FAIL "not read (NO_SPEF set)"
}

# CONSTRAINTS
# The top's SDC alone, so the top's clock reaches the tile's registers through the tile
# instances. The SDC's port budgets are measured on the clock tree, so the parasitics come
# first. set_load then drops the parasitics of the nets it loads, and every SPEF is read again
# to restore them, since a net that crosses into a tile is joined from both files.
set ::clock_tree_built 1
read_sdc $root/constraints/sch_top/$mode.sdc
set_propagated_clock [all_clocks]
set clock [sta::find_clock clk_core]
if {$clock eq "NULL"} {
  stop constraints "no clock clk_core in $mode.sdc"
}
if {$with_spef} {
  read_parasitics
}

# ANNOTATION
# A driver whose net has no load is left out of the extraction, so only loaded nets count.
proc loaded {pin} {
  set pins [$pin connected_pin_iterator]
  set found 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_load]} {
      set found 1
      break
    }
  }
  $pins finish
  return $found
}

if {$with_spef} {
  sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set missing {}
  foreach line [split $text \n] {
    if {[string match Found* $line]} {
      puts $line
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || [loaded $pin]} {
        lappend missing $name
      }
    }
  }
  if {[llength $missing]} {
    row parasitics [llength $missing] 0 FAIL "loaded nets without parasitics, e.g. [lindex $missing 0]"
  }
}

# REGISTERS
# Every flop of both levels, without the SRAMs.
proc active_edge {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set found ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set found [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $found
}

set registers {}
set edges {}
set counts {}
foreach pin [all_registers -clock_pins] {
  set cell [get_name [[$pin instance] liberty_cell]]
  if {$cell in $memories} continue
  if {![dict exists $edges $cell]} {
    dict set edges $cell [active_edge $pin]
  }
  lappend registers [list $pin [dict get $edges $cell]]
  set level [expr {[regexp {^(u_tile\d)/} [get_full_name $pin] -> tile] ? $tile : "top"}]
  dict incr counts $level
}
puts "registers [join [lmap {level count} $counts { string cat "$level $count" }] {, }]"
foreach level [concat top $tiles] {
  if {![dict exists $counts $level]} {
    row registers 0 - FAIL "none found in $level"
  }
}

# SLACK
# Setup is judged at SS only, hold at both corners. A figure whose worst path runs through an
# SRAM rests on its typical view and is marked as an estimate.
proc slack {side check} {
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
  if {![llength $ends]} {
    row $check - 0.0 FAIL "no timed paths"
    return
  }
  set end [lindex $ends 0]
  set value [expr {[$end slack] * 1e12}]
  set note [get_full_name [$end pin]]
  foreach pin [[$end path] pins] {
    if {![$pin is_top_level_port] && [get_name [[$pin instance] cell]] in $::memories} {
      append note " (estimate, SRAM typical view)"
      break
    }
  }
  row $check [format %.1f $value] 0.0 [expr {$value >= 0 ? "PASS" : "FAIL"}] $note
  report_checks -path_delay $side -format full_clock_expanded -digits 1
}

if {$corner eq "SS"} {
  slack max setup
}
slack min hold

# CLOCK TREE
# The latency of each register at its active edge, counted from the clock's edge at clk_core,
# with the late derate. Skew is taken over the same late arrivals.
proc latency {pin edge} {
  if {$edge eq ""} {
    return ""
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
  if {$path eq "NULL"} {
    return ""
  }
  set source [$path start_path]
  if {[get_full_name [$source pin]] ne "clk_core"} {
    return ""
  }
  set launch [dict get {^ rise v fall} [$source edge]]
  return [expr {([$path arrival] - [$::clock time $launch]) * 1e12}]
}

set latencies {}
set unclocked {}
foreach register $registers {
  lassign $register pin edge
  set time [latency $pin $edge]
  if {$time eq ""} {
    lappend unclocked [get_full_name $pin]
  } else {
    lappend latencies [list $time [get_full_name $pin]]
  }
}
if {[llength $unclocked]} {
  row clocked [llength $unclocked] 0 FAIL "registers not reached by clk_core, e.g. [lindex $unclocked 0]"
}

# LATENCY_FILE, when set, receives every register's latency (ps) and clock pin, for study.
set dump [setting LATENCY_FILE ""]
if {$dump ne ""} {
  set stream [open $dump w]
  foreach entry $latencies {
    puts $stream [format "%.1f %s" {*}$entry]
  }
  close $stream
}

# CLOCK PINS
# For the record: the late arrival at each tile's clock pin, taken at the first cell the pin
# drives, and the earliest and latest register of each level.
if {$mode eq "func" && $corner eq "SS"} {
  foreach name $linked {
    set arrival ""
    foreach pin [get_pins -of_objects [get_nets $name/clk_core]] {
      if {[$pin is_hierarchical] || [sta::pin_direction $pin] ne "input"} continue
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
      if {$path ne "NULL"} {
        set arrival [format %.1f [expr {([$path arrival] - [$clock time rise]) * 1e12}]]
        break
      }
    }
    puts "clock pin $name [expr {$arrival eq "" ? "none" : "$arrival ps"}]"
  }
  foreach level [concat top $linked] {
    set own [lmap entry $latencies {
      if {[regexp {^(u_tile\d)/} [lindex $entry 1] -> tile] ? $tile ne $level : $level ne "top"} continue
      set entry
    }]
    if {![llength $own]} continue
    set own [lsort -real -index 0 $own]
    puts [format "registers %s earliest %.1f ps (%s) latest %.1f ps (%s)" $level {*}[lindex $own 0] \
      {*}[lindex $own end]]
  }
}

if {$mode eq "func" && $corner eq "SS" && [llength $latencies]} {
  set sorted [lsort -real -index 0 $latencies]
  lassign [lindex $sorted 0] earliest first
  lassign [lindex $sorted end] latest last
  set skew [expr {$latest - $earliest}]
  row insertion [format %.1f $latest] 595.0 [expr {$latest <= 595.0 ? "PASS" : "FAIL"}] $last
  row skew [format %.1f $skew] 100.0 [expr {$skew <= 100.0 ? "PASS" : "FAIL"}] "$first to $last"
}

exit [expr {$failures > 0}]
