# Endpoint slack at one corner

foreach name {ECO_DB ECO_SDC ECO_LIBS ECO_SPEF ECO_PLATFORM_DIR ECO_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco_report: FAIL $name is not set"
    exit 1
  }
}
source [file join [file dirname [info script]] .. handoff parasitics.tcl]

# One corner a session, as sign-off times them.
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(ECO_PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_handoff_spef $::env(ECO_SPEF)
require_annotation [file tail $::env(ECO_DB)]
set block [ord::get_db_block]

# every data input of a register, clock gate or macro, and every output
# port; a clock pin carries the launch, not an endpoint
set handle [open $::env(ECO_TABLE) w]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(SDF|DFF|ICG)} [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {CLK clk}} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      puts "eco_report: FAIL no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
      exit 1
    }
    puts $handle "[get_full_name $pin]\t[get_property $pin slack_max]\t[get_property $pin slack_min]"
    incr count
  }
}
foreach port [all_outputs] {
  puts $handle "[get_full_name $port]\t[get_property $port slack_max]\t[get_property $port slack_min]"
  incr count
}

# paths from the watched inputs
set watched [expr {[info exists ::env(ECO_WATCH)] ? $::env(ECO_WATCH) : "trig_in"}]
foreach port $watched {
  foreach delay {max min} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1]
    set slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "INF"}]
    puts $handle "from:$port:$delay\t$slack\t$slack"
  }
}
puts $handle "design:worst\t[expr {[sta::worst_slack_cmd max] * 1e12}]\t[expr {[sta::worst_slack_cmd min] * 1e12}]"
close $handle
puts "eco_report: $count endpoints of [file tail $::env(ECO_DB)] to [file tail $::env(ECO_TABLE)]"
