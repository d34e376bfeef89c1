source [file join [file dirname [info script]] handoff_kit.tcl]
set level $::env(LEVEL)
set mode $::env(MODE)
set work $handoff/work/timing_${level}_$mode
file mkdir $work
set corners [expr {$mode eq "func" ? {TT FF SS} : {SS}}]

# NETLIST
read_libraries $level SS $work
read_verilog $handoff/$level/$level.v
if {![link_design $level]} {
  stop_run "$level.v does not link"
}
set unresolved {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unresolved [get_full_name $instance]
  }
}
row $level.v link "[llength [sta::network_leaf_instances]] cells, [llength $unresolved] without a view" \
  [expr {[llength $unresolved] ? "FAIL" : "PASS"}]

# CONSTRAINTS
set sdc $handoff/$level/${level}_$mode.sdc
if {![file exists $sdc] || [catch {read_sdc $sdc} message]} {
  stop_run "[file tail $sdc] does not read: [expr {[info exists message] ? $message : "missing"}]"
}

# PARASITICS
# After the SDC, whose loads drop the parasitics of the nets they load. A driver without a
# load has no wire to annotate, so only loaded drivers count.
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
foreach corner $corners {
  set spef $handoff/$level/${level}_$corner.spef
  if {![file exists $spef] || [catch {read_spef $spef} message]} {
    row [file tail $spef] read "does not read: [expr {[info exists message] ? $message : "missing"}]" FAIL
    continue
  }
  sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set missing 0
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || [loaded $pin]} {
        incr missing
      }
    }
  }
  row [file tail $spef] "annotation of $level.v" "$missing loaded drivers without parasitics" \
    [expr {$missing ? "FAIL" : "PASS"}]
}

# SLACK
# The hand-off SDC must time the level as the project's constraints do at sign-off.
set original $handoff/work/sdc_${level}_$mode/slack.txt
set setup [format %.1f [worst_slack -max]]
set hold [format %.1f [worst_slack -min]]
if {![file exists $original]} {
  row [file tail $sdc] "slack at SS" "setup $setup ps, hold $hold ps, no figures of the project's SDC" FAIL
} else {
  set stream [open $original]
  lassign [read $stream] setup_original hold_original
  close $stream
  row [file tail $sdc] "slack at SS" \
    "setup $setup ps, hold $hold ps; project's SDC $setup_original ps, $hold_original ps" \
    [expr {abs($setup - $setup_original) <= 0.1 && abs($hold - $hold_original) <= 0.1 ? "PASS" : "FAIL"}]
}
exit [expr {$failures > 0}]
