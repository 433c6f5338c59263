# Spare cell placement

source [file join [file dirname [info script]] .. eco common.tcl]
foreach name {SPARE_LEVEL SPARE_DB_IN SPARE_DB_OUT SPARE_FILL_CELLS SPARE_RECORDS SPARE_LAYERS SPARE_FILL_UNDER_CLOCK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    eco_fail "$name is not set"
  }
}
set level $::env(SPARE_LEVEL)
set records $::env(SPARE_RECORDS)
file mkdir $records

read_db $::env(SPARE_DB_IN)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set start [eco_snapshot $block]
puts "eco: spares for [$block getName] ($level) from [file tail $::env(SPARE_DB_IN)]"

# Cluster contents
set library L
set full_cells {
  inv0 INVx1 inv1 INVx1 nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1
  aoi AOI21x1 oai OAI21x1 xor XOR2x1 buf BUFx2
}
set small_cells {inv0 INVx1 inv1 INVx1 buf0 BUFx2 buf1 BUFx2 nand NAND2x1 nor NOR2x1}
set flop_cell SDFHx1
set tie_cell TIELOx1

proc master_of {cell} {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$::library]
  if {$master eq "NULL"} {
    eco_fail "no master ${cell}_ASAP7_75t_$::library"
  }
  return $master
}

# Cluster grid over an area at a pitch of at most limit um; centres in um.
proc grid {x0 y0 x1 y1 limit} {
  set columns [expr {int(ceil(($x1 - $x0) / $limit - 1e-9))}]
  set rows [expr {int(ceil(($y1 - $y0) / $limit - 1e-9))}]
  set pitch_x [expr {($x1 - $x0) / $columns}]
  set pitch_y [expr {($y1 - $y0) / $rows}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list $row $column [expr {$x0 + ($column + 0.5) * $pitch_x}] \
        [expr {$y0 + ($row + 0.5) * $pitch_y}]]
    }
  }
  return [list $pitch_x $pitch_y $points]
}

# Macro outlines in um, with a halo
proc macro_boxes {halo} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / $::units - $halo}] [expr {[$box yMin] / $::units - $halo}] \
        [expr {[$box xMax] / $::units + $halo}] [expr {[$box yMax] / $::units + $halo}]]
    }
  }
  return $boxes
}

# Move a point out of every macro to the nearest edge outside it; return
# the point and how far it moved.
proc clear_of_macros {x y boxes} {
  set moved 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set best {}
    foreach candidate [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
      lassign $candidate cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq {} || $distance < [lindex $best 2]} {
        set best [list $cx $cy $distance]
      }
    }
    lassign $best x y distance
    set moved [expr {$moved + $distance}]
  }
  return [list $x $y $moved]
}

# Clusters: name, kind, centre
set clusters {}
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($units)}]
set core_y0 [expr {[$core yMin] / double($units)}]
set core_x1 [expr {[$core xMax] / double($units)}]
set core_y1 [expr {[$core yMax] / double($units)}]
set limit 15.0
set strip_limit 66.5
if {$level eq "tile"} {
  lassign [grid $core_x0 $core_y0 $core_x1 $core_y1 $limit] pitch_x pitch_y points
  foreach point $points {
    lassign $point row column x y
    lappend clusters [list [format r%02dc%d $row $column] full $x $y]
  }
  puts "eco: tile grid [format %.2f $pitch_x] x [format %.2f $pitch_y] um, [llength $clusters] full clusters"
} else {
  # The west end holds the top's logic and its SRAMs up to the first tile.
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dpd_tile"} {
      set box [$inst getBBox]
      lappend tiles [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
        [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
    }
  }
  set tiles [lsort -real -index 0 $tiles]
  if {[llength $tiles] != 8} {
    eco_fail "expected 8 tiles, found [llength $tiles]"
  }
  lassign [lindex $tiles 0] west_x0 tile_y0 - tile_y1
  set west_x1 [expr {$west_x0 - 0.3}]
  lassign [grid $core_x0 $core_y0 $west_x1 $core_y1 $limit] pitch_x pitch_y points
  set boxes [macro_boxes 0.5]
  set dropped 0
  foreach point $points {
    lassign $point row column x y
    lassign [clear_of_macros $x $y $boxes] x y moved
    if {$moved > 0.5 * min($pitch_x, $pitch_y)} {
      incr dropped
      continue
    }
    lappend clusters [list [format w%02dc%d $row $column] full $x $y]
  }
  puts "eco: west end grid [format %.2f $pitch_x] x [format %.2f $pitch_y] um, [llength $clusters] full\
    clusters, $dropped points inside SRAMs left out"

  # Small clusters along the strips and channels around the tile row
  set strips {}
  set east_x1 [lindex [lindex $tiles end] 2]
  lappend strips [list s $west_x1 $core_y0 $core_x1 $tile_y0 x]
  lappend strips [list n $west_x1 $tile_y1 $core_x1 $core_y1 x]
  lappend strips [list e $east_x1 $tile_y0 $core_x1 $tile_y1 y]
  for {set index 0} {$index < 7} {incr index} {
    set left [lindex [lindex $tiles $index] 2]
    set right [lindex [lindex $tiles $index+1] 0]
    lappend strips [list ch$index $left $tile_y0 $right $tile_y1 y]
  }
  foreach strip $strips {
    lassign $strip stem x0 y0 x1 y1 axis
    set length [expr {$axis eq "x" ? $x1 - $x0 : $y1 - $y0}]
    set count [expr {int(ceil($length / $strip_limit - 1e-9))}]
    set pitch [expr {$length / $count}]
    for {set index 0} {$index < $count} {incr index} {
      if {$axis eq "x"} {
        set x [expr {$x0 + ($index + 0.5) * $pitch}]
        set y [expr {($y0 + $y1) / 2.0}]
      } else {
        set x [expr {($x0 + $x1) / 2.0}]
        set y [expr {$y0 + ($index + 0.5) * $pitch}]
      }
      lappend clusters [list ${stem}$index small $x $y]
    }
    puts "eco: strip $stem [format %.1f $length] um, $count small clusters [format %.2f $pitch] um apart"
  }
}

