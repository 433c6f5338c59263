# Handoff parasitics reader

# Read a SPEF with the divider that its header names. The handoff SPEF marks
# it as | where flat names hold slashes.
proc read_handoff_spef {spef args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /
}

# Stop on a driver that the SPEF leaves unannotated. A driver with no load
# has no wire to extract, such as a clock tree's dummy load (clkload*), the
# east tile's hop outputs or an unread input, and is only counted.
proc require_annotation {label} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    puts $text
    puts "handoff: FAIL $label, no annotation report"
    exit 1
  }
  set block [ord::get_db_block]
  set unloaded 0
  set missing {}
  foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    if {[regexp {^(.*)/([^/]+)$} $name -> instance terminal]} {
      set net [[[$block findInst $instance] findITerm $terminal] getNet]
    } else {
      set net [[$block findBTerm $name] getNet]
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      incr unloaded
    } else {
      lappend missing $name
    }
  }
  puts "handoff: $label, $count unannotated drivers, $unloaded of them without a load"
  if {[llength $missing] > 0 || $unloaded != $count} {
    puts "handoff: FAIL $label, unannotated: [lrange $missing 0 9]"
    exit 1
  }
}
