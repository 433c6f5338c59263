# Handoff timing view

foreach name {HANDOFF_DB HANDOFF_LIBS HANDOFF_SPEF HANDOFF_SDC HANDOFF_CORNER HANDOFF_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff: $name is not set"
    exit 1
  }
}
source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] .. lib view_limit.tcl]
set corner $::env(HANDOFF_CORNER)

# One corner a session. With several loaded, every view gets the slow
# corner's clock-to-output, which hides hold misses above the block.
suppress_message STA 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set design [[ord::get_db_block] getName]
puts "handoff: $design at the $corner corner from [file tail $::env(HANDOFF_DB)]"

# clocks only
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

read_handoff_spef $::env(HANDOFF_SPEF)
require_annotation "[file tail $::env(HANDOFF_SPEF)] on $design"

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_LIB)
view_transition_limit $::env(HANDOFF_LIB) 320
puts "handoff: wrote [file tail $::env(HANDOFF_LIB)]"
