# dpd_top placement pictures

read_db $::env(DPD_DB)

# cells and macros, without wires and the power grid
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
  lappend options -display_option [list $control false]
}

# whole die, then the west zone up to tile 1
save_image -resolution 0.5 {*}$options $::env(DPD_IMAGE)
puts "image: $::env(DPD_IMAGE)"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [$block findInst u_tile1]
set east [expr {double([[$tile getBBox] xMin]) / $dbu}]
set north [expr {double([[$block getDieArea] yMax]) / $dbu}]
set west_image [file rootname $::env(DPD_IMAGE)]_west.png
save_image -area [list 0 0 $east $north] -resolution 0.15 {*}$options $west_image
puts "image: $west_image"
