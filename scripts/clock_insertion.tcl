# Clock insertion delay of the routed top at one corner
#
# Reads the top's netlist over the tile's timing view, the extraction of
# that corner and a mode's constraints, and prints the clock arrival,
# midway between early and late, at each group of clock pins: the top's
# registers, the SRAMs, the tiles' clock pins and the sequencer's clock
# gate. The constraints source the sign-off helpers (clock_arrival),
# which give the arrivals. Run by scripts/clock_insertion.sh.

foreach name {CI_LIBS CI_NETLIST CI_SPEF CI_SDC CI_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock-insertion: FAIL $name is not set"
    exit 1
  }
}
foreach lib $::env(CI_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CI_NETLIST)
link_design dpd_top
read_spef $::env(CI_SPEF)
read_sdc $::env(CI_SDC)
set_propagated_clock [all_clocks]
if {[info commands ::clock_arrival::latencies] eq ""} {
  puts "clock-insertion: FAIL the constraints did not load the clock_arrival helpers"
  exit 1
}
set corner $::env(CI_CORNER)

proc report_group {name values} {
  if {[llength $values] == 0} {
    puts "clock-insertion: FAIL $name: no pin found"
    exit 1
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "clock-insertion: %s: %d pins, mean %.1f ps (%.1f to %.1f)" \
    $name [llength $values] $mean [lindex $sorted 0] [lindex $sorted end]]
}

set latencies [::clock_arrival::latencies]
foreach clock {clk reg_clk} {
  set groups [dict create registers {} srams {} tiles {}]
  dict for {pin corners} [dict get $latencies $clock] {
    set ps [expr {[lindex [dict values $corners] 0] * 1e12}]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell eq "dpd_tile"} {
      dict lappend groups tiles $ps
    } elseif {[string match fakeram* $cell]} {
      dict lappend groups srams $ps
    } else {
      dict lappend groups registers $ps
    }
  }
  report_group "$corner $clock top registers" [dict get $groups registers]
  if {$clock eq "clk"} {
    report_group "$corner $clock SRAM clock pins" [dict get $groups srams]
    report_group "$corner $clock tile clock pins" [dict get $groups tiles]
  }
}
set vertex [lindex [[get_pins u_sequencer_gate.u_icg/CLK] vertices] 0]
set gate [::clock_arrival::at_vertex $vertex rise]
if {![dict exists $gate clk]} {
  puts "clock-insertion: FAIL no clk arrival at the sequencer's clock gate"
  exit 1
}
puts [format "clock-insertion: %s clk sequencer clock gate: %.1f ps" $corner \
  [expr {[lindex [dict values [dict get $gate clk]] 0] * 1e12}]]
