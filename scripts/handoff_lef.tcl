source [file join [file dirname [info script]] handoff_kit.tcl]
source [file join [file dirname [info script]] .. flow sch_top notch_share.tcl]
set level $::env(LEVEL)
set lef $::env(LEF)
set work $handoff/work/lef_$level
file mkdir $work
set routed_path $build/flow/$level/results/asap7/$level/base/6_final.odb
set routing [dict get {sch_tile {M1 M2 M3 M4 M5 M6} sch_top {M1 M2 M3 M4 M5 M6 M7}} $level]
set supply [dict get {sch_tile {M6} sch_top {M8 M9}} $level]

# TECHNOLOGY
# The kit's technology LEF has its OVERLAP layer commented out. A run-time copy with the
# layer restored is read, so that the outline's OVERLAP rectangles are kept.
set stream [open $kit/lef/asap7_tech_1x_201209.lef]
set text [read $stream]
close $stream
set commented "#LAYER OVERLAP\n#  TYPE OVERLAP ;\n#END OVERLAP\n"
if {[string first $commented $text] < 0} {
  stop_run "the kit's technology LEF no longer holds the commented OVERLAP layer"
}
set tech $work/asap7_tech_overlap.lef
set stream [open $tech w]
puts -nonewline $stream [string map [list $commented "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n"] $text]
close $stream
read_lef -tech $tech
foreach flavour {R L SL} {
  read_lef -library $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
if {$level eq "sch_top"} {
  foreach memory $memories {
    read_lef -library $kit/lef/$memory.lef
  }
  read_lef -library $handoff/sch_tile/sch_tile.lef
}

# NETLIST WITH SUPPLIES
# Linked on the LEF views, and every cell's supply pins must reach VDD and VSS.
read_verilog $handoff/$level/$level.pg.v
link_design $level
set block [ord::get_db_block]
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $routed_path
set routed [[$routed_db getChip] getBlock]
set expected 0
foreach inst [$routed getInsts] {
  set signals 0
  foreach term [[$inst getMaster] getMTerms] {
    incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
  }
  incr expected [expr {$signals > 0}]
}
set loose 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getName] ne [dict get {POWER VDD GROUND VSS} $type]} {
      incr loose
    }
  }
}
set count [llength [$block getInsts]]
row $level.pg.v "link on the LEF views" "$count instances, [expr {$count - $expected}] fewer than the routed design's with signal pins" \
  [expr {$count == $expected ? "PASS" : "FAIL"}]
row $level.pg.v "supply pins" "$loose cell supply pins off VDD and VSS" [expr {$loose ? "FAIL" : "PASS"}]

# ABSTRACT
if {![file exists $lef]} {
  stop_run "missing $lef"
}
if {[catch {read_lef -library $lef} message]} {
  stop_run "[file tail $lef] does not read: $message"
}
set master ""
foreach library [[ord::get_db] getLibs] {
  if {[$library getName] eq [file rootname [file tail $lef]] && [$library findMaster $level] ne "NULL"} {
    set master [$library findMaster $level]
  }
}
if {$master eq ""} {
  stop_run "[file tail $lef] holds no macro $level"
}
set view [file tail $lef]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::units)}]
}

# Size
set die [$routed getDieArea]
set width [$master getWidth]
set height [$master getHeight]
row $view size [format "%.3f x %.3f um" [um $width] [um $height]] \
  [expr {$width == [$die dx] && $height == [$die dy] ? "PASS" : "FAIL"}]

# Outline
# The notch is the floorplan's blockage at the die's upper-right corner.
set notch {}
if {$level eq "sch_top"} {
  foreach blockage [$routed getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $notch]} {
    stop_run "no notch blockage in $routed_path"
  }
}
proc in_notch {box} {
  if {![llength $::notch]} {
    return 0
  }
  lassign $::notch x0 y0 x1 y1
  return [expr {[$box xMax] > $x0 && [$box yMax] > $y0 && [$box xMin] < $x1 && [$box yMin] < $y1}]
}
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] $box
}
if {$level eq "sch_top"} {
  lassign $notch x0 y0 x1 y1
  set area 0.0
  set outside 0
  foreach box [expr {[dict exists $obstructions OVERLAP] ? [dict get $obstructions OVERLAP] : {}}] {
    set area [expr {$area + double([$box getDX]) * [$box getDY]}]
    incr outside [in_notch $box]
  }
  set shape [expr {double($width) * $height - double($x1 - $x0) * ($y1 - $y0)}]
  row $view "OVERLAP outline" [format "%.1f um2 of the L's %.1f um2, %d rectangles in the notch" \
    [expr {$area / $units / $units}] [expr {$shape / $units / $units}] $outside] \
    [expr {abs($area - $shape) < 1.0 && !$outside ? "PASS" : "FAIL"}]
  # The LEF's own notch is the corner that its OVERLAP rectangles leave free: the upper arm ends
  # at its x and the lower arm at its y. It must be the layout's and take the SerDes's share.
  set lef_x0 0
  set lef_y0 0
  foreach box [expr {[dict exists $obstructions OVERLAP] ? [dict get $obstructions OVERLAP] : {}}] {
    if {[$box yMax] == $height} {
      set lef_x0 [expr {max($lef_x0, [$box xMax])}]
    }
    if {[$box xMax] == $width} {
      set lef_y0 [expr {max($lef_y0, [$box yMax])}]
    }
  }
  lassign [notch_share [um $width] [um $height] [um $lef_x0] [um $lef_y0]] ok text
  row $view notch "$text; the layout's from ([format "%.3f, %.3f" [um $x0] [um $y0]])" \
    [expr {$ok && $lef_x0 == $x0 && $lef_y0 == $y0 && $x1 == $width && $y1 == $height ? "PASS" : "FAIL"}]
}

