source [file join [file dirname [info script]] handoff_kit.tcl]
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
set model_figures $handoff/work/model_sch_top_slow/figures.txt
if {![file exists $model_figures]} {
  stop_run "missing $model_figures, the figures of sch_top_slow.lib"
}

# DESIGN
# Both levels flat at SS from the hand-off's netlists and parasitics, as flat timing reads
# them, with the SRAMs' typical views.
foreach file [kit_libraries SS] {
  read_liberty $file
}
foreach memory $memories {
  read_liberty $kit/lib/NLDM/$memory.lib
}
read_verilog $handoff/sch_tile/sch_tile.v
read_verilog $handoff/sch_top/sch_top.v
link_design sch_top

# CONSTRAINTS
# The same as the top's views were written with: the SDC's clock, loads and input drivers,
# test_mode held at 0, scan_en left free and no driving cell on the clock. Every port is
# at 0 from the clock edge at clk_core, with no uncertainty.
set stream [open $handoff/sch_top/sch_top_func.sdc]
set constraints [read $stream]
close $stream
regexp {create_clock -name clk_core -period ([\d.]+)} $constraints -> period
regexp {set_load ([\d.]+) \[all_outputs\]} $constraints -> load
regexp {set_driving_cell -lib_cell (\S+) -pin (\S+) \[all_inputs -no_clocks\]} $constraints -> driver pin
set derates [regexp -all -inline -line {^set_timing_derate -(?:early|late) -(?:cell|net)_delay [\d.]+$} \
  $constraints]
if {![info exists period] || ![info exists load] || ![info exists driver] || [llength $derates] != 4} {
  stop_run "clock, load, input driver or the four derates not found in sch_top_func.sdc"
}
create_clock -name clk_core -period $period [get_ports clk_core]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_driving_cell -lib_cell $driver -pin $pin [all_inputs -no_clocks]
set_load $load [all_outputs]
set_input_delay 0 -clock clk_core [all_inputs -no_clocks]
set_output_delay 0 -clock clk_core [all_outputs]

# PARASITICS
# After the loads, which drop the parasitics of the nets they load.
read_spef $handoff/sch_top/sch_top_SS.spef
foreach tile $tiles {
  read_spef -path $tile $handoff/sch_tile/sch_tile_SS.spef
}

# FIGURES
# The view carries no derate, so the flat figures are taken without and then with the
# SDC's 5% derate.
set ports {}
foreach port [get_ports {rec_* res_*}] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
set plain [port_figures $ports $period]
foreach derate $derates {
  eval $derate
}
set derated [port_figures $ports $period]

# COMPARISON
# Setup and hold at an input must be the flat figures. A clock-to-output arc may be later than
# flat by up to 15 ps, never earlier. The view has a single arc per output, the latest path,
# so its earliest clock to output is not modelled and is shown for the record only.
set stream [open $model_figures]
set model {}
while {[gets $stream line] >= 0} {
  dict set model {*}$line
}
close $stream
dict for {group values} $plain {
  dict for {figure value} $values {
    if {![dict exists $model $group $figure]} {
      row "sch_top_slow vs flat" "$group $figure" "not in the view" FAIL
      continue
    }
    set view [dict get $model $group $figure]
    set difference [expr {$view - $value}]
    switch $figure {
      "latest out" { set verdict [expr {$difference >= -0.05 && $difference <= 15.0 ? "PASS" : "FAIL"}] }
      "earliest out" { set verdict NOTE }
      default { set verdict [expr {abs($difference) <= 1.0 ? "PASS" : "FAIL"}] }
    }
    row "sch_top_slow vs flat" "$group $figure" [format "view %.1f, flat %.1f (%+.1f), flat with derate %.1f" \
      $view $value $difference [dict get $derated $group $figure]] $verdict
  }
}
exit [expr {$failures > 0}]
