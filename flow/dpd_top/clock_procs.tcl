# dpd_top clock procedures, shared by the clock tree follow-up (clock.tcl)
# and the alignment on global routes (grt_align.tcl)

set ::dpd_delay_cell BUFx2_ASAP7_75t_L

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
# net's other loads, which is the strip's replica) until both corners are
# within the tolerance; each buffer is named from the prefix, and the
# update script estimates the wires again. The tiles' branch
# shrinks less from SS to FF than the registers' (0.64 against 0.55 in trial
# c1), so both may not fit; the delay then stops where the two corners'
# gaps are about equal and opposite. Aligned at SS alone, the registers of
# run p10 led the tiles' by 96 ps at FF in flat timing.
#
# Scale is the ratio of the top's clock latencies once extracted to their
# reading on the current estimate. The tile's own tree comes from its view,
# already extracted, and does not shrink with the top's wires; the top's
# side is compared at its estimate, so the tree is divided by the ratio:
# pins + tree / scale against the registers.
proc dpd_align_tiles {tolerance prefix update {scale 1.0}} {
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
      set tree [expr {[dict get $latency $corner] / $scale}]
      set tiles [expr {[dpd_mean [dict values [dpd_tile_arrivals $corner]]] + $tree}]
      lappend gaps [expr {$tiles - $top}]
      puts [format "clock: %s, tile registers at %.1f ps (pins + %.1f / %.3f), top registers at %.1f ps" \
        $corner $tiles [dict get $latency $corner] $scale $top]
    }
    lassign $gaps slow_gap fast_gap
    set sum [expr {$slow_gap + $fast_gap}]
    if {max(abs($slow_gap), abs($fast_gap)) <= $tolerance || abs($sum) <= 15.0} {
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
      -buffer_name "${prefix}_delay_$round" -net_name "${prefix}_$round"
    eval $update
  }
  utl::warn FLW 974 "clock: tiles and top registers still apart after 30 rounds"
}
