source [file join [file dirname [info script]] handoff_kit.tcl]
set run $::env(RUN)
set activity $build/checks/power/$run.vcd
set check_report $build/checks/power/$run.power.txt
set output $handoff/sch_top/sch_top_power_$run.txt
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
set estimates {fakeram_256x64 2.5 fakeram7_256x32 1.5}

# INPUTS
# The hand-off's netlists and typical parasitics, with the activity of the bench run that
# make check-power simulated on the same netlists.
foreach file [list $activity $check_report] {
  if {![file exists $file]} {
    stop_run "missing $file"
  }
}
foreach file [kit_libraries TT] {
  read_liberty $file
}
foreach memory $memories {
  read_liberty $kit/lib/NLDM/$memory.lib
}
read_verilog $handoff/sch_tile/sch_tile.v
read_verilog $handoff/sch_top/sch_top.v
link_design sch_top
read_sdc $handoff/sch_top/sch_top_func.sdc
read_spef $handoff/sch_top/sch_top_TT.spef
foreach tile $tiles {
  read_spef -path $tile $handoff/sch_tile/sch_tile_TT.spef
}
read_vcd -scope TOP/sch_top_tb/dut $activity
sta::with_output_to_variable annotation { report_activity_annotation }

# SPLIT
# Groups as report_power forms them: SRAMs, then cells whose outputs are all clock nets, then
# cells with a register, then the rest.
proc sequential {cell} {
  foreach arcs [$cell timing_arc_sets] {
    if {[$arcs role] in {"Reg Clk to Q" "Latch En to Q"}} {
      return 1
    }
  }
  return 0
}
proc add {name keys value} {
  upvar $name sums
  if {[dict exists $sums {*}$keys]} {
    set value [expr {[dict get $sums {*}$keys] + $value}]
  }
  dict set sums {*}$keys $value
}
proc sum {sums keys} {
  return [expr {[dict exists $sums {*}$keys] ? [dict get $sums {*}$keys] : 0.0}]
}

set scene [sta::cmd_scene]
set sums {}
set registers {}
foreach instance [sta::network_leaf_instances] {
  set cell [$instance liberty_cell]
  if {$cell eq "NULL"} {
    continue
  }
  set name [get_full_name $instance]
  set level [expr {[regexp {^u_tile\d/} $name] ? "tiles" : "top"}]
  set master [get_name $cell]
  if {$master in $memories} {
    set group sram
    dict lappend srams $master $name
  } else {
    if {![dict exists $registers $master]} {
      dict set registers $master [sequential $cell]
    }
    set clock 1
    set outputs 0
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[get_property $pin direction] eq "output"} {
        incr outputs
        if {![sta::is_clock $pin]} {
          set clock 0
        }
      }
    }
    $pins finish
    if {$outputs && $clock} {
      set group clock
    } elseif {[dict get $registers $master]} {
      set group registers
    } else {
      set group combinational
    }
  }
  set power [lindex [sta::instance_power $instance $scene] 3]
  add sums [list $level $group] $power
  add sums [list all $group] $power
  if {$group eq "sram"} {
    dict set model $name $power
  }
}
set design [lindex [sta::design_power $scene] 3]

# REPORT
proc milliwatts {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}
set stream [open $check_report]
set window [lrange [lsearch -inline -regexp [split [read $stream] \n] {^window }] 1 2]
close $stream
set stream [open $output w]
puts $stream "sch_top with its eight tiles, $run run"
puts $stream ""
puts $stream "corner      TT, 0.70 V, 25 C (the kit's TT views, the SRAMs' typical views)"
puts $stream "activity    $activity, the top bench's $run run, from cycle [lindex $window 0] for\
  [lindex $window 1] cycles of 1.111 ns"
puts $stream "parasitics  sch_top_TT.spef, and sch_tile_TT.spef at each of the eight tiles"
puts $stream "constraints sch_top_func.sdc"
puts $stream ""
puts $stream "activity annotation, pins"
puts $stream [string trimright $annotation]
puts $stream ""
puts $stream [format "%-28s %10s %10s %10s" group "top mW" "tiles mW" "block mW"]
set cells {top 0.0 tiles 0.0 all 0.0}
foreach group {clock registers combinational} {
  set row {}
  foreach level {top tiles all} {
    set value [sum $sums [list $level $group]]
    dict set cells $level [expr {[dict get $cells $level] + $value}]
    lappend row [milliwatts $value]
  }
  puts $stream [format "%-28s %10s %10s %10s" $group {*}$row]
}
puts $stream [format "%-28s %10s %10s %10s" "standard cells" \
  {*}[lmap level {top tiles all} { milliwatts [dict get $cells $level] }]]
set estimate 0.0
dict for {master names} $srams {
  set estimate [expr {$estimate + [llength $names] * [dict get $estimates $master] * 1e-3}]
}
puts $stream [format "%-28s %10s %10s %10s" "SRAMs (estimate)" [milliwatts $estimate] - [milliwatts $estimate]]
puts $stream [format "%-28s %10s %10s %10s" "total (estimate)" \
  [milliwatts [expr {[dict get $cells top] + $estimate}]] [milliwatts [dict get $cells tiles]] \
  [milliwatts [expr {[dict get $cells all] + $estimate}]]]
puts $stream ""
puts $stream "The SRAM figures are estimates, because the kit's fakeram views are typical only. Each"
puts $stream "fakeram_256x64 is taken at 2.5 mW and each fakeram7_256x32 at 1.5 mW, the budgets of the"
puts $stream "specification. For comparison, the fakeram views give these figures in this run:"
puts $stream ""
puts $stream [format "%-22s %-16s %10s %12s" SRAM cell "view mW" "estimate mW"]
dict for {master names} $srams {
  foreach name [lsort $names] {
    puts $stream [format "%-22s %-16s %10s %12s" $name $master [milliwatts [dict get $model $name]] \
      [dict get $estimates $master]]
  }
}
puts $stream ""
puts $stream "report_power total with the fakeram views: [milliwatts $design] mW"
close $stream

# The total must be check-power's for the same run, and every instance must fall in one group,
# so that the split adds up to it. report_power's total lies a few uW (under 0.1%) off the sum
# of its own groups.
set stream [open $check_report]
set found [regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} [read $stream] -> check_total]
close $stream
if {!$found} {
  stop_run "no total in $check_report"
}
row [file tail $output] "total at TT" [format "%s mW with the fakeram views, check-power %s mW" \
  [milliwatts $design] [milliwatts $check_total]] \
  [expr {abs($design - $check_total) <= 1e-3 * $check_total ? "PASS" : "FAIL"}]

set summed 0.0
dict for {group value} [dict get $sums all] {
  set summed [expr {$summed + $value}]
}
row [file tail $output] "split by level and group" \
  "adds up to [milliwatts $summed] mW, report_power's total [milliwatts $design] mW" \
  [expr {abs($summed - $design) <= 1e-3 * $design ? "PASS" : "FAIL"}]
exit [expr {$failures > 0}]
