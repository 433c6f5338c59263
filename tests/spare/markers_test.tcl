# Test of the spare stage's sorting of the router's violations (markers.tcl)
#
# left.rpt is the router's report of trial x3 (the clean-up's first try on
# the routed top of sp3, with every net that the stage did not route kept):
# its 11 violations lie among kept nets and the supply wiring only. In
# stage.rpt every violation has a part of the stage's (a tie net, a spare, no
# source, a net that the stage routed), so a last try must fail on it.
# unparsed.rpt has a line that the sorter does not know, and none.rpt is
# missing.

set here [file dirname [file normalize [info script]]]
source [file join $here .. .. flow spare markers.tcl]

# A block that knows only the supply nets, which are special
proc test_block {method name} {
  if {$method ne "findNet"} {
    error "unexpected $method"
  }
  return [expr {$name in {VDD VSS} ? "test_supply" : "NULL"}]
}
proc test_supply {method} {
  return [expr {$method eq "isSpecial"}]
}

set kept [dict create]
foreach name {clknet_0_clk clknet_0_clk_regs clknet_0_reg_clk clknet_0_sequencer_clk clock_route_align_05335
  clock_route_align_15336 delaynet_2_clk net2923 u_pattern_a0.read_data\[38\]} {
  dict set kept $name {}
}

set failed 0
proc expect {label got wanted} {
  if {$got eq $wanted} {
    puts "spare-markers: $label: $got"
  } else {
    puts "spare-markers: FAIL $label: $got, wanted $wanted"
    set ::failed 1
  }
}

lassign [spare_markers [file join $here left.rpt] $kept test_block] own left stuck
expect "x3 report, violations of the stage" [llength $own] 0
expect "x3 report, violations left" [llength $left] 11
expect "x3 report, kept nets to let go" [llength $stuck] 0

lassign [spare_markers [file join $here stage.rpt] $kept test_block] own left stuck
expect "bad report, violations of the stage" [llength $own] 4
expect "bad report, violations left" [llength $left] 0
expect "bad report, kept nets to let go" [lsort $stuck] [lsort {clknet_0_clk u_pattern_a0.read_data[38]}]

expect "unparsed line stops the sort" [catch {spare_markers [file join $here unparsed.rpt] $kept test_block}] 1
expect "missing report stops the sort" [catch {spare_markers [file join $here none.rpt] $kept test_block}] 1

if {$failed} {
  puts "spare-markers: FAIL"
  exit 1
}
puts "spare-markers: passed"
exit 0
