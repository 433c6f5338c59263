# dpd_top clock tree follow-up
#
# After the tree builder: each SRAM on a buffer of its own, the ungated
# registers balanced against the sequencer's gated branch, the eight tile
# clock pins matched within 15 ps, and the tiles' branch aligned with the
# top's registers; then the repair with the budgets of the built tree.

set block [ord::get_db_block]
set ::dpd_delay_cell BUFx2_ASAP7_75t_L

# Nets of a clock tree below a root net that drive register clock pins.
proc dpd_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL"} {
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# The net at the root of a net's tree: up through buffers to a clock gate
# or the port.
proc dpd_tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set input [[[$driver getInst] findITerm A] getNet]
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
  }
}

proc dpd_median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# The tree builder puts a branch buffer where its topology branches, and
# legalization then takes the nearest free row, which beside the SRAMs can
# lie far from the loads. In run p6 clkbuf_3_2_0_sequencer_clk stood at
# (89, 103) um for twelve leaf buffers at y 7 to 30 east of the kernel
# SRAMs and a dummy load at y 103, and 18 clock pins read 174 ps of slew at
# TT against 60. A tree buffer with four loads or more whose loads' median
# lies over 20 um from it moves to that median; a register on its net that
# then lies over 30 um away moves to the nearest leaf net of the same tree.
# Three passes let a parent follow its moved children.
proc dpd_recentre_tree {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaf_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend leaf_nets $net
        break
      }
    }
  }
  set moved 0
  set rehung 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set pass_moved 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] found x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs] < 4} {
        continue
      }
      set x [dpd_median $xs]
      set y [dpd_median $ys]
      set inst [$driver getInst]
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
      if {$distance <= 20.0} {
        continue
      }
      puts [format "clock: %s moved %.1f um to its %d loads' median (%.1f, %.1f)" [$inst getName] \
        $distance [llength $xs] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
      incr moved
      incr pass_moved
      # The builder's dummy loads (clkload*) stay with their buffer: in run
      # p6 clkload6 would have hung 80 um of wire on the moved branch.
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match clkload* [[$iterm getInst] getName]]} {
          [$iterm getInst] setLocation [expr {int($x)}] [expr {int($y)}]
          [$iterm getInst] setPlacementStatus PLACED
        }
      }
      # registers left far from the moved buffer
      set root [dpd_tree_root $net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        set register [$iterm getInst]
        if {[string match ICG* [[$register getMaster] getName]]} {
          continue
        }
        lassign [$iterm getAvgXY] found reg_x reg_y
        set far [expr {(abs($reg_x - $x) + abs($reg_y - $y)) / double($dbu)}]
        if {$far <= 30.0} {
          continue
        }
        set best NULL
        set best_distance $far
        foreach leaf $leaf_nets {
          if {$leaf eq $net || [dpd_tree_root $leaf] ne $root} {
            continue
          }
          lassign [[$leaf getFirstOutput] getAvgXY] found leaf_x leaf_y
          set leaf_distance [expr {(abs($leaf_x - $reg_x) + abs($leaf_y - $reg_y)) / double($dbu)}]
          if {$leaf_distance < $best_distance} {
            set best $leaf
            set best_distance $leaf_distance
          }
        }
        if {$best ne "NULL"} {
          $iterm disconnect
          $iterm connect $best
          puts [format "clock: %s moved from %s to %s, %.1f um from its driver" [$register getName] \
            [$net getName] [$best getName] $best_distance]
          incr rehung
        }
      }
    }
    if {$pass_moved == 0} {
      break
    }
  }
  puts "clock: $moved tree buffers moved to their loads, $rehung registers moved to a nearer leaf"
}
dpd_recentre_tree

