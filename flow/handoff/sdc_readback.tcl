# Handoff constraints read back

foreach name {HANDOFF_DB HANDOFF_CORNER HANDOFF_LIBS HANDOFF_SPEF HANDOFF_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff: $name is not set"
    exit 1
  }
}
source [file join [file dirname [info script]] parasitics.tcl]
set corner $::env(HANDOFF_CORNER)

# The written file alone, with no helper and no other constraint file, must
# give the slack that the mode's own constraints gave.
define_corners $corner
suppress_message STA 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(HANDOFF_DB)
read_handoff_spef $::env(HANDOFF_SPEF) -corner $corner
read_sdc $::env(HANDOFF_SDC)
puts "handoff: read [file tail $::env(HANDOFF_SDC)] on [[ord::get_db_block] getName] at the $corner corner"

foreach side {max min} {
  set slack [sta::worst_slack_scene [sta::find_scene $corner] $side]
  puts [format "handoff: slack %s %s %.2f" $corner $side [sta::time_sta_ui $slack]]
}
