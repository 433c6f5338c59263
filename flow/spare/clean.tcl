# Spare stage clean-up route

source [file join [file dirname [info script]] .. eco common.tcl]
foreach name {SPARE_DB_IN SPARE_DB_OUT SPARE_LAYERS SPARE_DRC SPARE_NO_ACCESS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    eco_fail "$name is not set"
  }
}
read_db $::env(SPARE_DB_IN)
set block [ord::get_db_block]

# A pin that the router found without an access point in an earlier try
# stops it again, on a net that the stage never touched. That net's wire is
# taken up, so that the router reaches the pin afresh.
if {[file exists $::env(SPARE_NO_ACCESS)]} {
  set handle [open $::env(SPARE_NO_ACCESS)]
  foreach pin [split [string trim [read $handle]] \n] {
    regexp {^(.*)/([^/]+)$} $pin -> instance terminal
    set inst [$block findInst $instance]
    if {$inst eq "NULL" || [$inst findITerm $terminal] eq "NULL" || [[$inst findITerm $terminal] getNet] eq "NULL"} {
      eco_fail "no net on pin $pin"
    }
    set net [[$inst findITerm $terminal] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: [$net getName] routed again for pin $pin"
  }
  close $handle
}

# The router keeps no spacing to the corners and line ends of special
# wiring as it does to regular wires, so one pass over the whole block,
# with every net regular again, repairs what the held route left. It moves
# only the nets of the violations that it finds.
lassign $::env(SPARE_LAYERS) bottom clock_bottom top
set_routing_layers -signal $bottom-$top -clock $clock_bottom-$top
file delete -force $::env(SPARE_DRC)
if {[catch {detailed_route -no_pin_access -output_drc $::env(SPARE_DRC) -verbose 1} message]} {
  eco_fail "detailed_route stopped: $message"
}
set violations 0
if {[file exists $::env(SPARE_DRC)]} {
  set handle [open $::env(SPARE_DRC)]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $handle
}
puts "eco: clean-up route ends with $violations violations"
if {$violations > 0} {
  eco_fail "routing violations remain, see $::env(SPARE_DRC)"
}
write_db $::env(SPARE_DB_OUT)
puts "eco: wrote [file tail $::env(SPARE_DB_OUT)]"
