set root [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set level [setting LEVEL sch_tile]
set corner [setting CORNER SS]
set build [setting BUILD $root/build]
set run [setting RUN $build/signoff/$level]
set count [setting COUNT [expr {$corner eq "SS" ? 5 : 3}]]
set side [expr {$corner eq "SS" ? "max" : "min"}]
set memories {fakeram_256x64 fakeram7_256x32}

if {$level ni {sch_tile sch_top} || $corner ni {SS FF}} {
  puts "Error: LEVEL must be sch_tile or sch_top, CORNER SS or FF"
  exit 1
}

# LIBERTY
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {L R SL} {
  foreach name {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SEQ_%s_220123.lib
                SIMPLE_%s_211120.lib.gz} {
    lappend libraries $kit/asap7sc7p5t_[format $name ${flavour}VT_${corner}_nldm]
  }
}
if {$level eq "sch_top"} {
  foreach name $memories {
    lappend libraries $kit/$name.lib
  }
  set view [dict get {SS slow FF fast} $corner]
  lappend libraries $build/flow/sch_tile/results/asap7/sch_tile/base/sch_tile_$view.lib
}
suppress_msg 1212
foreach library $libraries {
  if {![file exists $library]} {
    puts "Error: missing $library"
    exit 1
  }
  read_liberty $library
}

# DESIGN
foreach file [list $run/layout/final.v $run/parasitics/$corner.spef] {
  if {![file exists $file]} {
    puts "Error: missing $file"
    exit 1
  }
}
read_verilog $run/layout/final.v
link_design $level
read_spef $run/parasitics/$corner.spef
set ::clock_tree_built 1
read_sdc $root/constraints/$level/func.sdc

# WORST PATHS
# One path per endpoint. Depth counts the cells between launch and capture, clock tree left out.
proc data_pins {path} {
  set pins {}
  foreach pin [lreverse [$path pins]] {
    if {[get_property $pin is_register_clock]} {
      set pins {}
    }
    lappend pins $pin
  }
  return $pins
}

proc depth {pins} {
  set cells 0
  foreach pin $pins {
    if {![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"} {
      incr cells
    }
  }
  return [expr {max(0, $cells - 1)}]
}

set ends [lrange [find_timing_paths -path_delay $side -sort_by_slack -group_path_count $count -endpoint_path_count 1] \
  0 [expr {$count - 1}]]
if {![llength $ends]} {
  puts "Error: no timed paths"
  exit 1
}
puts [format "%-5s %-2s %4s %9s %5s  %s" level "" rank "slack ps" depth "start -> end"]
set rank 0
foreach end $ends {
  incr rank
  set path [$end path]
  set pins [data_pins $path]
  set start [get_full_name [lindex $pins 0]]
  set through ""
  foreach pin [$path pins] {
    if {![$pin is_top_level_port] && [get_name [[$pin instance] cell]] in $memories} {
      set through " (through an SRAM: estimate)"
      break
    }
  }
  puts [format "%-5s %-2s %4d %9.1f %5d  %s -> %s%s" [string range $level 4 end] $corner $rank \
    [expr {[$end slack] * 1e12}] [depth $pins] $start [get_full_name [$end pin]] $through]
}
foreach end $ends {
  report_checks -path_delay $side -to [$end pin] -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
