# Timing and electrical ECO on a routed database
#
# One round on the detailed-routed block: extract the routed wires, repair
# slew and capacitance, then setup and hold, move only the new and resized
# cells, route the block again, fill, write it, and report the figures
# before and after from a fresh extraction. Every step prints an "eco:"
# line, and the round fails on a routing violation, an unrouted net or an
# illegal placement.
#
# extract_parasitics rewrites every net's wire in memory without its patch
# rectangles (the detailed router's minimum-area patches): the flow's routed
# tile had 72,425 of them on M2 to M5, and after extract_parasitics none
# (read with odb's wire decoder). A database written after an extraction
# therefore breaks the minimum-area rule wherever a patch stood. So the round
# writes its database before the closing extraction, takes up every wire that
# the opening extraction touched, and with nothing to repair copies its input.

# inputs
foreach name {DPD_DB_IN DPD_DB_OUT DPD_SDC DPD_SLOW_LIBS DPD_FAST_LIBS DPD_RCX_RULES
              DPD_PLATFORM_DIR DPD_FILL_CELLS DPD_DONT_USE DPD_REPORT
              DPD_SETUP_MARGIN DPD_HOLD_MARGIN DPD_SLEW_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco: FAIL $name is not set"
    exit 1
  }
}
foreach path [concat $::env(DPD_DB_IN) $::env(DPD_SDC) $::env(DPD_SLOW_LIBS) $::env(DPD_FAST_LIBS) \
                $::env(DPD_RCX_RULES)] {
  if {![file exists $path]} {
    puts "eco: FAIL missing $path"
    exit 1
  }
}
file mkdir $::env(DPD_REPORT)

# load at both corners, with the flow's SDC on the built tree
define_corners slow fast
foreach lib $::env(DPD_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(DPD_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DPD_DB_IN)
set ::clock_tree_built 1
read_sdc $::env(DPD_SDC)
source $::env(DPD_PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DPD_DONT_USE)
set block [ord::get_db_block]
puts "eco: read [file tail $::env(DPD_DB_IN)], [llength [$block getInsts]] instances"

# Parasitics of the routed wires. Nets that the round changes are estimated
# from the incremental global route until the next extraction.
proc dpd_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(DPD_RCX_RULES)
  set spef [file join $::env(DPD_REPORT) $name.spef]
  write_spef $spef
  read_spef $spef
}

proc dpd_report {when} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts [format "eco: %s: setup WNS %.2f ps, TNS %.1f ps, hold WNS %.2f ps, %d slew and %d capacitance violations" \
    $when $setup $tns $hold $slew $cap]
  report_checks -path_delay max -group_path_count 5 -format end > [file join $::env(DPD_REPORT) $when.max.rpt]
  report_checks -path_delay min -group_path_count 5 -format end > [file join $::env(DPD_REPORT) $when.min.rpt]
  report_checks -path_delay max -fields {slew cap fanout} > [file join $::env(DPD_REPORT) $when.worst_max.rpt]
  report_check_types -max_slew -max_capacitance -violators > [file join $::env(DPD_REPORT) $when.electrical.rpt]
}

# Each port must keep one net under its own name, or the written netlist
# joins two nets through the port's name; each output port needs one driver.
proc dpd_check_ports {} {
  set block [ord::get_db_block]
  set failures 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set named [$block findNet [$bterm getName]]
    if {$named ne "NULL" && $named ne $net} {
      puts "eco: FAIL net [$named getName] has the name of port [$bterm getName], which is on [$net getName]"
      incr failures
    }
    if {[$bterm getIoType] eq "OUTPUT" && $net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      set drivers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          incr drivers
        }
      }
      if {$drivers != 1} {
        puts "eco: FAIL output port [$bterm getName] has $drivers drivers"
        incr failures
      }
    }
  }
  if {$failures} {
    exit 1
  }
  puts "eco: every port has its own net, and every output port one driver"
}

dpd_extract before
dpd_report before
set extracted_setup [expr {[sta::worst_slack_cmd max] * 1e12}]

# Cells as they stand, to find what the repair adds, resizes or moves
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers

