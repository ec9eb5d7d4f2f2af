# Top power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the top, with the block's supply pins on M9.
# Keep these straps where they are. The tile is signed off with its sources at the crossings of these M6 straps
# with its M5 pins, and the north band over tiles 0 and 1 has no M6 or M7 tracks to spare.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 5.4

# M5 at the row ends beside the SRAMs, where the rails stop short of the regular straps
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 8.96 -number_of_straps 1
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 29.66 -number_of_straps 1
add_pdn_stripe -grid top -layer M5 -width 0.12 -pitch 5.4 -offset 69.96 -nets VDD -number_of_straps 1

# West region M7 at 5.4 um
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 10.8 -number_of_straps 4
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 16.2 -number_of_straps 3
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 21.6 -number_of_straps 3

# M8 beside every M6 pair, so that the M7 between them stays short.
# pdngen drops, without a message, an M8 strap that overlaps an M6 strap of the other net or that comes within
# about 1.6 um of a 1.6 um strap, so every strap below keeps clear of both.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 12.392
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 21.6 -offset 23.35 -nets VDD -number_of_straps 4

# Band M8, below the ends of the M7 straps so that those stay as they are
add_pdn_stripe -grid top -layer M8 -width 0.48 -pitch 21.6 -offset 1.4 -nets VDD -number_of_straps 1
add_pdn_stripe -grid top -layer M8 -width 0.48 -pitch 21.6 -offset 2.0 -nets VSS -number_of_straps 1
add_pdn_stripe -grid top -layer M8 -width 0.48 -pitch 21.6 -offset 103.9 -nets VSS -number_of_straps 1
add_pdn_stripe -grid top -layer M8 -width 0.48 -pitch 21.6 -offset 104.8 -nets VDD -number_of_straps 1

# M9 at 10.8 um
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 16.2

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}

# Space the M6-M7 cuts to 78 nm and the M8-M9 cuts to 114 nm. The default arrays break V6 spacing and the GDS.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles, fed on their M5 power pins by the top grid's M6 and, over their middle, by a grid of their own. Its
# offsets count from each tile's origin to the centre of a strap.
# - M6 at the places where the top grid runs it over the tiles: the tile is signed off with its sources at
#   these crossings with its M5 pins.
# - One more M6 pair at the tile's mid-height, astride the middle: VDD 0.192 um below it, VSS 0.192 um above.
#   The IR analysis puts a tile's whole current at the middle of its pins, and without this pair it counted
#   15 mV along them.
# - M7 every 10.8 um, a 0.288 um VSS strap over every second VSS pin and a VDD strap beside it, which take the
#   current from the M6 up to the M8 straps. At 0.544 um they routed no more over tiles 0 and 1 in a trial.
# The tiles' straps are built only on the routed layout (TILE_STRAPS, tile_straps.tcl at the start of the
# repair stage), and only over each tile's middle, between its M6 pairs 22.68 and 76.68 um above its origin;
# over the lower and upper parts the top grid's M7 stays. Built over the whole tile before placement or
# routing, they took the tracks of the bands' buses over the tiles' lower and upper parts, and every trial
# lost 40 to 180 ps of setup on the block's longest paths. Until then the tiles take only the top grid's M6
# and M7.
# pdngen leaves out every strap of the other net in a macro grid once one strap names its net (-nets), so the
# pairs are placed by -starts_with.
define_pdn_grid -name tile -macro -cells rxeq_tile -voltage_domains CORE -halo {0 0 0 0}
if {[info exists ::env(TILE_STRAPS)] && $::env(TILE_STRAPS)} {
  add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.08 -starts_with GROUND
  add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 100 -offset 50.298 -starts_with POWER \
    -number_of_straps 1
  add_pdn_stripe -grid tile -layer M7 -width 0.288 -spacing 0.128 -pitch 10.8 -offset 6.78 -starts_with GROUND
  add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid tile -layers {M7 M8}
}
add_pdn_connect -grid tile -layers {M5 M6}

# SRAMs, strapped over their whole outline: M5 across every M4 supply pin at 1.08 um, M6 at 2.16 um.
# The first or last M5 strap stays 0.2 um off the edge with the signal pins, east on the mirrored capture SRAMs.
define_pdn_grid -name capture -macro -cells fakeram_256x64 -voltage_domains CORE -halo {0.27 0.27 0.27 0.27} \
  -grid_over_boundary
add_pdn_stripe -grid capture -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.2 -number_of_straps 15
add_pdn_stripe -grid capture -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.6
add_pdn_connect -grid capture -layers {M4 M5}
add_pdn_connect -grid capture -layers {M5 M6}
add_pdn_connect -grid capture -layers {M6 M7} -cut_pitch {0.078 0.078}

define_pdn_grid -name delay -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {0.27 0.27 0.27 0.27} \
  -grid_over_boundary
add_pdn_stripe -grid delay -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.45
add_pdn_stripe -grid delay -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.6
add_pdn_connect -grid delay -layers {M4 M5}
add_pdn_connect -grid delay -layers {M5 M6}
add_pdn_connect -grid delay -layers {M6 M7} -cut_pitch {0.078 0.078}
