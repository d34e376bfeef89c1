source $::env(SCH_FLOW)/common/scan_swap.tcl
source $::env(SCH_FLOW)/sch_top/geometry.tcl

# NOTCH
# The core already leaves the notch out. A hard blockage and an obstruction on every
# routing layer keep the placer, the resizer and both routers out of it too.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set x0 [expr {round($notch_x0 * $units)}]
set y0 [expr {round($notch_y0 * $units)}]
set x1 [expr {round($die_width * $units)}]
set y1 [expr {round($die_height * $units)}]
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
  }
}
