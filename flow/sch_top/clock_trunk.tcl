# THE TILES' CLOCK TRUNK
# Sourced by cts_pre.tcl (detach) and cts_post.tcl (build and balance).
#
# With the tile gates on clk_core, the tree builder padded the paths to the tiles' clock pins
# to its macro tree's latency and then padded the top's registers to match the tiles: in run
# top-route-2 (placement parasitics) the tile pins came at 337 to 389 ps and the top's
# registers at 526 to 687 ps, against 595 ps of insertion delay over both levels. With the tile
# gates off the net, the builder's tree for the top's own registers came at 394 to 509 ps.
#
# So the eight tile gates get a trunk of their own, as the floorplan plans it: from the clock
# port on the west edge east along the main channel, with a branch up the channel between
# columns A and B to the second channel for the row 3 tiles. Each gate is then padded with
# buffers in front of its clock pin until every tile's clock pin sees the same arrival, and
# that arrival is chosen so that the tiles' registers (pin arrival plus the tile's own clock
# latency from its slow Liberty view) centre on the top's registers. Where the trunk is slower
# than that, the top's tree is delayed at its root instead.

proc trunk_tile_gates {} {
  set block [ord::get_db_block]
  set gates {}
  foreach tile [lsort [lmap inst [get_cells -filter "ref_name == sch_tile"] {get_full_name $inst}]] {
    set pin [[$block findInst $tile] findITerm clk_core]
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "$tile clock pin is not driven by a clock gate"
    }
    lappend gates [list $tile [$driver getInst]]
  }
  if {[llength $gates] != 8} {
    error "expected eight tiles, found [llength $gates]"
  }
  return $gates
}

proc trunk_detach {} {
  set ::trunk_gates {}
  foreach pair [trunk_tile_gates] {
    lassign $pair tile gate
    set pin [$gate findITerm CLK]
    if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "clk_core"} {
      error "[$gate getName] clock pin is not on clk_core"
    }
    $pin disconnect
    lappend ::trunk_gates [list $tile [$gate getName]]
  }
}

# A cell marked do-not-touch is left alone by global_connect too, so its supply pins are joined
# here (sign-off of run top-route-3, grid: the six trunk buffers' VDD and VSS on no net).
proc trunk_connect_supplies {inst} {
  set block [ord::get_db_block]
  foreach term [$inst getITerms] {
    set kind [$term getSigType]
    if {$kind eq "POWER"} {
      $term connect [$block findNet VDD]
    } elseif {$kind eq "GROUND"} {
      $term connect [$block findNet VSS]
    }
  }
}

proc trunk_um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A buffer of the trunk at (x, y) um, driven by net input; returns its output net.
proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [trunk_um $x] [trunk_um $y]
  $inst setPlacementStatus PLACED
  trunk_connect_supplies $inst
  $inst setDoNotTouch 1
  lappend ::trunk_cells $name
  return $output
}

