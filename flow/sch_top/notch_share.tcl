# The SerDes's share of the macro: the notch at the upper-right corner must take at least 40% of
# the macro's width and 35% of its height, or the SerDes overlaps the L. Sourced by geometry.tcl,
# scripts/check_floorplan.tcl and scripts/handoff_lef.tcl; run by tclsh with the macro's width and
# height and the notch's lower-left corner in um, it prints its verdict and fails on a notch
# under the share.
set ::notch_width_share 0.40
set ::notch_height_share 0.35

# Returns {ok text}. Lengths in um are compared in whole nanometres, on which the grid lies.
proc notch_share {width height x0 y0} {
  foreach name {width height x0 y0} {
    set nm($name) [expr {round([set $name] * 1000)}]
  }
  set notch_x [expr {$nm(width) - $nm(x0)}]
  set notch_y [expr {$nm(height) - $nm(y0)}]
  set ok [expr {$notch_x * 100 >= round($::notch_width_share * 100) * $nm(width)
    && $notch_y * 100 >= round($::notch_height_share * 100) * $nm(height)}]
  set text [format "notch %.3f x %.3f um from (%.3f, %.3f), %.3f%% x %.3f%% of %.3f x %.3f um" \
    [expr {$notch_x / 1000.0}] [expr {$notch_y / 1000.0}] $x0 $y0 \
    [expr {100.0 * $notch_x / $nm(width)}] [expr {100.0 * $notch_y / $nm(height)}] $width $height]
  if {$ok} {
    append text ", at least the SerDes share of 40% x 35%"
  } else {
    append text [format ", under the SerDes share of 40%% x 35%% (%.3f x %.3f um)" \
      [expr {$::notch_width_share * $width}] [expr {$::notch_height_share * $height}]]
  }
  return [list $ok $text]
}

if {[info exists argv0] && [file tail $argv0] eq "notch_share.tcl"} {
  if {[llength $argv] != 4} {
    puts stderr "usage: tclsh notch_share.tcl WIDTH HEIGHT NOTCH_X0 NOTCH_Y0 (um)"
    exit 2
  }
  lassign [notch_share {*}$argv] ok text
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
  exit [expr {!$ok}]
}