# Each SRAM gets a leaf buffer of its own beside its clock pin, fed from the
# net that feeds the register leaf buffer nearest to that pin, so that it
# is clocked as that leaf's flops are. Hung on the leaf net itself, an SRAM
# pin lay up to 200 ps of wire from its driver at global route (run p4).
set sram_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
foreach {name driver_name driver_pin} $::dpd_sram_clocks {
  set root [[[$block findInst $driver_name] findITerm $driver_pin] getNet]
  set sram [$block findInst $name]
  set clock_pin [$sram findITerm clk]
  lassign [$clock_pin getAvgXY] found x y
  set best NULL
  set best_distance 0
  foreach net [dpd_leaf_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 971 "clock: no buffered leaf of [$root getName] for $name"
  }
  set feed [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_master "${name}_clock_buffer"]
  regsub -all {[^A-Za-z0-9_]} $name _ net_name
  set net [odb::dbNet_create $block "${net_name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  # outside the SRAM's pin edge, which is the east edge of a mirrored one,
  # at the pin's height; legalized below
  set box [$sram getBBox]
  if {abs($x - [$box xMax]) < abs($x - [$box xMin])} {
    set buffer_x [expr {[$box xMax] + $dbu}]
  } else {
    set buffer_x [expr {max([[$block getCoreArea] xMin], [$box xMin] - 2 * $dbu)}]
  }
  $buffer setLocation $buffer_x [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s on a buffer fed from %s, beside leaf %s" $name [$feed getName] [$best getName]]
}
detailed_placement
estimate_parasitics -placement

# The tiles' tree, a balanced binary tree along the north strip, level with
# the tile clock pins: a buffer between each pair of pins, one between each
# pair of those, a root between the halves, and a trunk from the clock port
# along the strip to the root. Every pin then sees the same wire length.
#
# Every stretch of the strip is repeated at most every 40 um. With buffers
# 128 to 141 um apart (run p10), each stretch took 86 to 90 ps at SS and
# 66 to 68 ps at FF, mostly wire, while the registers' tree and the tile's
# own tree are mostly cells. The tiles' branch then shrank less than the
# registers' from SS to FF, and the two, aligned at SS, stood 96 ps apart at
# FF in flat timing.
proc dpd_clock_buffer {name master_name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Repeat a stretch of the strip from x0 towards x1, ending one step short
# of x1, where the caller places the stretch's own buffer.
proc dpd_clock_repeaters {name x0 x1 y input} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [expr {int(ceil(abs($x1 - $x0) / (40.0 * $dbu))) - 1}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / double($count + 1)}]
    set net [dpd_clock_buffer ${name}_$index BUFx12f_ASAP7_75t_L $x $y $net]
  }
  return $net
}

set pins {}
set north 0
foreach name $::dpd_tile_clocks {
  set inst [$block findInst $name]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  lappend pins [list $x $name]
  set north [expr {max($north, [[$inst getBBox] yMax])}]
}
set pins [lsort -real -index 0 $pins]
set strip [expr {$north + $dbu / 2}]
set port_net [[$block findBTerm clk] getNet]
set core [$block getCoreArea]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set start [expr {[$core xMin] + 2 * $dbu}]
set net [dpd_clock_buffer tile_clock_root BUFx12f_ASAP7_75t_L $start \
  [expr {([$port_box yMin] + [$port_box yMax]) / 2}] $port_net]
set west [lindex $pins 0 0]
set east [lindex $pins end 0]
set centre [expr {($west + $east) / 2.0}]
set net [dpd_clock_repeaters tile_clock_trunk $start $centre $strip $net]
set root [dpd_clock_buffer tile_clock_tree BUFx16f_ASAP7_75t_L $centre $strip $net]
for {set half 0} {$half < 2} {incr half} {
  set quarter_pins [lrange $pins [expr {4 * $half}] [expr {4 * $half + 3}]]
  set half_x [expr {([lindex $quarter_pins 0 0] + [lindex $quarter_pins end 0]) / 2.0}]
  set net [dpd_clock_repeaters tile_clock_half_${half}_repeater $centre $half_x $strip $root]
  set half_net [dpd_clock_buffer tile_clock_half_$half BUFx12f_ASAP7_75t_L $half_x $strip $net]
  for {set pair 0} {$pair < 2} {incr pair} {
    set pair_pins [lrange $quarter_pins [expr {2 * $pair}] [expr {2 * $pair + 1}]]
    set x [expr {([lindex $pair_pins 0 0] + [lindex $pair_pins 1 0]) / 2.0}]
    set index [expr {2 * $half + $pair}]
    set net [dpd_clock_repeaters tile_clock_pair_${index}_repeater $half_x $x $strip $half_net]
    set pair_net [dpd_clock_buffer tile_clock_pair_$index BUFx8_ASAP7_75t_L $x $strip $net]
    foreach entry $pair_pins {
      [[$block findInst [lindex $entry 1]] findITerm clk] connect $pair_net
    }
  }
}
set trunk [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] tile_clock_*]]
puts [format "clock: tile tree along the strip at y %.2f um, root at x %.1f um, %d buffers" \
  [expr {double($strip) / $dbu}] [expr {$centre / $dbu}] $trunk]
