# dpd_top clock tree follow-up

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

# Hang each SRAM on the register leaf whose driver is nearest to its clock
# pin, so that it sees about the arrival of the flops that feed it.
foreach {name driver_name driver_pin} $::dpd_sram_clocks {
  set root [[[$block findInst $driver_name] findITerm $driver_pin] getNet]
  set clock_pin [[$block findInst $name] findITerm clk]
  lassign [$clock_pin getAvgXY] found x y
  set best NULL
  set best_distance 0
  foreach net [dpd_leaf_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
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
    utl::error FLW 971 "clock: no leaf of [$root getName] for $name"
  }
  $clock_pin connect $best
  puts [format "clock: %s on %s, %.1f um from its driver" $name [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}
estimate_parasitics -placement

# Port budgets count from the registers' mean arrival on the built tree, so
# the SDC is read again now. The flow has unset SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc $::env(DPD_TOP_SDC)
estimate_parasitics -placement

# Arrival at each tile's clock pin, in ps at the slow corner.
proc dpd_tile_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "dpd_tile"} {
      set pin [get_pins [$inst getName]/clk]
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      dict set arrivals [$inst getName] [expr {[dict get $times clk slow] * 1e12}]
    }
  }
  return $arrivals
}

# Match the tiles within 15 ps. Hops and the DAC bus are timed from each
# tile's own pin, so the early tiles are delayed towards the latest, one
# buffer a round.
set delay_cell BUFx2_ASAP7_75t_L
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

# repair with the budgets of the built tree
repair_timing_helper
detailed_placement
check_placement -verbose

# supply pins of the tree and repair buffers
global_connect
