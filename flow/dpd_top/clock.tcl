# dpd_top clock tree follow-up
#
# After the tree builder: each SRAM on a buffer of its own, the ungated
# registers balanced against the sequencer's gated branch, the eight tile
# clock pins matched within 15 ps, and the tiles' branch aligned with the
# top's registers; then the repair with the budgets of the built tree.

set block [ord::get_db_block]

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

# A replica of the strip feeds the top's registers. Their tree is mostly
# cells and the strip mostly wire, so delay cells that matched the two at one
# corner left them apart at the other: run n2 balanced them on the placement
# estimate to -37 ps at SS and +37 ps at FF, and routed they stood -76 ps
# and +8 ps apart (tiles' registers minus the top's), since the strip routed
# 66 ps faster at SS than its estimate and the delay cells did not follow.
# The replica has the same buffers, in the same order, with the same wire
# between each two, from the port to a tile's pair buffer, so that the two
# branches differ only by the register tree against the tile's own tree,
# and an error of the strip's estimate is the replica's too. It runs in the
# north band east from the strip's root, turns at one of its buffers, and
# comes back west on another row, ending near the register trees' roots.

# Buffers from the port to a tile clock pin, the port's side first
proc dpd_strip_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set path [linsert $path 0 $inst]
    set net [[$inst findITerm A] getNet]
  }
  return $path
}

set west_tile [lindex $pins 0 1]
set strip_path [dpd_strip_path [[$block findInst $west_tile] findITerm clk]]
if {[[lindex $strip_path 0] getName] ne "tile_clock_root"} {
  utl::error FLW 975 "clock: the path to $west_tile does not start at tile_clock_root"
}
# distances along the path, in database units, each buffer from the one before
set steps {0}
set previous [lindex $strip_path 0]
foreach inst [lrange $strip_path 1 end] {
  lassign [$previous getLocation] x0 y0
  lassign [$inst getLocation] x1 y1
  lappend steps [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set previous $inst
}
lassign [[lindex $strip_path 0] getLocation] root_x root_y
set leg_out [expr {$strip + 3 * $dbu / 4}]
set leg_back [expr {$strip + 5 * $dbu / 4}]
set rise [expr {abs($leg_out - $root_y)}]
set drop [expr {$leg_back - $leg_out}]
set total [tcl::mathop::+ {*}$steps]
# the turn: the first buffer far enough along that the way back ends east of
# the root
set reach 0
set turn [llength $steps]
for {set index 0} {$index < [llength $steps]} {incr index} {
  incr reach [lindex $steps $index]
  if {$index > 0 && 2 * $reach - $rise - $total + $drop >= 0} {
    set turn $index
    set turn_reach $reach
    break
  }
}
if {$turn == [llength $steps]} {
  utl::error FLW 976 "clock: no turn for the strip's replica"
}
set turn_x [expr {$root_x + $turn_reach - $rise}]

# Loads of the port other than the strip: the register trees' roots
set port_net [[$block findBTerm clk] getNet]
set register_roots {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "tile_clock_root"} {
    lappend register_roots $iterm
  }
}
set net $port_net
set reach 0
for {set index 0} {$index < [llength $steps]} {incr index} {
  incr reach [lindex $steps $index]
  if {$index == 0} {
    set x $root_x
    set y $root_y
  } elseif {$reach <= $rise} {
    set x $root_x
    set y [expr {$root_y + ($leg_out > $root_y ? $reach : -$reach)}]
  } elseif {$index <= $turn} {
    set x [expr {$root_x + $reach - $rise}]
    set y $leg_out
  } else {
    set x [expr {$turn_x - ($reach - $turn_reach - $drop)}]
    set y $leg_back
  }
  set master [[[lindex $strip_path $index] getMaster] getName]
  set net [dpd_clock_buffer top_clock_replica_$index $master $x $y $net]
}
foreach iterm $register_roots {
  $iterm disconnect
  $iterm connect $net
}
puts [format "clock: the top's registers behind a replica of the strip to %s: %d buffers, %.1f um, turning at x %.1f um, ending at x %.1f um" \
  $west_tile [llength $steps] [expr {double($total) / $dbu}] [expr {double($turn_x) / $dbu}] [expr {double($x) / $dbu}]]
detailed_placement
estimate_parasitics -placement

# Port budgets count from the registers' mean arrival on the built tree, so
# the SDC is read again now. The flow has unset SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc $::env(DPD_TOP_SDC)
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_procs.tcl]

dpd_balance_branches 10.0
dpd_match_tiles
dpd_align_tiles 25.0 clock_align {estimate_parasitics -placement}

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
