# Handoff mode constraints

foreach name {HANDOFF_DB HANDOFF_CORNERS HANDOFF_MODE_SDC HANDOFF_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff: $name is not set"
    exit 1
  }
}
source [file join [file dirname [info script]] parasitics.tcl]

# Load every corner at once, so that the port budgets' reference pin is the
# register nearest the mean clock arrival at all three. Sign-off picks one
# for each corner, which moved the tile's hold at FF by 0.06 ps on run t12.
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
suppress_message STA 1212
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_DB)
set design [[ord::get_db_block] getName]
puts "handoff: $design, [file tail $::env(HANDOFF_MODE_SDC)] on [file tail $::env(HANDOFF_DB)]"
foreach corner $corners {
  read_handoff_spef $::env(HANDOFF_SPEF_$corner) -corner $corner
}
require_annotation $design

# mode constraints
set ::clock_tree_built 1
source $::env(HANDOFF_MODE_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# Record the slack for the check that reads the written file again.
foreach corner $corners {
  foreach side {max min} {
    set slack [sta::worst_slack_scene [sta::find_scene $corner] $side]
    puts [format "handoff: slack %s %s %.2f" $corner $side [sta::time_sta_ui $slack]]
  }
}

write_sdc -no_timestamp $::env(HANDOFF_SDC)
puts "handoff: wrote [file tail $::env(HANDOFF_SDC)]"
