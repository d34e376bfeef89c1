source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
estimate_parasitics -placement

# TIMING
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -format end -group_path_count 5

# REGISTER TO REGISTER
set launch [all_registers -clock_pins]
set capture [all_registers -data_pins]
report_checks -path_delay max -from $launch -to $capture -format end -group_path_count 10
report_checks -path_delay max -from $launch -to $capture -fields {fanout capacitance slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# AREA AND CELLS
report_design_area
set block [ord::get_db_block]
set cells 0
set flops 0
set scan 0
set gated 0
array set flavour {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  set name [$master getName]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt]} {
    incr flavour($vt)
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
    if {[string match SDF* $name]} {
      incr scan
    }
    set clock [[$inst findITerm CLK] getNet]
    foreach pin [$clock getITerms] {
      if {[string match ICG* [[[$pin getInst] getMaster] getName]] && [$pin isOutputSignal]} {
        incr gated
        break
      }
    }
  }
}
puts "cells $cells (taps and fill left out)"
puts "flops $flops, scan $scan, behind a clock gate $gated ([format %.1f [expr {100.0 * $gated / max($flops, 1)}]]%)"
foreach vt {L R SL} {
  puts "flavour $vt: $flavour($vt) ([format %.1f [expr {100.0 * $flavour($vt) / max($cells, 1)}]]%)"
}
