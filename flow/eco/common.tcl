# Functional ECO procedures

proc eco_fail {message} {
  puts "eco: FAIL $message"
  exit 1
}

# Nets and cells that the patch touches or adds
proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] $net
  }
}

# Create a net, or fail on a name that is taken.
proc eco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    eco_fail "net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  eco_touch $net
  return $net
}

proc eco_inst {master_name name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    eco_fail "no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    eco_fail "instance $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend ::eco_added $inst
  return $inst
}

# Move a pin to another net; both nets are routed again.
proc eco_connect {iterm net} {
  eco_touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

# Name, master, place and orientation of every instance.
proc eco_snapshot {block} {
  set snapshot [dict create]
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

proc eco_write_snapshot {snapshot path} {
  set handle [open $path w]
  foreach name [lsort [dict keys $snapshot]] {
    lassign [dict get $snapshot $name] master location orient
    puts $handle "$name\t$master\t[join $location \t]\t$orient"
  }
  close $handle
}

# Every start cell that is still there must stand where it stood, as it was.
proc eco_check_moved {snapshot block} {
  set moved 0
  set resized 0
  dict for {name record} $snapshot {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign $record master location orient
    if {[[$inst getMaster] getName] ne $master} {
      puts "eco: start cell $name changed from $master to [[$inst getMaster] getName]"
      incr resized
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      puts "eco: start cell $name moved from $location $orient to [$inst getLocation] [$inst getOrient]"
      incr moved
    }
  }
  if {$moved || $resized} {
    puts "eco: FAIL $moved start cells moved and $resized resized"
    exit 1
  }
  puts "eco: no start cell moved or resized"
}

# Names as the netlist writes them: the database escapes the brackets of a
# flat name (u_regs.apb_prdata\[8\]), but not those of a bus bit.
proc eco_plain {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc eco_find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# A new name in the database's convention.
proc eco_db_name {block name} {
  if {![info exists ::eco_escaped]} {
    set ::eco_escaped 0
    foreach inst [$block getInsts] {
      if {[string first "\\\[" [$inst getName]] >= 0} {
        set ::eco_escaped 1
        break
      }
    }
  }
  if {$::eco_escaped} {
    return [string map {[ \\[ ] \\]} $name]
  }
  return $name
}

# A start flop by its name in the old netlist, else by its key.
proc eco_find_flop {block entry} {
  foreach field {old_name name} {
    if {[dict exists $entry $field] && [dict get $entry $field] ne ""} {
      set inst [eco_find_inst $block [dict get $entry $field]]
      if {$inst ne "NULL"} {
        return $inst
      }
    }
  }
  if {![info exists ::eco_flop_keys]} {
    set ::eco_flop_keys [dict create]
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        regsub {\$_[A-Z]+_[A-Z0-9]+_$} [eco_plain [$inst getName]] {} key
        dict set ::eco_flop_keys $key $inst
      }
    }
  }
  set key [dict get $entry key]
  if {[dict exists $::eco_flop_keys $key]} {
    return [dict get $::eco_flop_keys $key]
  }
  eco_fail "flop $key is neither in the database nor new"
}

# The net on a pin, made if the pin has none.
proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_fail "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    regsub -all {[^A-Za-z0-9]+} "[$inst getName]_$pin" _ name
    set net [eco_net burst_[string trim $name _]]
    $iterm connect $net
  }
  return $net
}

# The net that an input port's buffer drives. Hold buffers that the flow
# put in series with the port buffer are followed to the net where the
# logic hangs, so that a copied gate sees the delay of the gate it replaces.
proc eco_port_buffer_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    eco_fail "no input port $port"
  }
  set net [$bterm getNet]
  set buffers 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
    if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
      break
    }
    set next [eco_pin_net $buffer Y]
    if {[llength [$next getBTerms]] > 0} {
      break
    }
    set net $next
    incr buffers
  }
  if {$buffers == 0} {
    eco_fail "input port $port has no port buffer"
  }
  return $net
}

# The input of an output port's buffer. A port without a buffer of its own
# (one that a tie held low) gets one: the port keeps its net, and the old
# driver and loads move to a net of their own.
proc eco_port_driver_pin {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    eco_fail "no output port $port"
  }
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
      && [eco_net_loads $net] == 1} {
    return [[$driver getInst] findITerm A]
  }
  regsub -all {[^A-Za-z0-9]+} $port _ stem
  set stem [string trim $stem _]
  set inner [eco_net burst_${stem}_was]
  foreach iterm [$net getITerms] {
    eco_connect $iterm $inner
  }
  lappend ::eco_released $inner
  set buffer [eco_inst BUFx2_ASAP7_75t_L burst_${stem}_port_buffer]
  [$buffer findITerm Y] connect $net
  eco_touch $net
  puts "eco: $port gets a buffer of its own"
  return [$buffer findITerm A]
}

