# dpd_tile clock tree follow-up

# Port budgets count from the registers' mean arrival on the built tree, so
# the SDC is read again now. The flow has unset SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc $::env(DPD_TILE_SDC)
estimate_parasitics -placement

# Arrival at each port register's clock pin, in ps at the slow corner, and
# whether the pin sits behind the clock gate. scan_en reaches every flop and
# is held constant in both modes, so it marks no port register.
proc dpd_port_register_arrivals {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
      lappend inputs $port
    }
  }
  set registers [concat \
    [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]]
  set names {}
  foreach cell $registers {
    dict set names [get_full_name $cell] 1
  }
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    if {![dict exists $names [get_full_name [$pin instance]]]} {
      continue
    }
    set gated 0
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gated 1
        break
      }
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    lappend found [list $pin [expr {[dict get $corners slow] * 1e12}] $gated]
  }
  return $found
}

proc dpd_mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Balance the free branch against the gated root. The tree builder matches
# them only roughly, and every port register must lie within 30 ps of the
# mean. Delay whichever side arrives early, one buffer at a time, and tell
# whether anything was inserted.
proc dpd_balance_branches {} {
  set block [ord::get_db_block]
  set delay_cell BUFx2_ASAP7_75t_L
  set inserted 0
  for {set round 0} {$round < 10} {incr round} {
    set arrivals [dpd_port_register_arrivals]
    set all {}
    set free {}
    foreach entry $arrivals {
      lassign $entry pin arrival gated
      lappend all $arrival
      if {!$gated} {
        lappend free $arrival
      }
    }
    set mean [dpd_mean $all]
    set gap [expr {[dpd_mean $free] - $mean}]
    puts [format "clock: %d port registers, mean %.1f ps, free branch %+.1f ps" \
      [llength $all] $mean $gap]
    if {![llength $free] || abs($gap) < 10.0} {
      break
    }

    if {$gap < 0} {
      # delay the free registers, leaf net by leaf net
      set leaves {}
      foreach entry $arrivals {
        lassign $entry pin arrival gated
        if {!$gated} {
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
      # delay the gate's clock input, and so the whole gated tree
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

# balance, then repair with the budgets of the built tree
dpd_balance_branches
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Balance again, since legalization and the repair's sizing move the
# branches by some picoseconds.
if {[dpd_balance_branches]} {
  detailed_placement
}
check_placement -verbose
global_connect
