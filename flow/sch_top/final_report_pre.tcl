# The platform gives M8 and M9 no resistance, which stops the drop analysis on the straps
# there. The values are the extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Cells marked do-not-touch (the tile clock trunk) are skipped by global_connect. Run
# top-route-3 built its trunk buffers without their supply pins joined, which sign-off's grid
# check found; they are joined here, ahead of the report's own global_connect.
set block [ord::get_db_block]
set joined 0
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} continue
  foreach term [$inst getITerms] {
    set kind [$term getSigType]
    if {[$term getNet] ne "NULL" || $kind ni {POWER GROUND}} continue
    $term connect [$block findNet [expr {$kind eq "POWER" ? "VDD" : "VSS"}]]
    incr joined
  }
}
utl::info FLW 930 "Supply pins of do-not-touch cells joined here: $joined."
