# Functional ECO on the routed top

foreach name {ECO_DB_IN ECO_PATCH ECO_DB_OUT ECO_FILL_CELLS ECO_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco: FAIL $name is not set"
    exit 1
  }
}
file mkdir $::env(ECO_REPORT)
source [file join [file dirname [info script]] common.tcl]

read_db $::env(ECO_DB_IN)
source $::env(ECO_PATCH)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
puts "eco: read [file tail $::env(ECO_DB_IN)], [llength [$block getInsts]] instances"
puts "eco: patch of [llength $eco_gates] gates, [llength $eco_new_flops] new flops,\
  [llength $eco_removed_flops] removed flops, [llength $eco_endpoints] endpoints"

# record the start
set start [eco_snapshot $block]
eco_write_snapshot $start [file join $::env(ECO_REPORT) start_cells.tsv]

# The incremental global route follows every net that the edits touch.
global_route -start_incremental

set eco_added {}
set eco_touched [dict create]
set eco_chain_pins {}

# new flops, as scan flops
set new_flops [dict create]
foreach flop $eco_new_flops {
  set name [dict get $flop name]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [dict get $flop master] -> drive vt]} {
    eco_fail "new flop $name is a [dict get $flop master]"
  }
  set inst [eco_inst SDFHx${drive}_ASAP7_75t_${vt} [eco_db_name $block $name]]
  set qn [eco_net [dict get $eco_nets [dict get $flop pins QN]]]
  [$inst findITerm QN] connect $qn
  dict set new_flops [dict get $flop key] $inst
}
puts "eco: [dict size $new_flops] scan flops created"

# Leaves: a flop by name, an input by its port buffer's output, a macro
# output by its pin. A port net never gets a new load.
set leaf_nets [dict create]
set port_loads [dict create]
foreach {bit leaf} $eco_leaves {
  set kind [dict get $leaf kind]
  set key [dict get $leaf key]
  switch $kind {
    flop {
      if {[dict exists $new_flops $key]} {
        set inst [dict get $new_flops $key]
      } else {
        set inst [eco_find_flop $block $leaf]
      }
      set net [eco_pin_net $inst [dict get $leaf pin]]
    }
    macro {
      set inst [eco_find_inst $block $key]
      if {$inst eq "NULL"} {
        eco_fail "leaf macro $key is not in the database"
      }
      set net [eco_pin_net $inst [dict get $leaf pin]]
    }
    port {
      set net [eco_port_buffer_net $block $key]
      dict set port_loads $key 0
    }
    constant {
      set net $key
    }
  }
  dict set leaf_nets $bit $net
}
puts "eco: [dict size $leaf_nets] leaves mapped"

# Each constant input gets a tie cell of its own, as the flow places them.
set ties 0
proc eco_source {bit} {
  global leaf_nets eco_nets ties port_loads eco_leaves
  if {$bit in {1'b0 1'b1}} {
    set value $bit
  } elseif {[dict exists $leaf_nets $bit]} {
    set value [dict get $leaf_nets $bit]
    if {[dict get $eco_leaves $bit kind] eq "port"} {
      dict incr port_loads [dict get $eco_leaves $bit key]
    }
  } elseif {[dict exists $eco_nets $bit]} {
    return [[ord::get_db_block] findNet [dict get $eco_nets $bit]]
  } else {
    eco_fail "net $bit is neither a leaf nor a copy"
  }
  if {$value ni {1'b0 1'b1}} {
    return $value
  }
  incr ties
  if {$value eq "1'b1"} {
    set inst [eco_inst TIEHIx1_ASAP7_75t_L burst_tie_$ties]
    set pin H
  } else {
    set inst [eco_inst TIELOx1_ASAP7_75t_L burst_tie_$ties]
    set pin L
  }
  set net [eco_net burst_tie_${ties}_net]
  [$inst findITerm $pin] connect $net
  return $net
}

# copied gates
foreach gate $eco_gates {
  set inst [eco_inst [dict get $gate master] [dict get $gate name]]
  foreach {pin bit} [dict get $gate outputs] {
    set net [$block findNet [dict get $eco_nets $bit]]
    if {$net eq "NULL"} {
      set net [eco_net [dict get $eco_nets $bit]]
    }
    [$inst findITerm $pin] connect $net
  }
}
foreach gate $eco_gates {
  set inst [$block findInst [dict get $gate name]]
  foreach {pin bit} [dict get $gate inputs] {
    eco_connect [$inst findITerm $pin] [eco_source $bit]
  }
}
puts "eco: [llength $eco_gates] gates copied, $ties tie cells for constant inputs"

