# dpd_tile after global placement

# lift the fences
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "place: fences lifted"

# stitch the chains on the placed flops
source [file join [file dirname [info script]] .. lib scan_stitch.tcl]

# join the port buffers and chain wiring to the supplies
global_connect
