# Run by tclsh from config.mk with an outline name and the tile's LEF, sourced by the hooks.
set standalone [expr {[info exists argv0] && [file tail $argv0] eq "geometry.tcl"}]
if {$standalone} {
  lassign $argv outline tile_lef
} else {
  set tile_lef $::env(TILE_LEF)
}

# PLAN (um)
set channel 12.0
set hub 45.0
set margin 1.08
source [file join [file dirname [info script]] notch_share.tcl]
set site_width 0.054
set row_height 0.270

# TILE
set lef [open $tile_lef]
regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $lef] -> tile_width tile_height
close $lef

# GRID
# x lies on the placement sites and y on the rows. Channels are rounded down so they stay
# within 12 um.
proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}
set channel_x [expr {floor($channel / $site_width) * $site_width}]
set channel_y [expr {floor($channel / $row_height) * $row_height}]
set hub [snap $hub $site_width]
set span_x [expr {ceil($tile_width / $site_width - 0.001) * $site_width}]
set span_y [expr {ceil($tile_height / $row_height - 0.001) * $row_height}]

# COLUMNS AND ROWS
# Columns from the west: A, B, the hub strip, C. Rows from the south: 1, 2, 3.
# Each tile takes a slot of whole sites and rows. The core keeps a margin of four rows from
# the die, and the outer tiles sit flush with the core's edges, apart from the rows that the
# notch may add above row 3.
set column_x(A) $margin
set column_x(B) [expr {$column_x(A) + $span_x + $channel_x}]
set hub_x0 [expr {$column_x(B) + $span_x + $channel_x}]
set hub_x1 [expr {$hub_x0 + $hub}]
set column_x(C) [expr {$hub_x1 + $channel_x}]
set die_width [expr {$column_x(C) + $span_x + $margin}]
set row_y(1) $margin
set row_y(2) [expr {$row_y(1) + $span_y + $channel_y}]
set row_y(3) [expr {$row_y(2) + $span_y + $channel_y}]

# NOTCH
# The upper-right corner belongs to the SerDes. The notch's lower-left corner is rounded down
# onto the site and row grid, so the notch takes at least its share. The core's inner edges lie
# a margin inside the notch, and tile 5 (column C, row 2) must stay below the inner horizontal
# edge: where it would not, the die grows by one row at a time, which the core takes above row 3.
proc notch_corner {length share pitch} {
  return [expr {floor($length * (1 - $share) / $pitch + 1e-6) * $pitch}]
}
set extra_rows 0
while 1 {
  set die_height [expr {$row_y(3) + $span_y + $extra_rows * $row_height + $margin}]
  set notch_y0 [notch_corner $die_height $::notch_height_share $row_height]
  if {$row_y(2) + $tile_height <= $notch_y0 - $margin + 1e-6} break
  if {[incr extra_rows] > 8} {
    error "tile 5 reaches into the notch's rows"
  }
}
set notch_x0 [notch_corner $die_width $::notch_width_share $site_width]
if {$column_x(B) + $tile_width > $notch_x0 - $margin + 1e-6} {
  error "tile 7 reaches past the notch's vertical inner edge"
}
lassign [notch_share $die_width $die_height $notch_x0 $notch_y0] ok text
if {!$ok} {
  error $text
}

# TILES
# Tiles 0 to 3 in columns A and B of rows 1 and 2, tiles 4 and 5 in column C, tiles 6 and 7
# in row 3. Rows 2 and 3 are mirrored, so that every tile's pins face its bus channel.
set tiles {
  u_tile0 A 1 R0
  u_tile1 B 1 R0
  u_tile2 A 2 MX
  u_tile3 B 2 MX
  u_tile4 C 1 R0
  u_tile5 C 2 MX
  u_tile6 A 3 MX
  u_tile7 B 3 MX
}

# OUTLINES
# The die is the bounding rectangle. The core is the L, so no row reaches into the notch.
if {$standalone} {
  switch $outline {
    die {
      set points [list 0 0 $die_width 0 $die_width $die_height 0 $die_height]
    }
    core {
      set x1 [expr {$die_width - $margin}]
      set y1 [expr {$die_height - $margin}]
      set points [list $margin $margin $x1 $margin $x1 [expr {$notch_y0 - $margin}] \
        [expr {$notch_x0 - $margin}] [expr {$notch_y0 - $margin}] [expr {$notch_x0 - $margin}] $y1 \
        $margin $y1]
    }
  }
  puts [lmap value $points {format %.3f $value}]
}