proc trunk_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc trunk_median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# The tile's own clock latency at the slow corner, the mean of its Liberty view's minimum and
# maximum clock tree paths (rising).
proc trunk_tile_latency {} {
  set file $::env(TILE_RESULTS)/sch_tile_slow.lib
  set stream [open $file]
  set text [read $stream]
  close $stream
  set pattern {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
  foreach {match kind number} [regexp -all -inline $pattern $text] {
    set value($kind) $number
  }
  foreach kind {min max} {
    if {![info exists value($kind)]} {
      error "no ${kind}_clock_tree_path in $file"
    }
  }
  return [expr {($value(min) + $value(max)) / 2.0}]
}

proc trunk_build {} {
  set block [ord::get_db_block]
  set ::trunk_cells {}
  source $::env(SCH_FLOW)/sch_top/geometry.tcl
  set main_y [expr {($row_y(1) + $tile_height + $row_y(2)) / 2.0}]
  set second_y [expr {($row_y(2) + $tile_height + $row_y(3)) / 2.0}]
  set gap_x [expr {($column_x(A) + $tile_width + $column_x(B)) / 2.0}]
  set west_x [expr {$margin + 1.5}]
  set east_x [expr {$column_x(C) + $tile_width / 2.0 - 4.0}]
  set up_y [expr {($main_y + $second_y) / 2.0}]

  # The trunk: west edge, the A/B channel, then east along the main channel and north to the
  # second channel.
  set port_net [[$block findBTerm clk_core] getNet]
  set root [trunk_buffer clk_trunk_root BUFx24_ASAP7_75t_L $west_x $main_y $port_net]
  set hub [trunk_buffer clk_trunk_ab BUFx24_ASAP7_75t_L [expr {$gap_x - 1.0}] $main_y $root]
  set up [trunk_buffer clk_trunk_up BUFx24_ASAP7_75t_L [expr {$gap_x - 1.0}] $up_y $hub]
  set north [trunk_buffer clk_trunk_north BUFx24_ASAP7_75t_L [expr {$gap_x - 1.0}] $second_y $up]
  set east1 [trunk_buffer clk_trunk_east1 BUFx24_ASAP7_75t_L \
    [expr {$gap_x + ($east_x - $gap_x) / 3.0}] $main_y $hub]
  set east2 [trunk_buffer clk_trunk_east2 BUFx24_ASAP7_75t_L \
    [expr {$gap_x + 2.0 * ($east_x - $gap_x) / 3.0}] $main_y $east1]

  # Each gate on the tap nearest its column.
  foreach pair $::trunk_gates {
    lassign $pair tile gate_name
    set gate [$block findInst $gate_name]
    lassign [$gate getLocation] x y
    set x [expr {$x / double([$block getDbUnitsPerMicron])}]
    set y [expr {$y / double([$block getDbUnitsPerMicron])}]
    if {$y > $up_y} {
      set tap $north
    } elseif {$x < $gap_x} {
      set tap $root
    } elseif {$x < $column_x(C)} {
      set tap $hub
    } else {
      set tap $east2
    }
    # A stronger gate drives the tile's clock pin: the ICGx1 gave 119 ps of slew there.
    $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
    [$gate findITerm CLK] connect $tap
    utl::info FLW 920 "$gate_name (tile $tile) on [$tap getName]"
  }
}

# Pads: buffers in front of a gate's clock pin, or in front of the top's tree root.
proc trunk_pad {load_pin name} {
  set block [ord::get_db_block]
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $load_pin]]]
  lassign [$inst getLocation] x y
  set units [$block getDbUnitsPerMicron]
  # insert_buffer refuses a kept load, such as the previous pad in front of the top's tree.
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $load_pin] \
    -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
    -buffer_name $name -net_name ${name}_net
  $inst setDoNotTouch $kept
  trunk_keep_driver [get_pins $load_pin]
}

