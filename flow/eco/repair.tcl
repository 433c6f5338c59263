# Timing repair of the functional ECO

foreach name {ECO_DB_IN ECO_DB_OUT ECO_SDC ECO_SLOW_LIBS ECO_FAST_LIBS ECO_SPEF ECO_START_CELLS
              ECO_PLATFORM_DIR ECO_FILL_CELLS ECO_DONT_USE ECO_REPORT ECO_SETUP_MARGIN ECO_HOLD_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco: FAIL $name is not set"
    exit 1
  }
}
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. handoff parasitics.tcl]

# both corners on the extracted wires of the patched block
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_DB_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(ECO_PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Every net keeps its extracted wire. A net that the repair makes or
# changes has none and is timed without wire (EST-0027), since a placement
# estimate cannot stand beside the extraction (EST-0104). The closing
# extraction times them all.
read_handoff_spef $::env(ECO_SPEF) -corner slow
read_handoff_spef $::env(ECO_SPEF) -corner fast
set_dont_use $::env(ECO_DONT_USE)
set block [ord::get_db_block]
puts "eco: read [file tail $::env(ECO_DB_IN)] and [file tail $::env(ECO_SPEF)], [llength [$block getInsts]] instances"

proc eco_summary {when} {
  puts [format "eco: %s: setup WNS %.2f ps, hold WNS %.2f ps, %d slew and %d capacitance violations" $when \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
eco_summary "before repair"

# start cells
set start [dict create]
set handle [open $::env(ECO_START_CELLS)]
foreach line [split [read $handle] \n] {
  if {$line ne ""} {
    set fields [split $line \t]
    dict set start [lindex $fields 0] [list [lindex $fields 1] [lrange $fields 2 3] [lindex $fields 4]]
  }
}
close $handle
set before [eco_snapshot $block]
set fillers [eco_take_fill $block $::env(ECO_FILL_CELLS)]

# The patch's own cells are sized first, with every start cell dont_touch.
# The resizer cannot put a buffer in front of a dont_touch pin (RSZ-3006,
# RSZ-3009), so the buffering below runs with them free: it adds buffers,
# skips pin swaps, clones, removals and threshold swaps, and any size that
# it gives a start cell is undone after it. Slew and capacitance are
# repaired to the limit, since a margin reaches start nets just under it.
set protected 0
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    $inst setDoNotTouch 1
    incr protected
  }
}
puts "eco: $protected start cells dont_touch while the patch's cells are sized"
if {[catch {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup
} message]} {
  eco_fail "sizing stopped: $message"
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
eco_summary "after sizing, estimated"

# Port nets are dont_touch for the rest, so that no buffer lands on a port
# (a hold buffer on trig_in took 18 ps of its setup).
set port_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
    $net setDoNotTouch 1
    incr port_nets
  }
}
puts "eco: $port_nets port nets dont_touch"

# Slew and capacitance: the patch's drivers of nets over a limit take the
# smallest larger equivalent cell that brings the net under it. The
# resizer's own repair_design builds its buffer trees from global routes,
# which a routed database read from disk does not hold for it (RSZ-0074,
# or a crash in makeBufferedNetGroute).
proc eco_net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
with_output_to_variable violators { report_check_types -max_slew -violators }
set upsized 0
set left {}
set done [dict create]
foreach line [split $violators \n] {
  if {![regexp {^(\S+)/(\S+)\s+([0-9.]+)\s+[-0-9.]+\s+-?[0-9.]+ \(VIOLATED\)} $line -> name pin_name limit]} {
    continue
  }
  set inst [eco_find_inst $block $name]
  if {$inst eq "NULL"} {
    continue
  }
  set pin [sta::find_pin "[$inst getName]/$pin_name"]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [dict exists $done [get_full_name $net]]} {
    continue
  }
  dict set done [get_full_name $net] 1
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set inst [get_cells -of_objects $driver]
  if {[dict exists $start [[sta::sta_to_db_inst $inst] getName]]} {
    lappend left [get_full_name $net]
    continue
  }
  set cell [get_lib_cells -of_objects $inst]
  set candidates {}
  foreach other [sta::equiv_cells $cell] {
    set banned 0
    foreach pattern $::env(ECO_DONT_USE) {
      if {[string match $pattern [get_property $other name]]} {
        set banned 1
      }
    }
    if {!$banned && [get_property $other area] > [get_property $cell area]} {
      lappend candidates [list [get_property $other area] $other]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    replace_cell $inst [lindex $candidate 1]
    if {[eco_net_slew $net] <= $limit} {
      break
    }
  }
  incr upsized
}
puts "eco: $upsized of the patch's drivers upsized for slew, [llength $left] nets over the limit left on\
  start drivers"

if {[catch {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal
} message]} {
  eco_fail "the repair stopped: $message"
}
eco_summary "after repair, estimated"

# Start cells keep their size.
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
    puts "eco: $name resized to [[$inst getMaster] getName], set back to [lindex [dict get $start $name] 0]"
    $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $start $name] 0]]
    incr restored
  }
}
puts "eco: $restored start cells set back to their size"
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] ne "NULL"} {
    [$bterm getNet] setDoNotTouch 0
  }
}

# cells that the repair added or resized
set changed {}
set movable [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    dict set movable $name 1
  }
}
puts "eco: the repair added or resized [llength $changed] cells"

eco_legalize $block $movable
set fill_removed [eco_restore_fill $block $fillers $changed]
set fill_added [eco_fill_holes $block $before burst_fill_repair_ $::env(ECO_FILL_CELLS)]
puts "eco: [llength $fill_removed] fillers under the repair's cells removed, $fill_added put in the holes"

# nets to route again: those on the added and resized cells
set rerouted [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] 1
    }
  }
}
set handle [open [file join $::env(ECO_REPORT) repair_nets.txt] w]
foreach name [lsort [dict keys $rerouted]] {
  puts $handle $name
}
close $handle
puts "eco: [dict size $rerouted] nets to route again"

global_connect
if {[catch {check_placement -verbose} message]} {
  puts "eco: FAIL placement is not legal: $message"
  exit 1
}
eco_check_moved $start $block

write_db $::env(ECO_DB_OUT)
puts "eco: wrote [file tail $::env(ECO_DB_OUT)]"

# counts for the report
set handle [open [file join $::env(ECO_REPORT) repair_counts.tsv] w]
set buffers 0
set resized 0
foreach inst $changed {
  if {[dict exists $before [$inst getName]]} {
    incr resized
  } else {
    incr buffers
  }
}
puts $handle "repair_added\t$buffers"
puts $handle "repair_resized\t$resized"
puts $handle "repair_nets_rerouted\t[dict size $rerouted]"
puts $handle "repair_fill_removed\t[llength $fill_removed]"
puts $handle "repair_fill_added\t$fill_added"
puts $handle "repair_start_sizes_restored\t$restored"
close $handle
set handle [open [file join $::env(ECO_REPORT) repair_removed.tsv] w]
foreach name $fill_removed {
  if {[dict exists $start $name]} {
    puts $handle "$name\tfill, under a repair buffer"
  }
}
close $handle