# Move every changed endpoint to its new driver; the old nets are swept
# below. A new flop's clock waits for its place.
set eco_released {}
foreach endpoint $eco_endpoints {
  set kind [dict get $endpoint kind]
  set pin [dict get $endpoint pin]
  if {$kind eq "flop" && $pin eq "CLK"} {
    continue
  }
  set source [eco_source [dict get $endpoint net]]
  switch $kind {
    flop {
      set key [dict get $endpoint key]
      if {[dict exists $new_flops $key]} {
        set iterm [[dict get $new_flops $key] findITerm $pin]
      } else {
        set iterm [[eco_find_flop $block $endpoint] findITerm $pin]
      }
    }
    macro {
      set iterm [[eco_find_inst $block [dict get $endpoint key]] findITerm $pin]
    }
    port {
      set iterm [eco_port_driver_pin $block [dict get $endpoint key]]
    }
  }
  if {$iterm eq "NULL"} {
    eco_fail "endpoint [dict get $endpoint key] $pin not found"
  }
  set old [$iterm getNet]
  eco_connect $iterm $source
  if {$old ne "NULL"} {
    lappend eco_released $old
  }
}
puts "eco: [llength $eco_endpoints] endpoints moved to their new drivers"

# Remove the flops that the new netlist no longer has, closing the chain
# around each.
set removed [dict create]
foreach flop $eco_removed_flops {
  set inst [eco_find_flop $block $flop]
  set si [[$inst findITerm SI] getNet]
  set qn [[$inst findITerm QN] getNet]
  foreach iterm [$qn getITerms] {
    if {[$iterm isInputSignal] && [eco_is_scan_input $iterm]} {
      eco_connect $iterm $si
      lappend eco_chain_pins {*}[eco_scan_pins $iterm]
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [$iterm isInputSignal]} {
      lappend eco_released $net
    }
    eco_touch $net
  }
  dict set removed [eco_plain [$inst getName]] "flop, not in the new netlist"
  odb::dbInst_destroy $inst
  if {[llength [$qn getITerms]] > 0 || [llength [$qn getBTerms]] > 0} {
    lappend eco_released $qn
  }
}

# Sweep backward from every released net: a cell whose outputs drive
# nothing goes, then its inputs are released in turn. Only logic and
# buffers go; the tree, taps, fill, ties and diodes stay.
set sweep_counts [dict create]
while {[llength $eco_released]} {
  set net [lindex $eco_released 0]
  set eco_released [lrange $eco_released 1 end]
  if {[eco_net_loads $net] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set kind [eco_sweep_kind $inst]
  if {$kind eq ""} {
    continue
  }
  set dead 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [eco_net_loads [$iterm getNet]] > 0} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] ni {POWER GROUND}} {
      lappend eco_released $input
    }
    eco_touch $input
  }
  if {[dict exists $start [$inst getName]]} {
    dict incr sweep_counts $kind
    dict set removed [eco_plain [$inst getName]] "$kind, drives nothing after the patch"
  }
  odb::dbInst_destroy $inst
}
dict for {kind count} $sweep_counts {
  puts "eco: swept $count ${kind}s"
}

# The old drivers' nets that are left with no pin go too.
set empty 0
foreach name [lsort [dict keys $eco_touched]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset eco_touched $name
    odb::dbNet_destroy $net
    incr empty
  }
}
puts "eco: $empty empty nets removed"

# No pin may be left on a net without a driver.
foreach name [lsort [dict keys $eco_touched]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [eco_net_loads $net] > 0
      && [$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] == 0} {
    eco_fail "net $name has loads but no driver after the patch"
  }
}

