# Incremental route of listed nets

foreach name {ECO_DB_IN ECO_DB_OUT ECO_NETS ECO_START_CELLS ECO_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco: FAIL $name is not set"
    exit 1
  }
}
source [file join [file dirname [info script]] common.tcl]

read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set handle [open $::env(ECO_NETS)]
set names [lsearch -all -inline -not [split [read $handle] \n] {}]
close $handle
puts "eco: read [file tail $::env(ECO_DB_IN)], [llength $names] nets to route"

# Take up each net's wire and mark it for the incremental global route by
# taking a pin off and putting it back.
global_route -start_incremental
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    eco_fail "no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
if {[llength $names]} {
  global_route -end_incremental -congestion_report_file [file join $::env(ECO_REPORT) repair_congestion.rpt]
  eco_detailed_route [file join $::env(ECO_REPORT) repair_drc.rpt]
}

global_connect
if {[catch {check_placement -verbose} message]} {
  puts "eco: FAIL placement is not legal: $message"
  exit 1
}

# start cells where they stood
set start [dict create]
set handle [open $::env(ECO_START_CELLS)]
foreach line [split [read $handle] \n] {
  if {$line ne ""} {
    set fields [split $line \t]
    dict set start [lindex $fields 0] [list [lindex $fields 1] [lrange $fields 2 3] [lindex $fields 4]]
  }
}
close $handle
eco_check_moved $start $block

write_db $::env(ECO_DB_OUT)
puts "eco: wrote [file tail $::env(ECO_DB_OUT)]"