detailed_placement
estimate_parasitics -placement

# Port budgets count from the registers' mean arrival on the built tree, so
# the SDC is read again now. The flow has unset SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc $::env(DPD_TOP_SDC)
estimate_parasitics -placement

# Arrival of a pin's rising clock edge, in ps
proc dpd_arrival {pin {corner slow}} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk $corner] * 1e12}]
}

proc dpd_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Whether an instance's clock pin lies behind a clock gate
proc dpd_gated {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Arrivals of the clk registers, {pin arrival gated} each
proc dpd_registers {{corner slow}} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [all_registers -clock_pins -clock clk] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [[$inst getMaster] getName]
    if {[string match fakeram* $master] || [string match ICG* $master] || $master eq "dpd_tile"} {
      continue
    }
    lappend found [list $pin [dpd_arrival $pin $corner] [dpd_gated [sta::sta_to_db_pin $pin]]]
  }
  return $found
}

# Balance the ungated registers against the gated branch: delay whichever
# arrives early, one buffer at a time. Both lie beside the port, so their
# delay is mostly cells and holds its balance across corners.
proc dpd_balance_branches {tolerance} {
  set delay_cell $::dpd_delay_cell
  set block [ord::get_db_block]
  set inserted 0
  for {set round 0} {$round < 20} {incr round} {
    set arrivals [dpd_registers]
    set free {}
    set gated {}
    foreach entry $arrivals {
      lassign $entry pin arrival is_gated
      if {$is_gated} {
        lappend gated $arrival
      } else {
        lappend free $arrival
      }
    }
    if {![llength $free] || ![llength $gated]} {
      break
    }
    set gap [expr {[dpd_mean $free] - [dpd_mean $gated]}]
    puts [format "clock: %d ungated registers at %.1f ps, %d gated at %.1f ps" \
      [llength $free] [dpd_mean $free] [llength $gated] [dpd_mean $gated]]
    if {abs($gap) < $tolerance} {
      break
    }
    if {$gap < 0} {
      set leaves {}
      foreach entry $arrivals {
        lassign $entry pin arrival is_gated
        if {!$is_gated} {
          dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
        }
      }
      set index 0
      dict for {net pins} $leaves {
        insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects [lindex $pins 0]] \
          -load_pins $pins \
          -buffer_name "clock_free_delay_${round}_${index}" -net_name "clock_free_${round}_${index}"
        incr index
      }
    } else {
      foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
          set clock_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
          insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $clock_pin] \
            -load_pins $clock_pin \
            -buffer_name "clock_gate_delay_$round" -net_name "clock_gate_$round"
        }
      }
    }
    set inserted 1
    estimate_parasitics -placement
  }
  return $inserted
}

# Arrival at each tile's clock pin, in ps
proc dpd_tile_arrivals {{corner slow}} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "dpd_tile"} {
      dict set arrivals [$inst getName] [dpd_arrival [get_pins [$inst getName]/clk] $corner]
    }
  }
  return $arrivals
}

# Match the tiles within 15 ps. Hops and the DAC bus are timed from each
# tile's own pin, so the early tiles are delayed towards the latest, one
# buffer a round.
proc dpd_match_tiles {} {
  set delay_cell $::dpd_delay_cell
  set block [ord::get_db_block]
  for {set round 0} {$round < 10} {incr round} {
    set arrivals [dpd_tile_arrivals]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
    puts [format "clock: round %d, tile clock pins %.1f to %.1f ps" $round $earliest $latest]
    if {$latest - $earliest <= 15.0} {
      break
    }
    dict for {name arrival} $arrivals {
      if {$latest - $arrival > 15.0} {
        set clock_pin [[$block findInst $name] findITerm clk]
        insert_buffer -buffer_cell $delay_cell -net [get_nets [[$clock_pin getNet] getName]] \
          -load_pins [get_pins $name/clk] \
          -buffer_name "${name}_clock_delay_$round" -net_name "${name}_clock_$round"
      }
    }
    estimate_parasitics -placement
  }
}

