source [file join [file dirname [info script]] handoff_kit.tcl]
set level $::env(LEVEL)
set corner $::env(CORNER)
set view [dict get $view_of_corner $corner]
set output $handoff/$level/${level}_$view.lib

# One corner is loaded per tool run. With several loaded, the fast view gets the slow corner's
# clock-to-output and hides hold misses at the next level.
read_libraries $level $corner
read_db $build/flow/$level/results/asap7/$level/base/6_final.odb
read_spef $build/signoff/$level/parasitics/$corner.spef

# The constraints as the flow read them for the tile's views: scan_en left free, so the shift
# paths are modelled too, and no driving cell on the clock port, which write_timing_model
# would otherwise add to every arc.
set ::env(SDC_FLOW) 1
set ::env(SDC_ABSTRACT) 1
set ::clock_tree_built 1
read_sdc $root/constraints/$level/func.sdc
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$view -cell_name $level $output

# SRAM ARCS
# The SRAM arcs come from the kit's typical view at every corner, so the ports whose paths
# start or end at an SRAM are named in the file's header as estimates.
if {$level eq "sch_top"} {
  set rams [get_cells -filter "ref_name == [lindex $memories 0] || ref_name == [lindex $memories 1]"]
  set ram_pins [get_pins -of_objects $rams]
  set ram_clocks [get_pins -of_objects $rams -filter "direction == input && name == clk"]
  if {[llength $rams] != 4 || [llength $ram_clocks] != 4} {
    stop_run "found [llength $rams] SRAMs and [llength $ram_clocks] SRAM clock pins, not 4"
  }
  if {![llength [find_timing_paths -to $ram_pins]] || ![llength [find_timing_paths -from $ram_clocks]]} {
    stop_run "no timed path ends or starts at an SRAM"
  }
  set through {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk_core"} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -to $ram_pins -path_delay min_max]
    } else {
      set paths [find_timing_paths -from $ram_clocks -to $port -path_delay min_max]
    }
    if {[llength $paths]} {
      lappend through $name
    }
  }
  puts "ports whose arcs run through an SRAM: [expr {[llength $through] ? [join $through ", "] : "none"}]"

  set stream [open $output]
  set text [read $stream]
  close $stream
  set stream [open $output w]
  puts $stream "/* sch_top at $corner. The SRAMs (fakeram_256x64, fakeram7_256x32) have a typical view"
  if {[llength $through]} {
    puts $stream "   only, so the arcs of these ports, whose paths run through them, are estimates:"
    puts $stream "   [join $through {, }]. */"
  } else {
    puts $stream "   only, so an arc through them would be an estimate. No path from or to a port runs"
    puts $stream "   through them, so no arc here rests on their views. */"
  }
  puts -nonewline $stream $text
  close $stream
}
puts "wrote $output"
