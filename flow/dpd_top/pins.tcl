# dpd_top pins

source [file join [file dirname [info script]] .. lib pins.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set height [expr {double([$die dy]) / $dbu}]
set tile_x $::env(TOP_TILE_X)
set tile_y $::env(TOP_TILE_Y)
set tile_pitch $::env(TOP_TILE_PITCH)

# Pin centre of a tile port, in the tile's own frame.
proc dpd_tile_pin {name} {
  set master [[ord::get_db] findMaster dpd_tile]
  if {$master eq "NULL"} {
    utl::error FLW 931 "pins: no dpd_tile view loaded"
  }
  set box [[lindex [[$master findMTerm $name] getMPins] 0] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# West pin zone, north to south. The clocks and resets sit in the middle,
# between the APB inputs and outputs.
set west [concat \
  [lreverse [dpd_bus apb_paddr 0 15]] \
  apb_psel apb_penable apb_pwrite \
  [lreverse [dpd_bus apb_pwdata 0 31]] \
  [dpd_gap 2] \
  reg_clk reg_rst_n \
  [dpd_gap 2] \
  clk rst_n \
  [dpd_gap 2] \
  [lreverse [dpd_bus apb_prdata 0 31]] \
  apb_pready apb_pslverr \
  [dpd_gap 2] \
  trig_in trig_out [dpd_bus marker_out 0 1] \
  [dpd_gap 2] \
  scan_en [dpd_bus scan_in 0 9] [dpd_bus scan_out 8 9]]

# spread them over the middle half of the west edge
set slots [llength $west]
set step [dpd_slot_pitch M4 [expr {$height / 2}] $slots]
set first [expr {($height + ($slots - 1) * $step) / 2}]
puts "pins: $slots west slots, pitch $step um"
dpd_place_edge west M4 $west $first $step

# DAC codes drop straight from each tile, tile k's 96 codes under tile k.
set dac_first [lindex [dpd_tile_pin "dac_code\[0\]"] 0]
set dac_step [expr {([lindex [dpd_tile_pin "dac_code\[95\]"] 0] - $dac_first) / 95.0}]
for {set tile 0} {$tile < 8} {incr tile} {
  set origin [expr {$tile_x + $tile * $tile_pitch}]
  dpd_place_edge south M3 [dpd_bus dac_code [expr {96 * $tile}] [expr {96 * $tile + 95}]] \
    [expr {$origin + $dac_first}] $dac_step
}

# Tile-chain scan outputs leave level with tile 7's own.
set scan_first [lindex [dpd_tile_pin "scan_out\[0\]"] 1]
set scan_step [expr {($scan_first - [lindex [dpd_tile_pin "scan_out\[7\]"] 1]) / 7.0}]
dpd_place_edge east M4 [dpd_bus scan_out 0 7] [expr {$tile_y + $scan_first}] $scan_step

# Mark every pin firm. The flow runs its own pin placer again after global
# placement, and it moves any pin that is only placed.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