# The buffer that insert_buffer put in front of a pin: it lands in the pin's hierarchy with a
# number appended to its name, so it is found from the pin and kept from repair.
proc trunk_keep_driver {pin} {
  set term [sta::sta_to_db_pin $pin]
  set driver [[$term getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "no driver in front of [get_full_name $pin] after insert_buffer"
  }
  set inst [$driver getInst]
  trunk_connect_supplies $inst
  $inst setDoNotTouch 1
  lappend ::trunk_cells [$inst getName]
}

proc trunk_top_median {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {$ref eq "sch_tile" || [string match fakeram* $ref]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [trunk_median $arrivals]
}

proc trunk_pin_arrivals {} {
  return [lmap pair $::trunk_gates {trunk_arrival [lindex $pair 0]/clk_core}]
}

# Placement parasitics put the top's registers too late against the tiles' registers. In run
# top-route-4 the estimate put the tiles' median 8 ps after the top's, and flat timing of the
# routed levels 52 ps (skew 131 ps against 100). The tiles' registers are therefore aimed 44 ps
# earlier than the top's in the estimate.
set ::trunk_tile_bias 44.0

# First the top's tree is delayed at its root until the plan's target lies no earlier than the
# slowest tile pin (less half a pad); then each gate gets the number of pads that brings its
# tile pin closest to the target, measured again after each round.
proc trunk_balance {} {
  set block [ord::get_db_block]
  set tile_latency [expr {[trunk_tile_latency] + $::trunk_tile_bias}]
  set step 18.0
  set top_pads 0
  set ::trunk_pads 0
  for {set round 0} {1} {incr round} {
    estimate_parasitics -placement
    set median [trunk_top_median]
    set target [expr {$median - $tile_latency}]
    set arrivals [trunk_pin_arrivals]
    utl::info FLW 921 [format "Trunk, top root round %d: top registers' median %.1f ps, tile pin target %.1f ps, tile pins %s ps." \
      $round $median $target [join [lmap a $arrivals {format %.1f $a}] " "]]
    if {[tcl::mathfunc::max {*}$arrivals] <= $target + $step / 2} {
      break
    }
    if {$round == 12} {
      error "the top's tree is still early after 12 pads at its root"
    }
    set loads {}
    foreach term [[[$block findBTerm clk_core] getNet] getITerms] {
      if {[$term isInputSignal] && [[$term getInst] getName] ne "clk_trunk_root"} {
        lappend loads [[$term getInst] getName]/[[$term getMTerm] getName]
      }
    }
    if {[llength $loads] != 1} {
      error "the top's tree root is not one pin on clk_core: $loads"
    }
    trunk_pad [lindex $loads 0] clk_top_pad[incr top_pads]
  }
  for {set round 0} {$round < 4} {incr round} {
    set changed 0
    foreach pair $::trunk_gates arrival $arrivals {
      set gate [lindex $pair 1]
      # Every tile pin at or after the target (within 3 ps), since the tiles' earliest
      # registers bound skew from below. With each count rounded to the nearest, the earliest
      # register of both levels was u_tile3's, whose clock pin came at 265.6 ps against
      # u_tile0's 287.1 ps (runs tile-route-7 and top-route-7, routed, SS).
      set count [expr {max(0, int(ceil(($target - 3.0 - $arrival) / $step)))}]
      for {set i 0} {$i < $count} {incr i} {
        trunk_pad $gate/CLK clk_trunk_pad[incr ::trunk_pads]
        set changed 1
      }
    }
    if {!$changed} {
      break
    }
    estimate_parasitics -placement
    set arrivals [trunk_pin_arrivals]
    set median [trunk_top_median]
    utl::info FLW 921 [format "Trunk, gate round %d: top registers' median %.1f ps, tile pins %s ps." \
      $round $median [join [lmap a $arrivals {format %.1f $a}] " "]]
  }
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  utl::info FLW 922 [format "Tile clock trunk: %d cells, %d pads in front of the top's tree; tile pins %.1f to %.1f ps, target %.1f ps." \
    [llength $::trunk_cells] $top_pads [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
  if {$spread > 2 * $step} {
    error [format "the tile clock pins spread over %.1f ps after balancing" $spread]
  }
}

# LONG LEAVES
# The bus stage of branch 2 spreads its 66 registers over two channels, and the tree builder's
# leaves there spanned up to 105 um: its registers saw up to 152 ps of clock slew at SS on
# placement parasitics and 209 ps at TT after routing (sign-off of run top-route-2, limit 60).
# Letting repair_clock_nets cut every clock wire over 40 um mended the slew but put 70 ps on
# the whole tree. Here only the leaves whose registers see more than 45 ps get split: their
# registers are clustered by place, and each cluster gets a buffer of its own at its centre,
# driven by the old leaf. The branch is the top's earliest, so the extra level also narrows
# the spread of the top's registers.
# A group of one register gains only delay from that extra level: flat timing of run
# top-route-5 put seven such registers last over both levels, u_tile_clock_ctl/enable[7]
# 100.9 ps after the earliest register (limit 100 ps). Its buffer is driven by the net that
# feeds the leaf's buffer instead, so it sits at the leaf's level, as the SRAMs' buffers do
# (cts_post.tcl); the register keeps a buffer next to it, so its clock slew stays low.
proc trunk_sink_groups {points count} {
  # k-means on (x y name) triples, seeded by the extreme points along the longer side.
  set sorted [lsort -integer -index 0 $points]
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                   ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -integer -index $index $points]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    set p [lindex $sorted [expr {$k * ([llength $sorted] - 1) / max(1, $count - 1)}]]
    lappend centres [lrange $p 0 1]
  }
  for {set iteration 0} {$iteration < 20} {incr iteration} {
    set groups [lrepeat $count {}]
    foreach p $points {
      set best 0
      set best_distance inf
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] cx cy
        set d [expr {abs([lindex $p 0] - $cx) + abs([lindex $p 1] - $cy)}]
        if {$d < $best_distance} {
          set best $k
          set best_distance $d
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $p]]
    }
    set centres [lmap group $groups {
      if {![llength $group]} continue
      list [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap p $group {lindex $p 0}]]] / [llength $group])}] \
           [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]]] / [llength $group])}]
    }]
    set count [llength $centres]
  }
  return [lmap group $groups {expr {[llength $group] ? $group : [continue]}}]
}

