# The SRAM inputs' setup (SS) or hold (FF) check of the routed top at one corner, with the
# SRAM check derate of constraints/sch_top/func.sdc as written and with its two -cell_check
# factors set back to 1.00: the required time at one pin, and the worst SRAM input of the
# four banks. Run by sta with CORNER (SS or FF), FLOW_HOME and optionally BUILD and PIN.
set root [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set corner [setting CORNER SS]
set build [setting BUILD $root/build]
set run $build/signoff/sch_top
set pin_name [setting PIN u_rec_bank0/u_ram/ce_in]
set memories {fakeram_256x64 fakeram7_256x32}
if {$corner ni {SS FF}} {
  puts "Error: CORNER must be SS or FF"
  exit 1
}
set side [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$corner eq "SS" ? "setup" : "hold"}]

# LIBERTY AND DESIGN
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set files {}
foreach flavour {L R SL} {
  foreach name {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SEQ_%s_220123.lib
                SIMPLE_%s_211120.lib.gz} {
    lappend files $kit/asap7sc7p5t_[format $name ${flavour}VT_${corner}_nldm]
  }
}
foreach name $memories {
  lappend files $kit/$name.lib
}
lappend files $build/flow/sch_tile/results/asap7/sch_tile/base/sch_tile_[dict get {SS slow FF fast} $corner].lib
lappend files $run/layout/final.v $run/parasitics/$corner.spef
foreach file $files {
  if {![file exists $file]} {
    puts "Error: missing $file"
    exit 1
  }
}
suppress_msg 1212
foreach file [lrange $files 0 end-2] {
  read_liberty $file
}
read_verilog $run/layout/final.v
link_design sch_top
read_spef $run/parasitics/$corner.spef
set ::clock_tree_built 1
read_sdc $root/constraints/sch_top/func.sdc

# SRAM INPUTS
set pin [get_pins -quiet $pin_name]
if {$pin eq ""} {
  puts "Error: no pin $pin_name"
  exit 1
}
set inputs [get_pins -of_objects [get_cells -filter "ref_name == [lindex $memories 0] || ref_name == [lindex $memories 1]"] \
  -filter "direction == input && name != clk"]
# ce_in, we_in, addr_in[7:0] and wd_in: 74 pins on each 256x64 bank, 42 on each 256x32 one.
if {[llength $inputs] != 2 * 74 + 2 * 42} {
  puts "Error: found [llength $inputs] SRAM data inputs"
  exit 1
}
proc figures {} {
  global pin side inputs
  set path [lindex [find_timing_paths -to $pin -path_delay $side] 0]
  if {$path eq ""} {
    puts "Error: no timed path to [get_full_name $pin]"
    exit 1
  }
  # Each find_timing_paths frees the paths of the one before: read them first.
  set figures [list [expr {[$path data_required_time] * 1e12}] [expr {[$path slack] * 1e12}]]
  set worst [lindex [find_timing_paths -to $inputs -path_delay $side -sort_by_slack] 0]
  return [concat $figures [list [expr {[$worst slack] * 1e12}] [get_full_name [$worst pin]]]]
}
puts [format "%-2s %-5s %-30s %-14s %12s %9s   %s" corner check constraints pin "required ps" "slack ps" \
  "worst SRAM input, slack ps"]
proc line {label} {
  global corner check pin_name
  lassign [figures] required slack worst_slack worst
  puts [format "%-2s %-5s %-30s %-14s %12.2f %9.2f   %s %.2f" $corner $check $label $pin_name \
    $required $slack $worst $worst_slack]
}
line "func.sdc (check factor 1.10)"
set srams [get_lib_cells [list */[lindex $memories 0] */[lindex $memories 1]]]
set_timing_derate -late -cell_check 1.00 $srams
set_timing_derate -early -cell_check 1.00 $srams
line "check factors set to 1.00"
