# Standard-cell power of one activity window

proc say {message} {
  puts "own-power: $message"
  flush stdout
}

foreach lib $::env(OWN_LIBS) {
  read_liberty $lib
}
read_verilog $::env(OWN_TILE_NETLIST)
read_verilog $::env(OWN_TOP_NETLIST)
link_design dpd_top
set ::dpd_top_mode func
read_sdc $::env(OWN_SDC)

read_saif -scope own_power_tb/bench/dut $::env(OWN_SAIF)
report_activity_annotation
report_power

# Standard cells are everything but the macro group, which holds the SRAMs
set groups [sta::design_power [sta::cmd_scene]]
if {[llength $groups] != 24} {
  puts "own-power: FAIL design_power gave [llength $groups] figures, not 24"
  exit 1
}
set total [lindex $groups 3]
set macros [lindex $groups 19]
say [format "window %s: total %.4f mW, SRAMs %.4f mW, standard cells %.4f mW" $::env(OWN_WINDOW) \
  [expr {$total * 1e3}] [expr {$macros * 1e3}] [expr {($total - $macros) * 1e3}]]
puts "POWER [expr {$total - $macros}]"
exit 0
