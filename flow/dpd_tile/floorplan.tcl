# dpd_tile pins

source [file join [file dirname [info script]] .. lib pins.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set clearance 2.0

# west inputs, north to south
set west [concat \
  rst_n_in \
  [dpd_bus ctl_in 0 6] \
  [dpd_bus sym_in 0 207] \
  [dpd_bus kern_in 0 63] \
  scan_en \
  [dpd_bus scan_in 0 7] \
  [dpd_bus tile_index 0 2]]

# East outputs take the slot of the input that feeds the next tile, so each
# hop crosses the channel straight. The top 24 symbol slots, scan_en and
# tile_index have no partner.
set east [concat \
  rst_n_out \
  [dpd_bus ctl_out 0 6] \
  [dpd_bus sym_out 0 183] \
  [dpd_gap 24] \
  [dpd_bus kern_out 0 63] \
  [dpd_gap 1] \
  [dpd_bus scan_out 0 7] \
  [dpd_gap 3]]

if {[llength $west] != [llength $east]} {
  utl::error FLW 912 "pins: west and east slot lists differ"
}

# place both edges on one slot grid
set slots [llength $west]
set step [dpd_slot_pitch M4 [expr {$height - 2 * $clearance}] $slots]
set first [expr {($height + ($slots - 1) * $step) / 2}]
puts "pins: $slots west and east slots, pitch $step um"
dpd_place_edge west M4 $west $first $step
dpd_place_edge east M4 $east $first $step

# DAC codes along the south edge, phase 0 at the west
set dac [dpd_bus dac_code 0 95]
set step [dpd_slot_pitch M3 [expr {$width - 2 * $clearance}] [llength $dac]]
set first [expr {($width - ([llength $dac] - 1) * $step) / 2}]
dpd_place_edge south M3 $dac $first $step

# clock at the middle of the north edge
dpd_place_edge north M5 clk [expr {$width / 2}] 0
