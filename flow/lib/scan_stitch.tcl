# Scan chain stitching by location

# The placed scan flops are cut into equal bands by height, one chain a band,
# the northern band on scan_in[0]. Each band is walked west to east in
# columns, up one column and down the next, so that every chain starts near
# the west edge and ends near the east edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8
set column_width 5.0

# find the chain ends behind the port buffers
proc dpd_scan_in_net {block name} {
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    [$block findBTerm $name] connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

proc dpd_scan_out_pin {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {[string match BUF* [[$driver getMaster] getName]]} {
          return [$driver findITerm A]
        }
      }
    }
  }
  return $bterm
}

# collect placed scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 921 "scan: only $count scan flops"
}
puts "scan: stitching $count flops into $chains chains"

# cut into bands by height, north first
set flops [lsort -real -decreasing -index 2 $flops]
set total_length 0.0
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set band [lrange $flops $first $last]

  # order the band in columns, alternately up and down
  set columns [dict create]
  foreach flop $band {
    dict lappend columns [expr {int([lindex $flop 1] / $column_width)}] $flop
  }
  set order {}
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    if {$upward} {
      lappend order {*}[lsort -real -increasing -index 2 [dict get $columns $column]]
    } else {
      lappend order {*}[lsort -real -decreasing -index 2 [dict get $columns $column]]
    }
    set upward [expr {!$upward}]
  }

  # connect scan_in, the flops and scan_out in that order
  set previous [dpd_scan_in_net $block "scan_in\[$chain\]"]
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
  set out_pin [dpd_scan_out_pin $block "scan_out\[$chain\]"]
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

  set total_length [expr {$total_length + $length}]
  puts [format "scan: chain %d has %d flops, %.0f um between flops" $chain [llength $order] $length]
}
puts [format "scan: %.0f um of chain wiring in all" $total_length]
