# dpd_top scan chains

# The top's flops form one chain a clock, so that no lockup latch is needed:
# chain 8 on clk (gated branches included), chain 9 on reg_clk. Chains 0 to
# 7 run through the tiles and are wired in the RTL. Each chain leaves the
# pin zone eastward through the northern half of its flops and comes back
# through the southern half, column by column.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width 5.0

# Clock port that reaches a flop's clock pin through buffers and gates.
proc dpd_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [[$driver getInst] findITerm CLK]
    if {$source eq "NULL"} {
      set source [[$driver getInst] findITerm A]
    }
    if {$source eq "NULL"} {
      return ""
    }
    set net [$source getNet]
  }
  return ""
}

# A buffer right at a port, made if the flow left none.
proc dpd_port_buffer {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
  }

  # place it on the port, and let legalization move it into the rows
  # Named without the port's brackets (scan_out_8_port_buffer): the netlist
  # would write a bracketed name escaped, and the extracted parasitics then
  # name its pins apart from the netlist.
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set stem [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $master "${stem}_port_buffer"]
  set inner [odb::dbNet_create $block "${stem}_port_net"]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $inner
  }
  puts "scan: added a port buffer on $name"
  return $buffer
}

# collect the placed scan flops by clock
set domains [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set root [dpd_clock_root $inst]
    if {![dict exists $domains $root]} {
      utl::error FLW 961 "scan: [$inst getName] is clocked from '$root'"
    }
    set box [$inst getBBox]
    dict lappend domains $root [list $inst \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}

foreach chain {8 9} clock {clk reg_clk} {
  set flops [dict get $domains $clock]
  if {![llength $flops]} {
    utl::error FLW 962 "scan: no scan flops on $clock"
  }

  # north half eastward, south half westward, in columns
  set flops [lsort -real -decreasing -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  set order {}
  foreach band [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] eastward {1 0} {
    set columns [dict create]
    foreach flop $band {
      dict lappend columns [expr {int([lindex $flop 1] / $column_width)}] $flop
    }
    set keys [lsort -integer [dict keys $columns]]
    if {!$eastward} {
      set keys [lreverse $keys]
    }
    set upward [expr {!$eastward}]
    foreach column $keys {
      set direction [expr {$upward ? "-increasing" : "-decreasing"}]
      lappend order {*}[lsort -real $direction -index 2 [dict get $columns $column]]
      set upward [expr {!$upward}]
    }
  }

  # Keep a synchronizer's first stage off the end of the chain, where its
  # output would reach a port directly.
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match *sync_meta* [[lindex $order $last 0] getName]]} {
    incr last -1
  }
  if {$last < [llength $order] - 1} {
    set moved [lrange $order [expr {$last + 1}] end]
    set order [concat [lrange $order 0 [expr {$last - 1}]] $moved [list [lindex $order $last]]]
  }

  # connect scan_in, the flops and scan_out in that order
  set in_buffer [dpd_port_buffer $block "scan_in\[$chain\]"]
  set previous [[$in_buffer findITerm Y] getNet]
  set length 0.0
  set last_xy {}
  foreach flop $order {
    lassign $flop inst x y
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$last_xy ne {}} {
      set length [expr {$length + abs($x - [lindex $last_xy 0]) + abs($y - [lindex $last_xy 1])}]
    }
    set last_xy [list $x $y]
  }
  set out_pin [[dpd_port_buffer $block "scan_out\[$chain\]"] findITerm A]
  set old_net [$out_pin getNet]
  $out_pin disconnect
  $out_pin connect $previous

  # drop the tie that held scan_out low
  if {$old_net ne "NULL" && $old_net ne $previous} {
    foreach iterm [$old_net getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  puts [format "scan: chain %d on %s has %d flops, %.0f um between flops" $chain $clock [llength $order] $length]
}
