set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same drive and threshold voltage. Both have only QN,
# so a chain inverts at every stage. odb swaps masters only between equal pin lists, so
# the twin is a new instance that takes over the pins and then the name. The scan inputs
# stay open until the chains are stitched by location after global placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_$flavour]
    if {$twin eq "NULL"} {
      utl::error FLW 901 "[$inst getName]: no scan twin for $master"
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin "${name}_scan"]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend kept "[$inst getName] ($master)"
  }
}
utl::info FLW 902 "Swapped $swapped flops for scan flops."
foreach name $kept {
  utl::info FLW 903 "No scan twin, kept: $name"
}

# CLOCK GATE TEST ENABLES
# Synthesis tied the test enable of each inferred gate low. In shift mode every gate must
# pass the clock, so the pin moves to scan_en and the tie cells left without a load go.
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net eq $scan_enable} continue
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr joined
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
utl::info FLW 904 "Joined the test enable of $joined clock gates to scan_en."
