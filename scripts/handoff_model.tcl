source [file join [file dirname [info script]] handoff_kit.tcl]
set level $::env(LEVEL)
set corner $::env(CORNER)
set view ${level}_[dict get $view_of_corner $corner]
set work $handoff/work/model_$view
file mkdir $work

# LIBERTY
set library [expr {[info exists ::env(LIBRARY)] ? $::env(LIBRARY) : "$handoff/$level/$view.lib"}]
if {![file exists $library]} {
  stop_run "missing $library"
}
if {[catch {read_liberty $library} message] || [get_lib_cells -quiet $view/$level] eq ""} {
  stop_run "$view.lib does not read: [lindex [split $message \n] 0]"
}
set cell [get_lib_cells $view/$level]

# PORTS
# The netlist's ports, from its module header, against the view's pins.
set stream [open $handoff/$level/$level.v]
set netlist [read $stream]
close $stream
set declarations {}
foreach line [split $netlist \n] {
  if {[regexp {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+);} $line -> direction - high low name]} {
    lappend declarations [list $direction $high $low $name]
  } elseif {[regexp {^\s*wire } $line]} {
    break
  }
}
set ports {}
foreach declaration $declarations {
  lassign $declaration direction high low name
  if {$high eq ""} {
    dict set ports $name $direction
  } else {
    for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} {
      dict set ports $name\[$bit\] $direction
    }
  }
}
set pins {}
foreach pin [get_lib_pins -of_objects $cell] {
  if {![$pin is_bus]} {
    dict set pins [get_name $pin] [get_property $pin direction]
  }
}
set missing [lmap name [dict keys $ports] { if {[dict exists $pins $name]} continue; set name }]
set extra [lmap name [dict keys $pins] {
  if {[dict exists $ports $name] || $name in {VDD VSS}} continue
  set name
}]
set result "[dict size $ports] netlist ports"
if {[llength $missing]} {
  row $view pins "$result, missing [join [lrange $missing 0 3] {, }]" FAIL
} elseif {[llength $extra]} {
  row $view pins "$result, extra [join [lrange $extra 0 3] {, }]" FAIL
} else {
  row $view pins "$result, all present" PASS
}

# ARCS
set roles {}
set checked {}
set launched {}
foreach arcs [$cell timing_arc_sets] {
  set role [$arcs role]
  dict incr roles $role
  set to [$arcs to]
  if {$to eq "NULL"} continue
  if {$role in {setup hold}} {
    dict set checked [$to name] $role 1
  } elseif {$role eq "Reg Clk to Q"} {
    dict set launched [$to name] 1
  }
}
row $view arcs [join [lmap {role count} $roles { string cat "$count $role" }] ", "] INFO

# Every port that the level's neighbour times must have its arcs, unless nothing inside is
# connected to it or a tie cell drives it.
set timed [dict get {sch_tile {bc_* sel_*} sch_top {rec_* res_*}} $level]
set lacking {}
set unconnected {}
dict for {name direction} $ports {
  if {![llength [lmap pattern $timed { if {![string match $pattern $name]} continue; set pattern }]]} continue
  if {$direction eq "input" && [dict exists $checked $name setup] && [dict exists $checked $name hold]} continue
  if {$direction eq "output" && [dict exists $launched $name]} continue
  set tie [string cat {TIE(HI|LO)x\d\w*\s+\S+\s+\(\.[HL]\(} [string map {[ \\[ ] \\]} $name] {\)\)}]
  if {[string first "($name)" $netlist] < 0 || [regexp $tie $netlist]} {
    lappend unconnected $name
  } else {
    lappend lacking $name
  }
}
set check "arcs at [join $timed { and }]"
if {[llength $lacking]} {
  row $view $check "missing at [join [lrange $lacking 0 3] {, }]" FAIL
} else {
  row $view $check "setup and hold at every input, clock to output at every output" PASS
}
if {[llength $unconnected]} {
  row $view "unconnected or tied ports" "no arcs at [join $unconnected {, }]" INFO
}

# TIMING ON THE VIEW
# The view placed alone, clocked at its clk_core pin, every port at 0 from the clock edge and
# no uncertainty or derate, so each figure is the view's own arc: setup and hold at an input,
# clock to output (latest, earliest) at an output. Period and output load are the SDC's. The
# clock must be propagated: with an ideal clock the timer takes the view's clock tree latency
# off every clock-to-output arc.
set stream [open $handoff/$level/${level}_func.sdc]
set constraints [read $stream]
close $stream
regexp {create_clock -name clk_core -period ([\d.]+)} $constraints -> period
regexp {set_load ([\d.]+) \[all_outputs\]} $constraints -> load

set wrapper $work/${level}_alone.v
set stream [open $wrapper w]
puts $stream "module ${level}_alone ([join [lmap declaration $declarations { lindex $declaration 3 }] {, }]);"
foreach declaration $declarations {
  lassign $declaration direction high low name
  puts $stream "  $direction [expr {$high eq "" ? "" : "\[$high:$low\] "}]$name;"
}
puts $stream "  $level u_view ([join [lmap declaration $declarations {
  set name [lindex $declaration 3]
  string cat ".$name" "($name)"
}] {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $wrapper
link_design ${level}_alone
create_clock -name clk_core -period $period [get_ports clk_core]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk_core [all_inputs -no_clocks]
set_output_delay 0 -clock clk_core [all_outputs]
set_load $load [all_outputs]

set figures [port_figures $ports $period]
set stream [open $work/figures.txt w]
dict for {group values} $figures {
  puts $stream [list $group $values]
}
close $stream

proc worst {figure pick} {
  set best ""
  dict for {group values} $::figures {
    if {![dict exists $values $figure]} continue
    set value [dict get $values $figure]
    if {$best eq "" || [tcl::mathfunc::$pick $value [lindex $best 0]] == $value} {
      set best [list $value $group]
    }
  }
  return [format "%s %.1f (%s)" $figure {*}$best]
}
row $view "inputs (ps)" "[worst setup max], [worst hold max]" INFO
row $view "outputs (ps)" "[worst {latest out} max], [worst {earliest out} min]" INFO

# The clock tree latency as the view gives it, earliest and latest register, at the clock's
# rising and falling edge.
set stream [open $library]
set text [read $stream]
close $stream
set pattern {timing_type : TYPE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([\d.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([\d.]+)"\)}
foreach type {min max} {
  if {![regexp [string map [list TYPE $type] $pattern] $text -> rise($type) fall($type)]} {
    row $view "clock tree latency" "no ${type}_clock_tree_path arc" FAIL
    exit 1
  }
}
row $view "clock tree latency (ps)" [format "rise %.1f to %.1f, fall %.1f to %.1f" \
  $rise(min) $rise(max) $fall(min) $fall(max)] INFO
exit [expr {$failures > 0}]