# Loads of a net: input pins other than diodes, and ports.
proc eco_net_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match -nocase *DIODE* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Remove the fill and decap cells, and return what they were.
proc eco_take_fill {block fill_cells} {
  set records {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
      lappend records [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
      odb::dbInst_destroy $inst
    }
  }
  return $records
}

# Put back every taken filler that no new cell overlaps, under its own
# name; return the names of those left out.
proc eco_restore_fill {block records insts} {
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set left_out {}
  foreach record $records {
    lassign $record name master_name location orient status
    set master [[ord::get_db] findMaster $master_name]
    lassign $location x y
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    set hit 0
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x < $bx1 && $bx0 < $x1 && $y < $by1 && $by0 < $y1} {
        set hit 1
        break
      }
    }
    if {$hit} {
      lappend left_out $name
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
  return $left_out
}

# Fill every site that a start cell or filler covered and nothing covers
# now: what the new cells leave of a removed filler, and the place of a
# swept or moved cell. The detailed placer's filler_placement does not see
# fill that stands already and would overlap it. Returns the fillers made.
proc eco_fill_holes {block snapshot prefix fill_cells} {
  set db [ord::get_db]
  set pieces {}
  foreach name $fill_cells {
    set master [$db findMaster $name]
    if {$master ne "NULL"} {
      lappend pieces [list [$master getWidth] $master]
    }
  }
  set pieces [lsort -integer -decreasing -index 0 $pieces]

  # rows by their y
  set rows [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set rows $y [list [$row getOrient] [[$row getSite] getHeight]]
  }

  # spans of one-row cells on each row, at the start and now
  set before [dict create]
  dict for {name record} $snapshot {
    lassign $record master_name location
    set master [$db findMaster $master_name]
    lassign $location x y
    if {[dict exists $rows $y] && [$master getHeight] == [lindex [dict get $rows $y] 1]} {
      dict lappend before $y [list $x [expr {$x + [$master getWidth]}]]
    }
  }
  set now [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [expr {[$box yMax] - [$box yMin]}]} {
      if {[dict exists $rows $y]} {
        dict lappend now $y [list [$box xMin] [$box xMax]]
      }
    }
  }

  set count 0
  dict for {y spans} $before {
    set covered [expr {[dict exists $now $y] ? [lsort -integer -index 0 [dict get $now $y]] : {}}]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span from end
      set holes {}
      foreach cover $covered {
        lassign $cover cover0 cover1
        if {$cover1 <= $from || $cover0 >= $end} {
          continue
        }
        if {$cover0 > $from} {
          lappend holes [list $from $cover0]
        }
        set from [expr {max($from, $cover1)}]
      }
      if {$from < $end} {
        lappend holes [list $from $end]
      }
      foreach hole $holes {
        lassign $hole at stop
        foreach piece $pieces {
          lassign $piece width master
          while {$at + $width <= $stop} {
            incr count
            set inst [odb::dbInst_create $block $master ${prefix}$count]
            $inst setOrient [lindex [dict get $rows $y] 0]
            $inst setLocation $at $y
            $inst setPlacementStatus PLACED
            incr at $width
          }
        }
        if {$at != $stop} {
          eco_fail "a hole of [expr {$stop - $at}] units at ($at, $y) fits no filler"
        }
      }
    }
  }
  return $count
}

# Legalize some cells with every other one locked where it stands.
proc eco_legalize {block movable} {
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $locked {
    [lindex $entry 0] setPlacementStatus [lindex $entry 1]
  }
  if {[catch {check_placement -verbose} message]} {
    puts "eco: FAIL placement is not legal: $message"
    exit 1
  }
}

# What a swept cell counts as, or nothing for a cell that must stay: the
# clock tree, taps, fill, diodes, registers, macros and port buffers. A tie
# goes once its last load has gone.
proc eco_sweep_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isCore] || [$master isFiller]} {
    return ""
  }
  foreach pattern {TAPCELL* FILLER* DECAP* *DIODE* *ANTENNA* SDF* DFF* DHL* DLL* ICG*} {
    if {[string match -nocase $pattern $name]} {
      return ""
    }
  }
  if {[string match TIE* $name]} {
    return tie
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
      return ""
    }
  }
  if {[string match BUF* $name] || [string match HB* $name]} {
    return buffer
  }
  return gate
}

# A pin that continues a scan chain: an SI, or a buffer that feeds nothing
# but the chain (the flow's hold buffers on a shift path, or a scan_out
# port buffer).
proc eco_is_scan_input {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  set output [$inst findITerm Y]
  if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  set net [$output getNet]
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 0
    }
  }
  set loads [llength [$net getBTerms]]
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      if {![eco_is_scan_input $load]} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}

