# dpd_top macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Macros sit on a 2.16 um grid in y, a whole number of rows and of M4
# tracks, so that their side pins meet the top's tracks. The SRAMs of a
# stack stand 0.144 um (three M4 tracks) apart: abutting, the pin of each
# SRAM's lowest read bit (rd_out[0], 0.048 um above its edge on M4) broke
# the M4 spacing to the SRAM below, six violations that the detailed router
# could not remove in a trial top. The gap holds no row, so the power grid
# meets no strip of rows between them (PDN-0179), and it keeps every side
# pin on a track.
set row_grid 2.16
set stack_gap 0.144

proc dpd_instances {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc dpd_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc dpd_place {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macros: %-22s %-4s at %8.3f %8.3f" [$inst getName] $orient $x $y]
}

# The tile that drives a tile's pin, or NULL.
proc dpd_tile_before {tile pin} {
  set net [[$tile findITerm $pin] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "dpd_tile"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Mean y of a tile's bus pins, in the tile's frame.
proc dpd_tile_bus_middle {name} {
  set master [[ord::get_db] findMaster dpd_tile]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[string match "${name}\\\[*" [$mterm getName]]} {
      set box [$mterm getBBox]
      set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# Bottom of a stack centred on a height, clamped into the core.
proc dpd_stack_bottom {middle stack_height bottom top grid} {
  set y [expr {$middle - $stack_height / 2}]
  set y [expr {min(max($y, $bottom), $top - $stack_height)}]
  set snapped [expr {ceil($y / $grid - 1e-6) * $grid}]
  if {$snapped + $stack_height > $top} {
    set snapped [expr {floor($y / $grid + 1e-6) * $grid}]
  }
  return $snapped
}

# Order the tiles along the hop chain. Tile 0 takes its inputs from the
# top's launch registers, each later tile from the tile before it.
set tiles [dpd_instances dpd_tile]
if {[llength $tiles] != 8} {
  utl::error FLW 941 "macros: [llength $tiles] dpd_tile instances, not 8"
}
set next [dict create]
set first {}
foreach tile $tiles {
  set before [dpd_tile_before $tile rst_n_in]
  if {$before eq "NULL"} {
    lappend first $tile
  } else {
    dict set next [$before getName] $tile
  }
}
if {[llength $first] != 1} {
  utl::error FLW 942 "macros: [llength $first] tiles start the hop chain"
}
set order [lindex $first 0]
while {[dict exists $next [[lindex $order end] getName]]} {
  lappend order [dict get $next [[lindex $order end] getName]]
}
if {[llength $order] != 8} {
  utl::error FLW 943 "macros: the hop chain holds [llength $order] tiles"
}

# Place the row, all in one orientation so that every hop runs straight.
set tile_y $::env(TOP_TILE_Y)
set index 0
foreach tile $order {
  set x [expr {$::env(TOP_TILE_X) + $index * $::env(TOP_TILE_PITCH)}]
  dpd_place $tile $x $tile_y R0

  # check that tile k drives DAC codes 96k to 96k+95
  set net [[$tile findITerm "dac_code\[0\]"] getNet]
  set port [expr {$net eq "NULL" ? "" : [[lindex [$net getBTerms] 0] getName]}]
  if {$port ne "dac_code\[[expr {96 * $index}]\]"} {
    utl::error FLW 944 "macros: [$tile getName] in slot $index drives '$port'"
  }
  incr index
}
set tile_zero [lindex $order 0]

# West zone columns, from the pin zone to tile 0
set pattern [dpd_instances fakeram_256x64]
set bank_a [lmap inst $pattern {expr {[string match *pattern_a* [$inst getName]] ? $inst : [continue]}}]
set bank_b [lmap inst $pattern {expr {[string match *pattern_b* [$inst getName]] ? $inst : [continue]}}]
set kernel [dpd_instances fakeram7_64x256]
if {[llength $bank_a] != 3 || [llength $bank_b] != 3 || [llength $kernel] != 2} {
  utl::error FLW 945 "macros: expected banks of 3 and 2 kernel SRAMs"
}
lassign [dpd_size [lindex $bank_a 0]] pattern_width pattern_height
lassign [dpd_size [lindex $kernel 0]] kernel_width kernel_height

set bank_a_x [expr {$core_x + $::env(TOP_PIN_ZONE)}]
set bank_b_x [expr {$bank_a_x + $pattern_width + $::env(TOP_READ_COLUMN)}]
set kernel_x [expr {$bank_b_x + $pattern_width + $::env(TOP_BANK_GAP)}]
set sequencer_column [expr {[[$tile_zero getBBox] xMin] / double($dbu) - $kernel_x - $kernel_width}]
puts [format "macros: sequencer column %.3f um" $sequencer_column]

# Stand the banks level with tile 0's symbol pins, which take the rows, slice
# 0 (row bits 63:0, the earliest symbols) at the north.
set stack_height [expr {3 * $pattern_height + 2 * $stack_gap}]
set middle [expr {$tile_y + [dpd_tile_bus_middle sym_in]}]
set y [dpd_stack_bottom $middle $stack_height $core_bottom $core_top $row_grid]
foreach a [lreverse $bank_a] b [lreverse $bank_b] {
  dpd_place $a $bank_a_x $y MY
  dpd_place $b $bank_b_x $y R0
  set y [expr {$y + $pattern_height + $stack_gap}]
}

# Stand the kernel SRAMs level with tile 0's kernel pins.
set stack_height [expr {2 * $kernel_height + $stack_gap}]
set middle [expr {$tile_y + [dpd_tile_bus_middle kern_in]}]
set y [dpd_stack_bottom $middle $stack_height $core_bottom $core_top $row_grid]
foreach memory [lreverse $kernel] {
  dpd_place $memory $kernel_x $y MY
  set y [expr {$y + $kernel_height + $stack_gap}]
}

# Keep cells out of the slivers under 3 um wide between an SRAM and the core
# edge or another SRAM: cells there reach the rest only around the SRAM. In
# a trial tree (run p5) a clock buffer legalized into the 1.08 um strip
# under the kernel stack, and its net took 322 um of global route for 74 um
# of bounding box (+160 ps at the slow corner). The rows are cut there
# before the tap step, so that no cell, tap or end cap stands in a sliver.
set sliver [expr {3.0 * $dbu}]
set srams [concat $bank_a $bank_b $kernel]
set slivers {}
foreach memory $srams {
  set box [$memory getBBox]
  if {[$box yMin] - [$core yMin] < $sliver} {
    lappend slivers [list [$box xMin] [$core yMin] [$box xMax] [$box yMin]]
  }
  if {[$core yMax] - [$box yMax] < $sliver} {
    lappend slivers [list [$box xMin] [$box yMax] [$box xMax] [$core yMax]]
  }
  if {[$box xMin] - [$core xMin] < $sliver} {
    lappend slivers [list [$core xMin] [$box yMin] [$box xMin] [$box yMax]]
  }
  foreach other $srams {
    set next [$other getBBox]
    set gap [expr {[$next xMin] - [$box xMax]}]
    if {$gap > 0 && $gap < $sliver} {
      lappend slivers [list [$box xMax] [expr {max([$box yMin], [$next yMin])}] \
        [$next xMin] [expr {min([$box yMax], [$next yMax])}]]
    }
  }
}
set cuts 0
foreach area $slivers {
  lassign $area x0 y0 x1 y1
  if {$x1 <= $x0 || $y1 <= $y0} {
    continue
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} {
      continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set orient [$row getOrient]
    set count [$row getSiteCount]
    set west [expr {max(0, ($x0 - $origin_x) / $width)}]
    set east [expr {min($count, ($x1 - $origin_x + $width - 1) / $width)}]
    odb::dbRow_destroy $row
    if {$west > 0} {
      odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $west $width
    }
    if {$east < $count} {
      odb::dbRow_create $block ${name}_e $site [expr {$origin_x + $east * $width}] $origin_y \
        $orient HORIZONTAL [expr {$count - $east}] $width
    }
    incr cuts
  }
}
puts "macros: [llength $slivers] slivers beside the SRAMs, $cuts row cuts"

# Block the first M3 track outside an SRAM's pin edge where an M3 wire fits
# but a VIA23 does not. The kernel SRAMs' east edges stand 27 nm short of an
# M3 track and the A banks' 29 nm, so a VIA23 there brings its M2 end (14 nm
# from the track) within 13 or 15 nm of the SRAM's M2 obstruction, against
# 18 nm. A wire on that track can only leave at its own pin or past the
# SRAM's corners, and the ECO route of run p8 ended on such a via
# (kernel_data[100] at u_kernel0). The strip covers the track's wire, so the
# next track, which takes both, stays free.
set tech [[ord::get_db] getTech]
set m2 [$tech findLayer M2]
set m3 [$tech findLayer M3]
set m3_half [expr {[$m3 getWidth] / 2}]
set via_half 0
foreach box [[$tech findVia VIA23] getBoxes] {
  if {[$box getTechLayer] eq $m2} {
    set via_half [expr {max($via_half, [$box xMax])}]
  }
}
set m3_tracks [[$block findTrackGrid $m3] getGridX]
set strips 0
foreach memory $srams {
  set box [$memory getBBox]

  # find the first track outside the pin edge (pins east under MY)
  if {[$memory getOrient] eq "MY"} {
    set edge [$box xMax]
    set track [lindex $m3_tracks [expr {[lsearch -integer -sorted -bisect $m3_tracks $edge] + 1}]]
    set distance [expr {$track - $edge}]
    set strip [list $edge [expr {$track + $m3_half}]]
  } else {
    set edge [$box xMin]
    set track [lindex $m3_tracks [lsearch -integer -sorted -bisect $m3_tracks [expr {$edge - 1}]]]
    set distance [expr {$edge - $track}]
    set strip [list [expr {$track - $m3_half}] $edge]
  }
  if {$distance - $m3_half < [$m3 getSpacing] || $distance - $via_half >= [$m2 getSpacing]} {
    continue
  }

  # block it over the SRAM's height
  odb::dbObstruction_create $block $m3 [lindex $strip 0] [$box yMin] [lindex $strip 1] [$box yMax]
  puts [format "macros: %-22s M3 track %.3f um outside its pin edge blocked" [$memory getName] \
    [expr {double($distance) / $dbu}]]
  incr strips
}
puts "macros: $strips M3 strips along SRAM pin edges"
