# dpd_top power grid

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap positions follow the placed tile row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dpd_tile"} {
    set box [$inst getBBox]
    lappend tile_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
set tile_boxes [lsort -real -index 0 $tile_boxes]
lassign [lindex $tile_boxes 0] tile_west tile_south tile_east tile_north
set tile_pitch [expr {[lindex $tile_boxes 1 0] - $tile_west}]
set channel [expr {$tile_pitch - ($tile_east - $tile_west)}]

# M5 pairs at a sixteenth of the tile pitch, one pair in the middle of every
# channel and of the east strip, so that their short rows reach the grid.
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch [expr {$tile_pitch / 16}]
set pair_middle [expr {$tile_east + $channel / 2 - $core_x}]
set m5_offset [expr {fmod($pair_middle - $m5_width - $m5_spacing / 2, $m5_pitch)}]

# M6 pairs with one pair in the middle of each strip. The M6 straps over
# the tiles are cut away, the rest serve the west zone.
set m6_width 0.288
set m6_spacing 0.096
set south_middle [expr {($core_y + $tile_south) / 2 - $core_y}]
set north_middle [expr {($tile_north + $core_top) / 2 - $core_y}]
set m6_pitch [expr {($north_middle - $south_middle) / round(($north_middle - $south_middle) / 5.4)}]
set m6_offset [expr {fmod($south_middle - $m6_width - $m6_spacing / 2, $m6_pitch)}]
puts [format "pdn: M5 pitch %.4f offset %.4f, M6 pitch %.4f offset %.4f" \
  $m5_pitch $m5_offset $m6_pitch $m6_offset]

# Top grid: rails, the M5 and M6 straps of the top's own rows, M7 straps
# over the whole row (they land on the tiles' M6 pins), and M8 and M9 over
# the whole die. The M9 pairs stand 20 um apart, so that the VDD and VSS
# bumps of a 40 um grid each meet a strap of their own. M8 carries no signal
# (the top routes up to M7), so its pairs stand 10 um apart: each 16 um bump
# pad then spans one or two M8 straps of its net, and the banks' current
# spreads west from the bumps' M9 straps on twice the M8 of run p6, whose
# drop read 2.40% at the west bank with its bumps modelled over their pads.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.5 -pitch [expr {$tile_pitch / 8}] -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10 -offset 2.5
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 18.4 -pitch 40 -offset 10.0

# Cut pitches above M6 keep the V6 and V7 arrays at the deck's 45 nm and the
# V8 arrays clear of the stream-out check.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: the top's M7 straps land on their M6 supply pins.
define_pdn_grid -name tiles -macro -cells dpd_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# Pattern banks: M5 straps over their M4 supply pins, with M6 and M7 above,
# because the six banks draw most of the top's current.
define_pdn_grid -name pattern -macro -cells fakeram_256x64 -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid pattern -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid pattern -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid pattern -layer M7 -width 0.544 -spacing 0.5 -pitch 5.4 -offset 1.0
add_pdn_connect -grid pattern -layers {M4 M5}
add_pdn_connect -grid pattern -layers {M5 M6}
add_pdn_connect -grid pattern -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid pattern -layers {M7 M8} -cut_pitch 0.078

# Kernel SRAMs: M5 straps over their M4 supply pins, joined to the top's M6.
define_pdn_grid -name kernel -macro -cells fakeram7_64x256 -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid kernel -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid kernel -layers {M4 M5}
add_pdn_connect -grid kernel -layers {M5 M6}