proc trunk_split_long_leaves {} {
  set block [ord::get_db_block]
  set limit 45.0
  set span 30.0
  set units [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set slow {}
  foreach pin [all_registers -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {$ref eq "sch_tile" || [string match fakeram* $ref]} continue
    if {[get_property $pin slew_max] > $limit} {
      dict lappend slow [sta::sta_to_db_net [get_nets -of_objects $pin]] [sta::sta_to_db_pin $pin]
    }
  }
  set split 0
  dict for {net terms} $slow {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      utl::warn FLW 923 "[$net getName]: registers over $limit ps of clock slew, but not on a buffer's leaf"
      continue
    }
    set points {}
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      lassign [$term getAvgXY] ok x y
      lappend points [list $x $y $term]
    }
    set xs [lmap p $points {lindex $p 0}]
    set ys [lmap p $points {lindex $p 1}]
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
    set count [expr {max(2, int(ceil($hpwl / $span)))}]
    set master [[$driver getInst] getMaster]
    set parent [[[$driver getInst] findITerm A] getNet]
    if {$parent eq "NULL"} {
      error "[$net getName]: its buffer [[$driver getInst] getName] has no input net"
    }
    set index 0
    set lone 0
    set far 0
    foreach group [trunk_sink_groups $points $count] {
      set name clkbuf_split_[incr ::trunk_splits]
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      [$buffer findITerm A] connect [expr {[llength $group] == 1 ? $parent : $net}]
      [$buffer findITerm Y] connect $output
      set cx [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap p $group {lindex $p 0}]]] / [llength $group])}]
      set cy [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]]] / [llength $group])}]
      # A lone register far from the parent's driver gets its buffer on the way there, so that
      # the parent's wire stays short: with the buffer at the register, that wire ran 199 um to
      # the buffer of u_tile_clock_ctl/enable[7] (207 ps of slew at its input, routed, SS), and
      # that register was the latest of both levels in flat timing of run top-route-7. The
      # buffer goes half way, but no further from the register than twice the span. There
      # (run top-route-8) the register was 35 ps earlier, but the 84 um wire from the buffer,
      # routed on M2 to M4, took its clock slew from 18 ps to 67 ps at SS and 64.1 ps at TT in
      # sign-off (limit 60 ps); the placement estimate had given 55 ps at SS. So the register
      # also gets a buffer of its own beside it, driven by the first, unless the lone sink is a
      # buffer itself. Moving the first buffer 30 um from the register instead lengthened the
      # parent's wire and put the parent's other registers 13 ps later in the estimate (make
      # top-cts-experiment on the same placement).
      set near ""
      if {[llength $group] == 1} {
        lassign [[[$parent getFirstOutput] getInst] getLocation] px py
        set distance [expr {abs($px - $cx) + abs($py - $cy)}]
        if {$distance > 2 * $span * $units} {
          set fraction [expr {max(0.5, 1.0 - 2 * $span * $units / double($distance))}]
          # A buffer already drives its own wire (repair_design's wire buffers on long leaves).
          set sink [[[lindex $group 0 2] getInst] getMaster]
          if {![string match BUF* [$sink getName]]} {
            set near [list $cx $cy]
          }
          set cx [expr {round($px + $fraction * ($cx - $px))}]
          set cy [expr {round($py + $fraction * ($cy - $py))}]
          incr far
        }
      }
      $buffer setLocation $cx $cy
      $buffer setPlacementStatus PLACED
      if {$near ne ""} {
        set second [odb::dbInst_create $block $master ${name}_near]
        set near_net [odb::dbNet_create $block ${name}_near_net]
        $near_net setSigType CLOCK
        [$second findITerm A] connect $output
        [$second findITerm Y] connect $near_net
        $second setLocation {*}$near
        $second setPlacementStatus PLACED
        set output $near_net
      }
      foreach p $group {
        set term [lindex $p 2]
        $term disconnect
        $term connect $output
      }
      incr index
      if {[llength $group] == 1} {
        incr lone
      }
    }
    utl::info FLW 924 [format "%s: %d registers over %.0f ps of clock slew, %.0f um across, split in %d, %d of them single registers (%d with the buffer on the way)." \
      [$net getName] [llength $terms] $limit $hpwl $index $lone $far]
    # A leaf left without loads goes, with its buffer.
    set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {![llength $loads]} {
      utl::info FLW 927 "[$net getName]: no load left, its buffer [[$driver getInst] getName] removed."
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
    incr split
  }
  utl::info FLW 925 "Long clock leaves split: $split."
}

