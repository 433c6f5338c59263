# Clock skew across the tile array

set ::own_tag own-skew
source [file join [file dirname [info script]] flat_load.tcl]

set limit_ps 100.0
set corner $::env(OWN_CORNER)

# Latency of every register clock pin, in ps
set latencies [dict get [::clock_arrival::latencies] clk]
set arrivals {}
set hops {}
dict for {pin corners} $latencies {
  set name [get_full_name $pin]
  if {![regexp {^(u_tile[0-7])/(.*)$} $name -> tile inside]} {
    continue
  }
  set seconds [lindex [dict values $corners] 0]
  set ps [expr {$seconds * 1e12}]
  dict lappend arrivals $tile $ps
  if {[string match *u_bus* $inside]} {
    dict lappend hops $tile $ps
  }
}
if {[dict size $arrivals] != 8} {
  die "clock latencies found in [dict size $arrivals] of 8 tiles"
}

# Spread over the whole array
set all {}
foreach tile [lsort [dict keys $arrivals]] {
  set values [lsort -real [dict get $arrivals $tile]]
  lappend all {*}$values
  say [format "%s %s: %d registers, clock arrival %.1f to %.1f ps" $corner $tile [llength $values] [lindex $values 0] [lindex $values end]]
}
set all [lsort -real $all]
set spread [expr {[lindex $all end] - [lindex $all 0]}]
say [format "%s array: %d registers, spread %.1f ps" $corner [llength $all] $spread]
set failed 0
if {$spread > $limit_ps} {
  say [format "FAIL %s array spread %.1f ps is over %.0f ps" $corner $spread $limit_ps]
  set failed 1
}

# Neighbours, between their hop registers
if {[dict size $hops] != 8} {
  die "hop registers (u_bus) found in [dict size $hops] of 8 tiles"
}
for {set index 0} {$index < 7} {incr index} {
  set west [lsort -real [dict get $hops u_tile$index]]
  set east [lsort -real [dict get $hops u_tile[expr {$index + 1}]]]
  set skew [expr {max([lindex $west end] - [lindex $east 0], [lindex $east end] - [lindex $west 0])}]
  say [format "%s hop u_tile%d to u_tile%d: %d and %d hop registers, skew %.1f ps" $corner $index [expr {$index + 1}] [llength $west] [llength $east] $skew]
  if {$skew > $limit_ps} {
    say [format "FAIL %s hop u_tile%d to u_tile%d skew %.1f ps is over %.0f ps" $corner $index [expr {$index + 1}] $skew $limit_ps]
    set failed 1
  }
}

if {$failed} {
  die "$corner skew"
}
say "$corner passed"
exit 0
