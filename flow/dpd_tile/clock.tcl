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
  set block [ord::get_db_block]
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
    set name [get_full_name $cell]
    if {[string match SDFH* [get_property $cell ref_name]] || [string match DFF* [get_property $cell ref_name]]} {
      dict set names $name 1
    }
  }
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set inst_name [get_full_name [$pin instance]]
    if {![dict exists $names $inst_name]} {
      continue
    }
    # Take the database's own instance, whose name escapes differently
    set db_inst [sta::sta_to_db_inst [$pin instance]]
    set gated 0
    set net [[$db_inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set master [[$driver getInst] getMaster]
      if {[string match ICG* [$master getName]]} {
        set gated 1
        break
      }
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    lappend found [list [$db_inst getName] [expr {[dict get $corners slow] * 1e12}] $gated]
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
# mean. Delay whichever side arrives early, one buffer at a time.
set block [ord::get_db_block]
set delay_cell BUFx2_ASAP7_75t_L
for {set round 0} {$round < 10} {incr round} {
  set arrivals [dpd_port_register_arrivals]
  set all {}
  set free {}
  foreach entry $arrivals {
    lassign $entry name arrival gated
    lappend all $arrival
    if {!$gated} {
      lappend free $arrival
    }
  }
  set mean [dpd_mean $all]
  set gap [expr {[dpd_mean $free] - $mean}]
  puts [format "clock: round %d, %d port registers, mean %.1f ps, free branch %+.1f ps" \
    $round [llength $all] $mean $gap]
  if {![llength $free] || abs($gap) < 10.0} {
    break
  }

  if {$gap < 0} {
    # delay the free registers, leaf net by leaf net
    set leaves {}
    foreach entry $arrivals {
      lassign $entry name arrival gated
      if {!$gated} {
        set clock_pin [[$block findInst $name] findITerm CLK]
        dict lappend leaves [[$clock_pin getNet] getName] [$clock_pin getName]
      }
    }
    set index 0
    dict for {net pins} $leaves {
      insert_buffer -buffer_cell $delay_cell -net [get_nets $net] -load_pins [get_pins $pins] \
        -buffer_name "clock_free_delay_${round}_${index}" -net_name "clock_free_${round}_${index}"
      incr index
    }
  } else {
    # delay the gate's clock input, and so the whole gated tree
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set clock_pin [$inst findITerm CLK]
        insert_buffer -buffer_cell $delay_cell -net [get_nets [[$clock_pin getNet] getName]] \
          -load_pins [get_pins [$clock_pin getName]] \
          -buffer_name "clock_gate_delay_$round" -net_name "clock_gate_$round"
      }
    }
  }
  estimate_parasitics -placement
}

# repair with the budgets of the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
