source [file join [file dirname [info script]] handoff_kit.tcl]
set level $::env(LEVEL)
set mode $::env(MODE)
set source $root/constraints/$level/$mode.sdc
set output $handoff/$level/${level}_$mode.sdc
set work $handoff/work/sdc_${level}_$mode
file mkdir $work

read_libraries $level SS $work
read_db $build/flow/$level/results/asap7/$level/base/6_final.odb
read_spef $build/signoff/$level/parasitics/SS.spef

# CONSTRAINTS AS SIGN-OFF READS THEM
unset -nocomplain ::env(SDC_FLOW) ::env(SDC_ABSTRACT)
set ::clock_tree_built 1
read_sdc $source
set chosen [array names ::clock_arrival::chosen clk_core,*]
if {[llength $chosen] != 1} {
  stop_run "at_mean_arrival chose [llength $chosen] reference registers in $source"
}
set reference [string range [lindex $chosen 0] [string length clk_core,] end]
set setup [format %.1f [worst_slack -max]]
set hold [format %.1f [worst_slack -min]]
puts "reference register $reference, setup $setup ps, hold $hold ps"
set stream [open $work/slack.txt w]
puts $stream "$setup $hold"
close $stream

# HAND-OFF COPY
# The file is cut into commands, each with the comment lines before it. Conditions are
# resolved for the routed block: the clock tree is built, and neither the flow's scan_en
# setting (SDC_FLOW) nor the abstract's clock port (SDC_ABSTRACT) applies. The port budgets'
# reference register is written out, so the file needs no script of the sign-off.
set conditions [interp create -safe]
$conditions eval {
  set ::clock_tree_built 1
  set flow 0
  array set ::env {}
}
# Of the comments before a dropped or resolved command, only a section label is kept.
proc label {comments} {
  set first [lindex $comments 0]
  if {$first ne "" && [string first . $first] < 0} {
    return [list $first]
  }
  return {}
}

set stream [open $source]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
set result {}
set comments {}
set command ""
set dropped {}
foreach line $lines {
  if {$command eq ""} {
    if {[regexp {^\s*#} $line]} {
      lappend comments $line
      continue
    }
    if {[string trim $line] eq ""} {
      lappend result {*}$comments ""
      set comments {}
      continue
    }
  }
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  set command [string trimright $command \n]

  if {[regexp {^source .*sdc\.tcl$} $command]} {
    lappend result {*}$comments
    lappend dropped $command
  } elseif {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $command -> name clock]} {
    lappend result {*}$comments \
      "# Budgets count from this register's clock arrival, the nearest to the mean of the level's" \
      "# registers at SS on the routed design." \
      "set $name \[list -clock $clock -reference_pin \[get_pins {$reference}\]\]"
  } elseif {[regexp {^set flow } $command]} {
    lappend result {*}[label $comments]
    lappend dropped $command
  } elseif {[regexp {^if \{(.*)\} \{\n(.*)\n\}$} $command -> condition body]} {
    lappend result {*}[label $comments]
    if {[$conditions eval [list expr $condition]]} {
      foreach inner [split $body \n] {
        lappend result [regsub {^  } $inner ""]
      }
    } else {
      lappend dropped $command
    }
  } elseif {[regexp {^if } $command]} {
    stop_run "unexpected condition in $source: [lindex [split $command \n] 0]"
  } else {
    lappend result {*}$comments $command
  }
  set comments {}
  set command ""
}
lappend result {*}$comments

set text [join $result \n]
foreach word {::env clock_tree_built $flow at_mean_arrival sdc.tcl} {
  if {[string first $word $text] >= 0} {
    stop_run "$word is left in the hand-off copy of $source"
  }
}
set stream [open $output w]
puts $stream $text
close $stream
puts "dropped from $source:"
foreach command $dropped {
  puts "  [join [split $command \n] "\n  "]"
}
puts "wrote $output"