# Leaf nets of the level's own registers, by the places of their clock pins.
# The tile's must lie behind its clock gate.
set leaf_pins [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {$level eq "tile" && [lindex [eco_clock_root $net] 0] ne "inst"} {
    continue
  }
  lassign [eco_centre $inst] x y
  dict lappend leaf_pins [$net getName] [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
}
if {[dict size $leaf_pins] == 0} {
  eco_fail "no leaf nets found"
}

# The nearest leaf net to a point, and how far its nearest clock pin lies.
proc nearest_leaf {x y} {
  set best {}
  dict for {name points} $::leaf_pins {
    foreach point $points {
      lassign $point px py
      set distance [expr {hypot($px - $x, $py - $y)}]
      if {$best eq {} || $distance < [lindex $best 1]} {
        set best [list $name $distance]
      }
    }
  }
  return $best
}

# A flop goes into a full cluster that has a leaf within reach: any in the
# tile, within 10 um at the top, where logic is sparse.
set reach [expr {$level eq "tile" ? 1e9 : 10.0}]

# Create the spares near their centres
set spares {}
set tie_nets {}
set leaf_nets [dict create]
set movable [dict create]
set flops 0
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach cluster $clusters {
  lassign $cluster name kind x y
  set cells [expr {$kind eq "full" ? $full_cells : $small_cells}]
  set leaf {}
  if {$kind eq "full"} {
    lassign [nearest_leaf $x $y] leaf_name distance
    if {$distance <= $reach} {
      set leaf $leaf_name
      lappend cells flop $flop_cell
    }
  }
  set tie [eco_inst ${tie_cell}_ASAP7_75t_$library spare_${name}_tielo]
  set tie_net [eco_net spare_${name}_tie]
  [$tie findITerm L] connect $tie_net
  lappend tie_nets [$tie_net getName]
  set members [list $tie]
  foreach {role cell} $cells {
    set inst [eco_inst [[master_of $cell] getName] spare_${name}_$role]
    lappend members $inst
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getName] eq "CLK"} {
        $iterm connect [$block findNet $leaf]
        dict set leaf_nets $leaf 1
        continue
      }
      $iterm connect $tie_net
    }
  }

  # Start the members in two rows about the centre, for the legalizer.
  set offset 0
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
  set total 0
  foreach inst $members {
    incr total [[$inst getMaster] getWidth]
  }
  set half [expr {($total / 2 / $site_width + 1) * $site_width}]
  set cx [expr {int($x * $units)}]
  set cy [expr {int($y * $units)}]
  set line 0
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    if {$line == 0 && $offset + $width > $half} {
      set line 1
      set offset 0
    }
    $inst setLocation [expr {$cx - $half / 2 + $offset}] [expr {$cy + ($line - 1) * $row_height}]
    $inst setPlacementStatus PLACED
    dict set movable [$inst getName] 1
    incr offset $width
    lappend spares [list $inst $name $kind $leaf]
  }
  if {$leaf ne ""} {
    incr flops
  }
}
puts "eco: [llength $clusters] clusters, [llength $spares] cells with their ties, $flops flops on\
  [dict size $leaf_nets] leaf nets"