# Obstructions
set covered {}
set wrong {}
dict for {layer boxes} $obstructions {
  if {$layer eq "OVERLAP" || [[[ord::get_db_tech] findLayer $layer] getType] ne "ROUTING"} continue
  if {$layer ni $routing} {
    lappend wrong "$layer obstructed"
  }
  foreach box $boxes {
    if {[in_notch $box]} {
      lappend wrong "$layer in the notch"
    }
  }
  lappend covered $layer
}
foreach layer $routing {
  if {$layer ni $covered} {
    lappend wrong "$layer free"
  }
}
row $view "routing obstructions" "[join $covered {, }][expr {[llength $wrong] ? ", but [join $wrong {, }]" : ""}]" \
  [expr {[llength $wrong] ? "FAIL" : "PASS"}]

# Pins
# Each pin of the routed design must be in the LEF on the same layers, and each is placed on
# its edge: the notch's horizontal edge counts as one.
proc edge {box} {
  set edges {}
  if {[$box xMin] == 0} { lappend edges west }
  if {[$box xMax] == $::width} { lappend edges east }
  if {[$box yMin] == 0} { lappend edges south }
  if {[$box yMax] == $::height} { lappend edges north }
  if {[llength $::notch] && [$box yMax] == [lindex $::notch 1] && [$box xMin] >= [lindex $::notch 0]} {
    lappend edges notch
  }
  return [join $edges +]
}
set groups {}
set problems {}
foreach bterm [$routed getBTerms] {
  set name [$bterm getName]
  set term [$master findMTerm $name]
  if {$term eq "NULL"} {
    lappend problems "no pin $name"
    continue
  }
  set routed_layers [lsort -unique [concat {*}[lmap pin [$bterm getBPins] {
    lmap box [$pin getBoxes] { [$box getTechLayer] getName }
  }]]]
  set layers {}
  set places {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      lappend places [edge $box] [um [$box xMin]] [um [$box yMin]]
    }
  }
  set layers [lsort -unique $layers]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layers ne $supply || [llength [lmap layer $routed_layers { if {$layer in $layers} continue; set layer }]]} {
      lappend problems "$name on $layers, routed on $routed_layers, given on $supply"
    }
    set shapes [llength [concat {*}[lmap pin [$term getMPins] { $pin getGeometry }]]]
    dict set groups $name [list $shapes $layers supply]
    continue
  }
  if {$layers ne $routed_layers} {
    lappend problems "$name on $layers, routed on $routed_layers"
  }
  regsub {\[\d+\]$} $name {} group
  dict lappend groups $group $places $layers $name
}
foreach term [$master getMTerms] {
  if {[$routed findBTerm [$term getName]] eq "NULL"} {
    lappend problems "extra pin [$term getName]"
  }
}
row $view pins "[llength [$master getMTerms]] pins[expr {[llength $problems] ? ", [join [lrange $problems 0 3] {, }]" : " as routed"}]" \
  [expr {[llength $problems] ? "FAIL" : "PASS"}]

# Edges by group, with the span of the pins along their edge.
set expected_edge [dict get {
  sch_tile {* north}
  sch_top {rec_* notch res_* south * west}
} $level]
foreach group [lsort -dictionary [dict keys $groups]] {
  set entries [dict get $groups $group]
  if {$group in {VDD VSS}} {
    lassign $entries count layers
    row $view "$group pins" "$count shapes on [join $layers {, }]" PASS
    continue
  }
  set edges {}
  set layers {}
  set coordinates {}
  set bits 0
  foreach {places layer_list name} $entries {
    incr bits
    foreach {where x y} $places {
      lappend edges $where
      lappend coordinates [expr {$where in {west east} ? $y : $x}]
    }
    lappend layers {*}$layer_list
  }
  set edges [lsort -unique $edges]
  set want [lindex [lmap {pattern where} $expected_edge {
    if {![string match $pattern $group]} continue
    set where
  }] 0]
  set label [expr {$bits > 1 ? "$group\[[expr {$bits - 1}]:0\]" : $group}]
  set axis [expr {$edges in {west east} ? "y" : "x"}]
  row $view "$label pins" [format "%s edge, %s, %s %.1f to %.1f um" [join $edges +] \
    [join [lsort -unique $layers] {, }] $axis [tcl::mathfunc::min {*}$coordinates] \
    [tcl::mathfunc::max {*}$coordinates]] [expr {$edges eq $want ? "PASS" : "FAIL"}]
}
exit [expr {$failures > 0}]
