# Returns the block of a level from its database (.odb) or from a netlist (.v). A netlist is
# linked on its last module against the kit's LEFs, and only one can be read per session.
proc read_level {path} {
  if {![file exists $path]} {
    error "missing $path"
  }
  if {[string match *.odb $path]} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    if {[$db getChip] eq "NULL"} {
      error "no design in $path"
    }
    return [[$db getChip] getBlock]
  }

  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [lsort [glob $platform/lef/asap7sc7p5t_*_1x_*.lef]] {
    read_lef $lef
  }
  set file [open $path]
  set modules [regexp -all -inline -line {^\s*module\s+(\w+)} [read $file]]
  close $file
  if {[llength $modules] == 0} {
    error "no module in $path"
  }
  read_verilog $path
  link_design [lindex $modules end]
  return [ord::get_db_block]
}
