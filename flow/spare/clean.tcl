# Spare stage clean-up route

source [file join [file dirname [info script]] .. eco common.tcl]
source [file join [file dirname [info script]] markers.tcl]
foreach name {SPARE_DB_IN SPARE_DB_OUT SPARE_LAYERS SPARE_DRC SPARE_NO_ACCESS SPARE_ROUTED SPARE_KEEP SPARE_LET_GO SPARE_LAST_TRY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    eco_fail "$name is not set"
  }
}
read_db $::env(SPARE_DB_IN)
set block [ord::get_db_block]
if {$::env(SPARE_KEEP) ni {clock untouched}} {
  eco_fail "SPARE_KEEP is $::env(SPARE_KEEP), not clock or untouched"
}

# The nets that the stage routed: the spare nets, the nets over the spares'
# own metal and the held nets that the route let go.
set routed [dict create]
foreach file $::env(SPARE_ROUTED) {
  if {![file exists $file]} {
    eco_fail "missing $file"
  }
  set handle [open $file]
  foreach name [split [string trim [read $handle]] \n] {
    if {$name ne ""} {
      dict set routed $name 1
    }
  }
  close $handle
}
if {[dict size $routed] == 0} {
  eco_fail "no routed nets listed in $::env(SPARE_ROUTED)"
}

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
    dict set routed [$net getName] 1
    puts "eco: [$net getName] routed again for pin $pin"
  }
  close $handle
}

# The router keeps no spacing to the corners and line ends of special
# wiring as it does to regular wires, so one pass over the whole block,
# with every net regular again, repairs what the held route left. It rips
# up the nets of the violations that it finds, and the nets of the new
# violations that its own repairs make, so on the top of run sp3 it moved
# the root net of the sequencer's clock onto a detour through M2 (5 ps of
# its latency, flat hold at FF then missed by 1.7 ps). The router rips up
# no net without guides: the nets to keep (the clock nets, or every net
# that the stage did not route) give up their guides for the pass and get
# them back after. They stay regular wiring, so the router keeps every
# rule to them, and repairs a violation by moving the other net. A kept net
# that takes part in a violation which the router can't mend so (next to a
# spare's pin, say) is let go in a try of its own: a first try stops after
# a few iterations, lists the kept nets of the violations that remain, and
# the stage runs a last try on its result with those nets free.
set let_go [dict create]
if {[file exists $::env(SPARE_LET_GO)]} {
  set handle [open $::env(SPARE_LET_GO)]
  foreach name [split [string trim [read $handle]] \n] {
    if {$name ne ""} {
      dict set let_go $name 1
    }
  }
  close $handle
}
set kept [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $routed [$net getName]]
      || [dict exists $let_go [$net getName]]} {
    continue
  }
  if {$::env(SPARE_KEEP) eq "clock" && [$net getSigType] ne "CLOCK"} {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isJumper] [$guide isConnectedToTerm]]
  }
  dict set kept [$net getName] $guides
  $net clearGuides
}
puts "eco: [dict size $kept] nets kept from the clean-up ($::env(SPARE_KEEP)), [dict size $routed] routed by the stage,\
  [dict size $let_go] let go"
set last [expr {$::env(SPARE_LAST_TRY) eq "1"}]
# Only the stage's own violations are the pass's to mend (below), and on the
# top of sp3 they were gone after six iterations; the router would go on for
# up to 64 against the ones that it may not mend.
set iterations [expr {$last ? 12 : 8}]
lassign $::env(SPARE_LAYERS) bottom clock_bottom top
set_routing_layers -signal $bottom-$top -clock $clock_bottom-$top
file delete -force $::env(SPARE_DRC)
if {[catch {detailed_route -no_pin_access -output_drc $::env(SPARE_DRC) -droute_end_iter $iterations -verbose 1} message]} {
  eco_fail "detailed_route stopped: $message"
}

# The violations that remain, by owner (markers.tcl)
if {[catch {spare_markers $::env(SPARE_DRC) $kept $block} result]} {
  eco_fail $result
}
lassign $result own left stuck
set left_file [file join [file dirname $::env(SPARE_DRC)] clean_left.tsv]
set handle [open $left_file w]
foreach marker $left {
  puts $handle [join $marker \t]
}
close $handle
puts "eco: clean-up route ends with [expr {[llength $own] + [llength $left]}] violations: [llength $own] of the stage,\
  [llength $left] among kept nets, supply wiring and start cells only (left, in [file tail $left_file]);\
  [llength $stuck] kept nets in the stage's"
dict for {name guides} $kept {
  set net [$block findNet $name]
  foreach entry $guides {
    lassign $entry layer via_layer box congested jumper at_term
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $at_term
  }
}
puts "eco: guides of [dict size $kept] kept nets restored"
if {[llength $own] > 0 && $last} {
  eco_fail "[llength $own] violations of the stage remain, see $::env(SPARE_DRC)"
}
# A clock net is never let go (see route.py).
set stuck_clocks {}
foreach name $stuck {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    lappend stuck_clocks $name
  }
}
if {[llength $own] > 0 && [llength $stuck_clocks] > 0} {
  eco_fail "kept clock nets in violations of the stage, which the stage does not let go: [lsort $stuck_clocks]"
}
write_db $::env(SPARE_DB_OUT)
puts "eco: wrote [file tail $::env(SPARE_DB_OUT)]"
if {[llength $own] > 0} {
  set handle [open $::env(SPARE_LET_GO) a]
  foreach name [lsort $stuck] {
    puts $handle $name
  }
  close $handle
  puts "eco: [llength $stuck] kept nets let go for the last try: [lsort $stuck]"
  exit 3
}
