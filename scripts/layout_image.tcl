# Picture of a routed block for runs/: cells, macros and signal and clock
# wires, without the power grid. It writes the PNG of runs/layout_*.png.
#
# usage: DPD_DB=block.odb DPD_IMAGE=out.png DPD_RESOLUTION=um_per_pixel \
#          QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit layout_image.tcl
foreach name {DPD_DB DPD_IMAGE DPD_RESOLUTION} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "image: $name is not set"
    exit 1
  }
}
read_db $::env(DPD_DB)
set options {}
foreach control {Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image -resolution $::env(DPD_RESOLUTION) {*}$options $::env(DPD_IMAGE)
puts "image: $::env(DPD_IMAGE) from [file tail $::env(DPD_DB)]"
