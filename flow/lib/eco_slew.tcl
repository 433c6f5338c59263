# Slew ECO on a routed database: upsize drivers in place, reroute their nets
#
# The ECO round (eco.tcl) repairs slew on its opening extraction, then takes
# up every wire and routes the block again; a long net can come back longer
# than it was repaired for. This stage reads the round's database with the
# round's closing extraction (the SPEF written from the same database),
# finds every net with a pin slower than DPD_SLEW_TARGET, and gives its
# driver the smallest equivalent cell of the same family and threshold that
# brings the net under the target. Only the resized cells move (every other
# cell is LOCKED while they are legalized), only the nets on their pins lose
# their wires, and the router routes those nets alone around the wires that
# stay. Every step prints an "eco_slew:" line; the stage fails on an illegal
# placement, a routing violation or an unrouted net.
#
# The database is written before any extraction of this session: an
# extraction drops the router's patch rectangles from the wires in memory
# (see eco.tcl).

foreach name {DPD_DB_IN DPD_DB_OUT DPD_SPEF_IN DPD_SDC DPD_SLOW_LIBS DPD_RCX_RULES
              DPD_PLATFORM_DIR DPD_FILL_CELLS DPD_DONT_USE DPD_REPORT DPD_SLEW_TARGET} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco_slew: FAIL $name is not set"
    exit 1
  }
}
foreach path [concat $::env(DPD_DB_IN) $::env(DPD_SPEF_IN) $::env(DPD_SDC) $::env(DPD_SLOW_LIBS) \
                $::env(DPD_RCX_RULES)] {
  if {![file exists $path]} {
    puts "eco_slew: FAIL missing $path"
    exit 1
  }
}
file mkdir $::env(DPD_REPORT)
set target $::env(DPD_SLEW_TARGET)

# The slow corner alone: the library's slew limit binds there.
foreach lib $::env(DPD_SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(DPD_DB_IN)
set ::clock_tree_built 1
read_sdc $::env(DPD_SDC)
source $::env(DPD_PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(DPD_SPEF_IN)
set block [ord::get_db_block]
puts "eco_slew: read [file tail $::env(DPD_DB_IN)] and [file tail $::env(DPD_SPEF_IN)],\
  [llength [$block getInsts]] instances"

proc dpd_summary {when} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "eco_slew: %s: setup WNS %.2f ps, hold WNS %.2f ps (slow corner), %d slew and %d capacitance violations" \
    $when $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  report_check_types -max_slew -max_capacitance -violators > [file join $::env(DPD_REPORT) $when.electrical.rpt]
  report_checks -path_delay max -group_path_count 5 -format end > [file join $::env(DPD_REPORT) $when.max.rpt]
}

# Worst slew (ps) over the pins of a net.
proc dpd_net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Signal nets with a pin over the target, driven by one standard cell. Clock
# nets are the tree's and stay as built.
proc dpd_slow_nets {target} {
  set found {}
  foreach net [get_nets -hierarchical *] {
    set dbnet [sta::sta_to_db_net $net]
    if {[$dbnet getSigType] ne "SIGNAL" || [$dbnet isSpecial]} {
      continue
    }
    if {[dpd_net_slew $net] <= $target} {
      continue
    }
    lappend found $net
  }
  return $found
}

dpd_summary before

# Candidates of a driver: equivalent cells of the same family (the name up
# to its drive strength) and the same threshold flavour, not on the flow's
# dont-use list, larger than the cell that stands, smallest first.
proc dpd_candidates {lib_cell} {
  set name [get_property $lib_cell name]
  if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} $name -> family flavour]} {
    return {}
  }
  set area [get_property $lib_cell area]
  set found {}
  foreach cell [get_lib_cells */${family}x*${flavour}] {
    set other [get_property $cell name]
    if {![regexp "^${family}x\[0-9p\]+f?${flavour}\$" $other]} {
      continue
    }
    set banned 0
    foreach pattern $::env(DPD_DONT_USE) {
      if {[string match $pattern $other]} {
        set banned 1
      }
    }
    if {$banned || ![sta::equiv_cells $lib_cell $cell] || [get_property $cell area] <= $area} {
      continue
    }
    lappend found [list [get_property $cell area] $cell]
  }
  set sorted {}
  foreach pair [lsort -real -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

remove_fillers
set resized {}
foreach net [dpd_slow_nets $target] {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    puts "eco_slew: net [get_full_name $net] has [llength $drivers] cell drivers, left as it is"
    continue
  }
  set inst [get_cells -of_objects $drivers]
  set old [get_lib_cells -of_objects $inst]
  set old_name [get_property $old name]
  set start [dpd_net_slew $net]
  set chosen ""
  foreach cell [dpd_candidates $old] {
    replace_cell $inst $cell
    set chosen [get_property $cell name]
    if {[dpd_net_slew $net] <= $target} {
      break
    }
  }
  if {$chosen eq ""} {
    puts [format "eco_slew: net %s at %.1f ps: no larger equivalent of %s" [get_full_name $net] $start $old_name]
    continue
  }
  puts [format "eco_slew: net %s: %s %s -> %s, worst pin %.1f -> %.1f ps" [get_full_name $net] \
    [get_full_name $inst] $old_name $chosen $start [dpd_net_slew $net]]
  lappend resized [sta::sta_to_db_inst $inst]
}
dpd_summary resized

if {[llength $resized] == 0} {
  file copy -force $::env(DPD_DB_IN) $::env(DPD_DB_OUT)
  puts "eco_slew: no net over $target ps, so [file tail $::env(DPD_DB_IN)] is copied to [file tail $::env(DPD_DB_OUT)]"
  exit 0
}

# Legalize the resized cells with every other cell locked.
set kept {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $resized $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
  puts "eco_slew: FAIL placement is not legal: $message"
  exit 1
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
    lappend moved $inst
  }
}
puts "eco_slew: [llength $resized] cells resized, [llength $moved] cells moved in legalization"
foreach inst $moved {
  if {[lsearch -exact $resized $inst] < 0} {
    puts "eco_slew: FAIL [$inst getName] moved though it was locked"
    exit 1
  }
}

# Route the nets on the resized cells' pins again, alone.
global_route -start_incremental
set rerouted {}
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [lsearch -exact $rerouted $net] >= 0} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $net
  }
}
puts "eco_slew: wires of [llength $rerouted] nets taken up"
global_route -end_incremental -congestion_report_file [file join $::env(DPD_REPORT) congestion.rpt]

set drc_report [file join $::env(DPD_REPORT) route_drc.rpt]
file delete -force $drc_report
if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
  puts "eco_slew: FAIL detailed_route stopped: $message"
  exit 1
}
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
puts "eco_slew: detailed route ends with $violations violations"
if {$violations > 0} {
  puts "eco_slew: FAIL routing violations remain, see $drc_report"
  exit 1
}
if {![design_is_routed]} {
  puts "eco_slew: FAIL unrouted nets remain"
  exit 1
}

filler_placement $::env(DPD_FILL_CELLS)
global_connect
if {[catch {check_placement -verbose} message]} {
  puts "eco_slew: FAIL placement is not legal after fill: $message"
  exit 1
}
write_db $::env(DPD_DB_OUT)
puts "eco_slew: wrote [file tail $::env(DPD_DB_OUT)]"

# figures on the new wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(DPD_RCX_RULES)
set spef [file join $::env(DPD_REPORT) after.spef]
write_spef $spef
read_spef $spef
dpd_summary after
