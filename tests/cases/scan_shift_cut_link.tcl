# Leaves the scan input of the 100th flop of chain 1 open.
set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[1\]"] getNet]
for {set index 0} {$index < 100} {incr index} {
  set next ""
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getName] eq "SI"} {
      set next [$pin getInst]
    }
  }
  if {$next eq ""} {
    error "chain 1 ends after $index flops"
  }
  set net [[$next findITerm QN] getNet]
}
set scan_input [$next findITerm SI]
$scan_input disconnect
$scan_input connect [odb::dbNet_create $block scan_cut]
puts "cut the scan input of [$next getName]"
