# dpd_tile functional mode
set ::dpd_tile_mode func
source [file join [file dirname [info script]] dpd_tile.sdc]