# Take out the fill, legalize the spares around the locked start cells, and
# fill again around them. The fill under a clock wire on a layer where a
# spare has metal of its own (clock_shapes.py) stays in place meanwhile, so
# that no spare lands under that wire and no clock net is routed again but
# the leaf nets that take a spare flop.
set under_clock [dict create]
set handle [open $::env(SPARE_FILL_UNDER_CLOCK)]
foreach name [split [string trim [read $handle]] \n] {
  if {$name ne ""} {
    dict set under_clock $name 1
  }
}
close $handle
set fillers [eco_take_fill $block $::env(SPARE_FILL_CELLS)]
set taken {}
set kept_fill 0
foreach record $fillers {
  lassign $record name master_name location orient status
  if {![dict exists $under_clock $name]} {
    lappend taken $record
    continue
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  incr kept_fill
}
if {$kept_fill != [dict size $under_clock]} {
  eco_fail "[dict size $under_clock] fillers listed under clock wires, $kept_fill found"
}
puts "eco: $kept_fill fillers under clock wires on the spares' layers stay in place"
eco_legalize $block $movable
set fill_removed [eco_restore_fill $block $taken $::eco_added]
set fill_added [eco_fill_holes $block $start refill_ $::env(SPARE_FILL_CELLS)]
puts "eco: [llength $fill_removed] of [llength $fillers] fillers under the spares removed,\
  $fill_added fillers put in the holes"

# Hold the spares where they stand, out of reach of any later repair. A
# dont_touch cell gets no supply from global_connect, so connect first.
global_connect
foreach entry $spares {
  set inst [lindex $entry 0]
  $inst setPlacementStatus LOCKED
  $inst setDoNotTouch 1
}
if {[catch {check_placement -verbose} message]} {
  eco_fail "placement is not legal: $message"
}
eco_check_moved $start $block

# Farthest logic cell of the covered rows from its nearest cluster
set centres {}
foreach cluster $clusters {
  lassign $cluster name kind x y
  if {$kind eq "full"} {
    lappend centres [list $x $y]
  }
}
set farthest 0.0
set farthest_name ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match spare_* [$inst getName]]
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  lassign [eco_centre $inst] x y
  set x [expr {$x / double($units)}]
  set y [expr {$y / double($units)}]
  if {$level eq "top" && $x > $west_x1} {
    continue
  }
  set nearest 1e9
  foreach centre $centres {
    set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
}
puts "eco: farthest logic cell from a full cluster: [format %.2f $farthest] um ($farthest_name)"

# Find the pin access of the new cells while every net is a regular one.
# The router keeps the design that it read until the session ends, so the
# route runs in a session of its own.
lassign $::env(SPARE_LAYERS) bottom clock_bottom top
set_routing_layers -signal $bottom-$top -clock $clock_bottom-$top
pin_access
puts "eco: pin access of every cell"

write_db $::env(SPARE_DB_OUT)
puts "eco: wrote [file tail $::env(SPARE_DB_OUT)]"

# Records: spares, nets to route, removed fill, counts
set handle [open [file join $records spares.tsv] w]
puts $handle "name\tmaster\tcluster\tkind\tx_um\ty_um\tarea_um2\tclock"
foreach entry $spares {
  lassign $entry inst name kind leaf
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
  set clock [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" ? [eco_plain $leaf] : ""}]
  puts $handle [join [list [$inst getName] [$master getName] $name $kind [format %.3f [expr {$x / double($units)}]] \
    [format %.3f [expr {$y / double($units)}]] [format %.5f $area] $clock] \t]
}
close $handle
set handle [open [file join $records route_nets.txt] w]
foreach name [concat $tie_nets [dict keys $leaf_nets]] {
  puts $handle $name
}
close $handle
set handle [open [file join $records fill_removed.txt] w]
foreach name $fill_removed {
  puts $handle $name
}
close $handle
set handle [open [file join $records place_counts.tsv] w]
puts $handle "clusters\t[llength $clusters]"
puts $handle "spare_cells\t[llength $spares]"
puts $handle "flops\t$flops"
puts $handle "tie_nets\t[llength $tie_nets]"
puts $handle "leaf_nets\t[dict size $leaf_nets]"
puts $handle "fill_removed\t[llength $fill_removed]"
puts $handle "fill_added\t$fill_added"
puts $handle "fill_kept_clock\t$kept_fill"
puts $handle "farthest_um\t[format %.2f $farthest]"
close $handle