# Scan inputs that a chain pin reaches through the chain's buffers.
proc eco_scan_pins {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return [list [eco_pin_name $iterm]]
  }
  set pins {}
  foreach load [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend pins {*}[eco_scan_pins $load]
    }
  }
  return $pins
}

proc eco_pin_name {iterm} {
  return "[eco_plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Place of a pin's counterparts: the driver for an input, the loads for an
# output. Pins of new cells read the current estimate.
proc eco_pin_points {iterm movable positions} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    return {}
  }
  set others {}
  if {[$iterm isInputSignal]} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend others $driver
    }
    foreach bterm [$net getBTerms] {
      lappend others $bterm
    }
  } else {
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        lappend others $other
      }
    }
    foreach bterm [$net getBTerms] {
      lappend others $bterm
    }
  }
  set points {}
  foreach other $others {
    if {[string match *dbBTerm* $other]} {
      set box [$other getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      continue
    }
    set name [[$other getInst] getName]
    if {[dict exists $movable $name]} {
      if {[dict exists $positions $name]} {
        lappend points [dict get $positions $name]
      }
    } else {
      lassign [$other getAvgXY] found x y
      if {$found} {
        lappend points [list $x $y]
      } else {
        lappend points [eco_centre [$other getInst]]
      }
    }
  }
  return $points
}

# Centres of the new cells, by repeated averaging over their pins.
proc eco_centres {insts movable passes} {
  set core [[ord::get_db_block] getCoreArea]
  set fallback [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
  set positions [dict create]
  for {set pass 0} {$pass < $passes} {incr pass} {
    set next [dict create]
    foreach inst $insts {
      set xs 0.0
      set ys 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        foreach point [eco_pin_points $iterm $movable $positions] {
          set xs [expr {$xs + [lindex $point 0]}]
          set ys [expr {$ys + [lindex $point 1]}]
          incr count
        }
      }
      if {$count} {
        dict set next [$inst getName] [list [expr {$xs / $count}] [expr {$ys / $count}]]
      } elseif {[dict exists $positions [$inst getName]]} {
        dict set next [$inst getName] [dict get $positions [$inst getName]]
      }
    }
    set positions $next
  }
  foreach inst $insts {
    if {![dict exists $positions [$inst getName]]} {
      dict set positions [$inst getName] $fallback
    }
  }
  return $positions
}

# Root of a net in the clock tree: up through single-input cells to a
# clock gate or a port.
proc eco_clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return "inst [eco_plain [$inst getName]]"
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [string match INV* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Start scan flops by clock root, each root's port, and each port's flops.
proc eco_flop_roots {block} {
  set roots [dict create root {} domain {} members {}]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] eq "NULL"} {
      continue
    }
    set root [eco_clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
      eco_fail "clock of [$inst getName] has no root"
    }
    set domain $root
    if {[lindex $root 0] eq "inst"} {
      set domain [eco_clock_root [[[eco_find_inst $block [lindex $root 1]] findITerm CLK] getNet]]
    }
    dict set roots domain $root [lindex $domain 1]
    dict update roots root by_root members by_domain {
      dict lappend by_root $root $inst
      dict lappend by_domain [lindex $domain 1] $inst
    }
  }
  return $roots
}

# The nearest of some instances, by the distance between centres; the
# name decides a tie.
proc eco_nearest {inst candidates} {
  lassign [eco_centre $inst] x y
  set best NULL
  set best_distance 0
  foreach other $candidates {
    if {$other eq $inst} {
      continue
    }
    lassign [eco_centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance
        || ($distance == $best_distance && [$other getName] < [$best getName])} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# Put a new flop into the chain right after another.
proc eco_stitch_after {previous inst} {
  set net [[$previous findITerm QN] getNet]
  set next {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [eco_is_scan_input $iterm]} {
      lappend next $iterm
    }
  }
  if {[llength $next] != 1} {
    eco_fail "[$previous getName] continues [llength $next] chains"
  }
  eco_connect [$inst findITerm SI] $net
  eco_connect [lindex $next 0] [[$inst findITerm QN] getNet]
  lappend ::eco_chain_pins {*}[eco_scan_pins [lindex $next 0]]
}

# Detailed route and its checks.
proc eco_detailed_route {report} {
  file delete -force $report
  if {[catch {detailed_route -output_drc $report -verbose 1} message]} {
    puts "eco: FAIL detailed_route stopped: $message"
    exit 1
  }
  set violations 0
  if {[file exists $report]} {
    set handle [open $report]
    foreach line [split [read $handle] \n] {
      if {[string match "violation type:*" $line]} {
        incr violations
      }
    }
    close $handle
  }
  puts "eco: detailed route ends with $violations violations"
  if {$violations > 0} {
    puts "eco: FAIL routing violations remain, see $report"
    exit 1
  }
  if {![design_is_routed]} {
    puts "eco: FAIL unrouted nets remain"
    exit 1
  }
}