# The detailed router takes the guides of every net from the global route
# in memory and routes every net; wires left in place then stand in its way
# (a first round that kept the untouched nets' wires reached a million
# violations in its first pass). So every signal wire is taken up, and the
# whole block is routed globally again, with the layers and adjustments
# kept in the database. The repair below then times a net that it creates
# or changes on that net's global route, and every other net on its
# extracted wire (parasitics source detailed_routing). Without the global
# route, the resizer found no estimate for a new net and used wire load
# models, which have no wire delay (EST-0027): run e2 repaired a rebuffered
# net of 75 loads to +25 ps that routed to -50 ps.
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: wires of $destroyed nets taken up for the global and detailed route"
global_route
global_route -start_incremental
est::set_parasitics_src detailed_routing
dpd_report global_route
if {abs([sta::worst_slack_cmd max] * 1e12 - $extracted_setup) > 0.01} {
  puts "eco: FAIL the global route replaced the extracted parasitics"
  exit 1
}

# Every output port gets a buffer of its own. Scan stitching joins a chain's
# last flop to its scan_out port, and where that flop also feeds logic the
# port hung on a functional net with no buffer between.
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set buffered_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1} {
    set driver [lindex $iterms 0]
    if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
  }
  # The port keeps its net, and so its name; the cell pins move to a new
  # net, which the buffer drives the port from.
  set name [$bterm getName]
  set index $buffered_ports
  set inst [odb::dbInst_create $block $port_master "port_buffer_$index"]
  set core_net [odb::dbNet_create $block "port_net_$index"]
  foreach iterm $iterms {
    $iterm connect $core_net
  }
  [$inst findITerm A] connect $core_net
  [$inst findITerm Y] connect $net
  # beside the port, inside the core; detailed placement legalizes it, and
  # global_connect joins its supplies at the end
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "eco: $name shared its net with [llength $iterms] cell pins, now behind port_buffer_$index"
  incr buffered_ports
}
puts "eco: $buffered_ports output ports given a buffer of their own"

# repairs: slew and capacitance first, then setup, then hold
repair_design -slew_margin $::env(DPD_SLEW_MARGIN) -cap_margin $::env(DPD_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(DPD_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(DPD_HOLD_MARGIN) -verbose

# Legalize the new and resized cells around cells that stay put.
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
  puts "eco: FAIL placement is not legal: $message"
  exit 1
}

# Count what the repair added, resized or moved.
set added_insts 0
set changed_insts 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added_insts
    incr changed_insts
    continue
  }
  lassign [dict get $before $name] master location orient
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr changed_insts
  }
}
puts "eco: $added_insts instances added, [expr {$changed_insts - $added_insts}] resized or moved"

# Fill, join the supplies, check and write the block.
proc dpd_finish {} {
  filler_placement $::env(DPD_FILL_CELLS)
  global_connect
  if {[catch {check_placement -verbose} message]} {
    puts "eco: FAIL placement is not legal after fill: $message"
    exit 1
  }
  dpd_check_ports
  write_db $::env(DPD_DB_OUT)
  puts "eco: wrote [file tail $::env(DPD_DB_OUT)]"
  dpd_extract after
  dpd_report after
}

# With nothing changed the routed block stands as it was read: its wires in
# memory have lost their patches to the opening extraction.
if {$changed_insts == 0} {
  file copy -force $::env(DPD_DB_IN) $::env(DPD_DB_OUT)
  puts "eco: nothing to repair, so [file tail $::env(DPD_DB_IN)] is copied to [file tail $::env(DPD_DB_OUT)]"
  exit 0
}

global_route -end_incremental -congestion_report_file [file join $::env(DPD_REPORT) congestion.rpt]

set drc_report [file join $::env(DPD_REPORT) route_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $handle
}
puts "eco: detailed route ends with $violations violations"
if {$violations > 0} {
  puts "eco: FAIL routing violations remain, see $drc_report"
  exit 1
}
if {![design_is_routed]} {
  puts "eco: FAIL unrouted nets remain"
  exit 1
}

dpd_finish
