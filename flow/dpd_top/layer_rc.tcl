# dpd_top final report preparation: resistance of M8 and M9, and names

# The platform gives M8 and M9 no resistance, which stops the flow's own drop
# analysis (PSM-0021). Take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Scan stitching named the buffers and nets of the top's own scan ports after
# the ports, brackets included (scan_out[8]_port_buffer). The netlist writes
# them as escaped names, and sign-off's power and drop analysis of run p6
# could not find their pins in the extracted parasitics ("instance
# scan_out\[8\]_port_buffer:A not found"), nor its parasitics check the
# nets on them. They are renamed here, brackets to underscores, before the
# final netlist, DEF, SPEF and GDS are written; no cell or wire changes.
set renamed 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *_port_buffer $name] && [regexp {[][]} $name]} {
    $inst rename [string map {[ _ ] _} $name]
    incr renamed
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match *_port_net $name] && [regexp {[][]} $name]} {
    $net rename [string map {[ _ ] _} $name]
    incr renamed
  }
}
puts "final: $renamed port buffer instances and nets renamed without brackets"