# Place the new cells at the centre of their pins. Pins of placed cells
# hold still, the new cells follow each other for a few passes.
set movable [dict create]
foreach inst $eco_added {
  dict set movable [$inst getName] 1
}
set positions [eco_centres $eco_added $movable 20]
foreach inst $eco_added {
  lassign [dict get $positions [$inst getName]] x y
  $inst setLocation [expr {int($x - [[$inst getMaster] getWidth] / 2)}] \
    [expr {int($y - [[$inst getMaster] getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Clock and scan enable of a new flop: those of the nearest start flop on
# the same clock root; the chain: next to the nearest flop of the domain.
# The places are those at the centre of the pins, before legalization.
set roots [eco_flop_roots $block]
set chain_counts [dict create]
set clock_leaves [dict create]
set scan_enables [dict create]
foreach flop $eco_new_flops {
  set inst [dict get $new_flops [dict get $flop key]]
  set clock [dict get $flop clock]
  if {[dict get $clock kind] eq "port"} {
    set root "port [dict get $clock key]"
  } else {
    set root "inst [dict get $clock key]"
  }
  set nearest [eco_nearest $inst [dict get $roots root $root]]
  if {$nearest eq "NULL"} {
    eco_fail "no start flop on clock root '$root' for [$inst getName]"
  }
  dict lappend clock_leaves [[[$nearest findITerm CLK] getNet] getName] $inst
  dict lappend scan_enables [[[$nearest findITerm SE] getNet] getName] $inst
  set domain [dict get $roots domain $root]
  set neighbour [eco_nearest $inst [dict get $roots members $domain]]
  eco_stitch_after $neighbour $inst
  dict lappend roots members $domain $inst
  puts "eco: [$inst getName] beside [$nearest getName] on [[[$nearest findITerm CLK] getNet] getName],\
    in the $domain chain after [$neighbour getName]"
  dict incr chain_counts $domain
}

# The new flops take their clock from leaf buffers of their own, one for
# each net that feeds the leaves beside them, of the same cell as those
# leaves' buffers, so that the start flops keep their clock. Hung on the
# leaves themselves, they delayed their edge: the hold of trig_in at FF
# fell from 12.1 to 7.7 ps, and its hold buffers took 18 ps of its setup.
set feeds [dict create]
dict for {name flops} $clock_leaves {
  set leaf [$block findNet $name]
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    foreach flop $flops {
      eco_connect [$flop findITerm CLK] $leaf
    }
    puts "eco: [llength $flops] new flops hung on $name, which no buffer drives"
    continue
  }
  set feed [[[$driver getInst] findITerm A] getNet]
  dict set feeds [$feed getName] master [[[$driver getInst] getMaster] getName]
  dict update feeds [$feed getName] entry {
    dict lappend entry flops {*}$flops
  }
}
set index 0
dict for {name entry} $feeds {
  incr index
  set flops [dict get $entry flops]
  set buffer [eco_inst [dict get $entry master] burst_clock_$index]
  eco_connect [$buffer findITerm A] [$block findNet $name]
  set net [eco_net burst_clock_${index}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set xs 0
  set ys 0
  foreach flop $flops {
    eco_connect [$flop findITerm CLK] $net
    lassign [eco_centre $flop] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  $buffer setLocation [expr {int($xs / [llength $flops])}] [expr {int($ys / [llength $flops])}]
  $buffer setPlacementStatus PLACED
  dict set movable [$buffer getName] 1
  puts "eco: burst_clock_$index from $name clocks [llength $flops] new flops"
}

# The new flops take their scan enable through a buffer of their own on
# each scan_en net: hung on the net itself, the 16 of PASSES took its leaf
# over the 320 ps slew limit (332 ps at SS).
set index 0
dict for {name flops} $scan_enables {
  incr index
  set buffer [eco_inst BUFx4_ASAP7_75t_L burst_scan_enable_$index]
  eco_connect [$buffer findITerm A] [$block findNet $name]
  set net [eco_net burst_scan_enable_${index}_net]
  [$buffer findITerm Y] connect $net
  set xs 0
  set ys 0
  foreach flop $flops {
    eco_connect [$flop findITerm SE] $net
    lassign [eco_centre $flop] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  $buffer setLocation [expr {int($xs / [llength $flops])}] [expr {int($ys / [llength $flops])}]
  $buffer setPlacementStatus PLACED
  dict set movable [$buffer getName] 1
}
puts "eco: [dict size $scan_enables] scan enable buffers for the new flops"

# Take out the fill, legalize the new cells around the locked start cells,
# and put the fill back around them.
set fillers [eco_take_fill $block $::env(ECO_FILL_CELLS)]
eco_legalize $block $movable
set fill_removed [eco_restore_fill $block $fillers $eco_added]
set fill_added [eco_fill_holes $block $start burst_fill_ $::env(ECO_FILL_CELLS)]
foreach name $fill_removed {
  dict set removed [eco_plain $name] "fill, under a new cell"
}
puts "eco: [llength $eco_added] new cells legalized, [llength $fill_removed] of [llength $fillers] fillers\
  under them removed, $fill_added fillers put in the holes"

# Route the touched nets again, alone.
set rerouted 0
foreach name [lsort [dict keys $eco_touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: wires of $rerouted nets taken up"
global_route -end_incremental -congestion_report_file [file join $::env(ECO_REPORT) apply_congestion.rpt]
eco_detailed_route [file join $::env(ECO_REPORT) apply_drc.rpt]

global_connect
if {[catch {check_placement -verbose} message]} {
  puts "eco: FAIL placement is not legal: $message"
  exit 1
}
eco_check_moved $start $block

write_db $::env(ECO_DB_OUT)
puts "eco: wrote [file tail $::env(ECO_DB_OUT)]"

# records for the repair and the report
set handle [open [file join $::env(ECO_REPORT) apply_removed.tsv] w]
dict for {name reason} $removed {
  puts $handle "$name\t$reason"
}
close $handle
set handle [open [file join $::env(ECO_REPORT) chain_pins.tsv] w]
foreach pin $eco_chain_pins {
  puts $handle $pin
}
close $handle
set handle [open [file join $::env(ECO_REPORT) apply_counts.tsv] w]
puts $handle "cells_added\t[llength $eco_added]"
puts $handle "ties_added\t$ties"
puts $handle "nets_rerouted\t$rerouted"
foreach {kind count} $sweep_counts {
  puts $handle "swept_$kind\t$count"
}
puts $handle "fill_removed\t[llength $fill_removed]"
puts $handle "fill_added\t$fill_added"
puts $handle "flops_removed\t[llength $eco_removed_flops]"
foreach {domain count} $chain_counts {
  puts $handle "chain_$domain\t$count"
}
foreach {port count} $port_loads {
  puts $handle "port_load_$port\t$count"
}
close $handle
