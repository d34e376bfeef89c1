# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and straps on M5 feed the cells. The M8 and M9 straps carry the supply
# over the whole die, tiles and SRAMs included. M6 is the tiles' own supply layer and M7 is
# left to signals, so the M5 straps reach M8 through via stacks. The M9 straps are the
# supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Run top-route-4 dropped 3.23% on VSS at the result banks (limit 1.6%), mostly in the M5
# straps, the single-column M5 to M8 stacks and the M9 straps. Widening the M5 straps from
# 0.12 to 0.216 um (two columns of cuts) and halving the M8 and M9 pitch (four times the stacks, and every bump pad
# over two or three straps of its net) gave 0.95% on its routed database.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# pdngen's default via arrays break the V6 and V8 spacing rules: cuts go at the pitches
# that pass the kit's deck. A stack's pads on the layers between take the whole crossing, and
# under a 1.6 um strap that broke the M6 and M7 maximum width (640 nm) and left V7 without its
# end enclosure (sign-off of run top-route-3, drc: M6.W.2, M7.W.2, V7.M7.EN.1): each array keeps
# to four rows and four columns of cuts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 4 -max_columns 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
# The tile's supply pins are its M6 straps, reached from the M9 straps by via stacks.
define_pdn_grid -name tiles -macro -cells sch_tile -voltage_domains CORE \
  -orient {R0 MX} -halo {0 0 0 0}
# The stack's V8 cuts need 0.097 um of pitch (V8.S.1-2 at 0.078 in run top-route-3).
add_pdn_connect -grid tiles -layers {M6 M9} -cut_pitch 0.114 -max_rows 4 -max_columns 4

# SRAMS
# The SRAM supply pins run along M4, under the core grid's M5 straps.
define_pdn_grid -name srams -macro -cells {fakeram_256x64 fakeram7_256x32} \
  -voltage_domains CORE -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}
