# Sourced by the hand-off scripts. Corners are named as the kit names them (SS, TT, FF).
set root [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(FLOW_HOME)/platforms/asap7
set handoff $::env(HANDOFF)
set build $::env(BUILD)
set memories {fakeram_256x64 fakeram7_256x32}
set view_of_corner {SS slow TT typical FF fast}

# READ-BACK ROWS
# Each tool run adds its rows to ROWS, when given. A run that stops early leaves a FAIL row.
set failures 0
proc row {view check result verdict} {
  set line [string trimright [format "%-22s %-26s %-58s %s" $view $check $result $verdict]]
  puts $line
  if {[info exists ::env(ROWS)]} {
    set stream [open $::env(ROWS) a]
    puts $stream $line
    close $stream
  }
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
}
proc stop_run {text} {
  row [file rootname [file tail [info script]]] run $text FAIL
  exit 1
}

# The kit's cell views of the three flavours at one corner, as the flow reads them. With
# WORK given, the clock gates' conditional falling arc is taken out of a copy of the
# sequential views: with scan_en held high, as in shift mode, the timer otherwise drops the
# rising CLK to GCLK arc and the registers behind every gate lose their clock.
proc kit_libraries {corner {work ""}} {
  quiet_liberty
  set files {}
  foreach flavour {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set file [lindex [glob -nocomplain \
        $::kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib*] 0]
      if {$file eq ""} {
        stop_run "no $group $flavour Liberty at $corner in $::kit/lib/NLDM"
      }
      if {$group eq "SEQ" && $work ne ""} {
        set stream [open $file]
        set text [read $stream]
        close $stream
        regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
          $text {\1} text
        set file $work/[file tail $file]
        set stream [open $file w]
        puts -nonewline $stream $text
        close $stream
      }
      lappend files $file
    }
  }
  return $files
}

# The kit's views warn of timing groups on output ports, thousands of times.
proc quiet_liberty {} {
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }
}

# The macros' views at one corner: the SRAMs have a typical view only, and the tile's is
# taken from the hand-off.
proc macro_libraries {level corner} {
  if {$level ne "sch_top"} {
    return {}
  }
  set files [lmap memory $::memories { string cat $::kit/lib/NLDM/$memory.lib }]
  lappend files $::handoff/sch_tile/sch_tile_[dict get $::view_of_corner $corner].lib
  return $files
}

proc read_libraries {level corner {work ""}} {
  quiet_liberty
  foreach file [concat [kit_libraries $corner $work] [macro_libraries $level $corner]] {
    if {![file exists $file]} {
      stop_run "missing $file"
    }
    read_liberty $file
  }
}

# PORT FIGURES
# With every port at 0 from the clock edge at clk_core, no uncertainty and the clock propagated,
# each input gives its setup and hold and each output its clock to output, latest and earliest,
# in ps. Bits of a bus are taken together at their worst. PORTS maps names to directions.
proc port_figures {ports period} {
  set figures {}
  dict for {name direction} $ports {
    if {$name eq "clk_core"} continue
    regsub {\[\d+\]$} $name {} group
    if {$direction eq "input"} {
      set late [worst_slack_at max -from [get_ports $name]]
      set early [worst_slack_at min -from [get_ports $name]]
      set pairs [list setup [expr {$late eq "" ? "" : $period - $late}] max \
        hold [expr {$early eq "" ? "" : -$early}] max]
    } else {
      set late [worst_slack_at max -to [get_ports $name]]
      set early [worst_slack_at min -to [get_ports $name]]
      set pairs [list "latest out" [expr {$late eq "" ? "" : $period - $late}] max \
        "earliest out" $early min]
    }
    foreach {figure value pick} $pairs {
      if {$value eq ""} continue
      if {[dict exists $figures $group $figure]} {
        set value [tcl::mathfunc::$pick $value [dict get $figures $group $figure]]
      }
      dict set figures $group $figure $value
    }
  }
  return $figures
}
proc worst_slack_at {side args} {
  set ends [find_timing_paths {*}$args -path_delay $side -group_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}