# The tile's own tree, midway between the early and late clock tree paths
# of its view at a corner, in ps
proc dpd_tile_latency {corner} {
  set view [file join $::env(DPD_TILE_VIEWS) dpd_tile_$corner.lib]
  set handle [open $view]
  set text [read $handle]
  close $handle
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set start [string first "timing_type : $kind;" $text]
    if {$start < 0 || ![regexp -start $start {cell_rise\(scalar\) *\{\s*values\("([0-9.]+)"\)} $text -> value]} {
      utl::error FLW 973 "clock: no rising $kind in $view"
    }
    lappend values $value
  }
  return [dpd_mean $values]
}

# Align the tiles' registers with the top's: the tiles' mean clock pin plus
# their own tree against the top registers' mean, at SS and at FF, each
# corner with its own view of the tile. The early side is delayed at its
# root (the tile branch at tile_clock_root, the register tree at the port
# net's other loads) until both corners are within 25 ps. The tiles' branch
# shrinks less from SS to FF than the registers' (0.64 against 0.55 in trial
# c1), so both may not fit; the delay then stops where the two corners'
# gaps are about equal and opposite. Aligned at SS alone, the registers of
# run p10 led the tiles' by 96 ps at FF in flat timing.
proc dpd_align_tiles {} {
  set delay_cell $::dpd_delay_cell
  set block [ord::get_db_block]
  set latency [dict create slow [dpd_tile_latency slow] fast [dpd_tile_latency fast]]
  for {set round 0} {$round < 30} {incr round} {
    set gaps {}
    foreach corner {slow fast} {
      set registers {}
      foreach entry [dpd_registers $corner] {
        lappend registers [lindex $entry 1]
      }
      set top [dpd_mean $registers]
      set tiles [expr {[dpd_mean [dict values [dpd_tile_arrivals $corner]]] + [dict get $latency $corner]}]
      lappend gaps [expr {$tiles - $top}]
      puts [format "clock: %s, tile registers at %.1f ps (pins + %.1f), top registers at %.1f ps" \
        $corner $tiles [dict get $latency $corner] $top]
    }
    lassign $gaps slow_gap fast_gap
    set sum [expr {$slow_gap + $fast_gap}]
    if {max(abs($slow_gap), abs($fast_gap)) <= 25.0 || abs($sum) <= 15.0} {
      return
    }
    if {$round > 0 && $sum * $last_sum < 0} {
      puts [format "clock: corners straddle the alignment, %.1f ps at SS and %.1f ps at FF" $slow_gap $fast_gap]
      return
    }
    set last_sum $sum
    set port_net [[$block findBTerm clk] getNet]
    set root_input [[$block findInst tile_clock_root] findITerm A]
    if {$sum < 0} {
      set port_net [$root_input getNet]
      set loads [list [get_pins tile_clock_root/A]]
    } else {
      set loads {}
      foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $root_input} {
          lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
    insert_buffer -buffer_cell $delay_cell -net [get_nets [$port_net getName]] -load_pins $loads \
      -buffer_name "clock_align_delay_$round" -net_name "clock_align_$round"
    estimate_parasitics -placement
  }
  utl::warn FLW 974 "clock: tiles and top registers still apart after 30 rounds"
}

dpd_balance_branches 10.0
dpd_match_tiles
dpd_align_tiles

# repair with the budgets of the built tree
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Balance again, since legalization and the repair's sizing move the
# branches by some picoseconds. One delay buffer moves a branch by 17 to
# 40 ps, so a tolerance of 10 ps here made run p6 step back and forth four
# times and delay both branches by 40 ps; 20 ps ends it in a step.
if {[dpd_balance_branches 20.0]} {
  detailed_placement
}
check_placement -verbose

# supply pins of the tree, SRAM and repair buffers
global_connect
