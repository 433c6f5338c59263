# dpd_tile scan shift mode
set ::dpd_tile_mode shift
source [file join [file dirname [info script]] dpd_tile.sdc]
