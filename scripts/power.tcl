# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {LVT RVT SLVT} {
    set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]]
    if {[llength $files] == 0} {
      error "no $group $flavour Liberty at TT"
    }
    read_liberty [lindex $files 0]
  }
}
foreach ram {fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$ram.lib
}

# NETLISTS
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design sch_top

# CONSTRAINTS
# The final netlist carries its clock tree.
set ::clock_tree_built 1
read_sdc constraints/sch_top/func.sdc

# PARASITICS
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  foreach tile $::env(TILES) {
    read_spef -path $tile $::env(TILE_SPEF)
  }
}

# ACTIVITY
read_vcd -scope TOP/sch_top_tb/dut $::env(VCD)

# REPORT
set report $::env(REPORT)
set file [open $report w]
puts $file "run $::env(RUN)"
puts $file "window $::env(WINDOW)"
puts $file "activity $::env(VCD)"
if {$::env(TOP_SPEF) ne ""} {
  puts $file "parasitics $::env(TOP_SPEF) $::env(TILE_SPEF)"
} else {
  puts $file "parasitics none"
}
puts $file "drivers [llength [get_pins -hierarchical * -filter {direction == output}]]"
puts $file ""
close $file
if {$::env(TOP_SPEF) ne ""} {
  report_parasitic_annotation >> $report

  # Drivers with no load (the tree's dummy loads, unread SRAM outputs) have no wire to
  # annotate. Every other driver must have parasitics.
  sta::with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
  set loaded 0
  set example ""
  foreach line [split $listing "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] == 0} {
      error "unannotated driver $name is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net]]} {
      incr loaded
      if {$example eq ""} {
        set example $name
      }
    }
  }
  set file [open $report a]
  puts $file "loaded drivers without parasitics $loaded $example"
  close $file
}
report_activity_annotation >> $report
report_power -digits 6 >> $report
report_activity_annotation -report_unannotated > [file rootname $report].unannotated.txt