# EARLY LEAVES
# Skew counts over the registers of both levels. After the trunk, every leaf of the top's tree
# whose earliest register is more than the window ahead of the latest register of either level
# (the tiles' taken as pin arrival plus the tile's maximum clock tree path) gets pads in front of
# its buffer, as many as keep its latest register no later than that latest arrival.
proc trunk_tile_max_latency {} {
  set stream [open $::env(TILE_RESULTS)/sch_tile_slow.lib]
  set text [read $stream]
  close $stream
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
    error "no max_clock_tree_path in the tile's slow view"
  }
  return $value
}

proc trunk_pad_early_leaves {window} {
  set step 18.0
  set tile_latency [trunk_tile_max_latency]
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set arrivals [dict create]
    set inputs [dict create]
    set latest -1e9
    foreach pin [all_registers -clock_pins] {
      set ref [get_property [get_cells -of_objects $pin] ref_name]
      if {$ref eq "sch_tile" || [string match fakeram* $ref]} continue
      set arrival [get_property $pin arrival_max_rise]
      set latest [expr {max($latest, $arrival)}]
      set net [get_nets -of_objects $pin]
      set key [get_full_name $net]
      dict lappend arrivals $key $arrival
      if {![dict exists $inputs $key]} {
        set input ""
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] == 1} {
          set cell [get_cells -of_objects $driver]
          if {[string match BUF* [get_property $cell ref_name]]} {
            set input [get_pins -of_objects $cell -filter "direction == input"]
          }
        }
        dict set inputs $key $input
      }
    }
    set tile_latest [expr {[tcl::mathfunc::max {*}[trunk_pin_arrivals]] + $tile_latency + $::trunk_tile_bias}]
    set ceiling [expr {max($latest, $tile_latest)}]
    set floor [expr {$ceiling - $window}]
    set padded 0
    dict for {key values} $arrivals {
      set earliest [tcl::mathfunc::min {*}$values]
      set last [tcl::mathfunc::max {*}$values]
      set input [dict get $inputs $key]
      if {$earliest >= $floor || $input eq ""} continue
      set count [expr {int(ceil(($floor - $earliest) / $step))}]
      while {$count > 0 && $last + $count * $step > $ceiling + $step / 2} {
        incr count -1
      }
      for {set i 0} {$i < $count} {incr i} {
        set cell [get_cells -of_objects $input]
        set inst [sta::sta_to_db_inst $cell]
        lassign [$inst getLocation] x y
        set units [[ord::get_db_block] getDbUnitsPerMicron]
        set name clk_leaf_pad[incr ::trunk_leaf_pads]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $input \
          -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
          -buffer_name $name -net_name ${name}_net
        trunk_keep_driver $input
        incr padded
      }
    }
    utl::info FLW 926 [format "Early leaves, round %d: top registers end at %.1f ps, the tiles' at %.1f ps, floor %.1f ps; %d pads." \
      $round $latest $tile_latest $floor $padded]
    if {!$padded} {
      break
    }
  }
}
