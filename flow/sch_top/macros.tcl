source $::env(SCH_FLOW)/sch_top/geometry.tcl
set units [[ord::get_db_block] getDbUnitsPerMicron]

# TILES
# place_macro puts mirrored copies on the same tracks as upright ones.
foreach inst [get_cells -filter "ref_name == sch_tile"] {
  set name [get_full_name $inst]
  set index [lsearch -exact $tiles $name]
  if {$index < 0} {
    error "$name has no place in the floorplan"
  }
  lassign [lrange $tiles $index [expr {$index + 3}]] name column row orient
  place_macro -macro_name $name -location [list $column_x($column) $row_y($row)] \
    -orientation $orient
}

# SRAMS
# Every bank has its pins on its west edge (M4). The west bank of each pair is mirrored, so
# the two face each other across the hub strip.
proc place_bank_pair {master y} {
  upvar hub_x0 hub_x0 hub_x1 hub_x1 units units
  set banks [lsort [lmap bank [get_cells -hierarchical -filter "ref_name == $master"] {get_full_name $bank}]]
  if {[llength $banks] != 2} {
    error "expected two instances of $master, found [llength $banks]"
  }
  set width [expr {[[[ord::get_db] findMaster $master] getWidth] / double($units)}]
  place_macro -macro_name [lindex $banks 0] -location [list $hub_x0 $y] -orientation MY
  place_macro -macro_name [lindex $banks 1] -location [list [expr {$hub_x1 - $width}] $y] \
    -orientation R0
}

# The record banks sit at the top of the strip, under the notch edge with the rec_* pins,
# and the result banks at its bottom, over the res_* pins. Rows of logic stay free between
# each pair and its edge.
set edge_gap 4.32
set height [expr {[[[ord::get_db] findMaster fakeram_256x64] getHeight] / double($units)}]
place_bank_pair fakeram_256x64 [expr {$notch_y0 - $edge_gap - $height}]
place_bank_pair fakeram7_256x32 $edge_gap
