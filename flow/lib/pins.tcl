# Pin placement helpers

# Track of a routing layer nearest to a coordinate, in microns.
proc dpd_track {layer_name coordinate} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set dbu [$block getDbUnitsPerMicron]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set target [expr {round($coordinate * $dbu)}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [expr {double($best) / $dbu}]
}

# Place a list of pins along one die edge, one slot each, from a first
# position in steps. An empty name leaves its slot free. West and east slots
# run north to south, north and south slots west to east. The pins are fixed,
# so that the flow's own pin placer leaves them where they are.
proc dpd_place_edge {edge layer_name names first step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set width [expr {double([$layer getWidth]) / $dbu}]
  set length 0.2
  set placed 0

  set position $first
  foreach name $names {
    if {$name ne ""} {
      if {[$block findBTerm $name] eq "NULL"} {
        utl::error FLW 911 "pins: no port $name"
      }
      set along [dpd_track $layer_name $position]
      switch $edge {
        west {
          set location [list [expr {double([$die xMin]) / $dbu + $length / 2}] $along]
          set size [list $length $width]
        }
        east {
          set location [list [expr {double([$die xMax]) / $dbu - $length / 2}] $along]
          set size [list $length $width]
        }
        south {
          set location [list $along [expr {double([$die yMin]) / $dbu + $length / 2}]]
          set size [list $width $length]
        }
        north {
          set location [list $along [expr {double([$die yMax]) / $dbu - $length / 2}]]
          set size [list $width $length]
        }
      }
      place_pin -pin_name $name -layer $layer_name -location $location \
        -pin_size $size -force_to_die_boundary
      incr placed
    }
    if {$edge in {west east}} {
      set position [expr {$position - $step}]
    } else {
      set position [expr {$position + $step}]
    }
  }
  puts "pins: $placed on the $edge edge ($layer_name)"
}

# Bus bits in order, from low to high.
proc dpd_bus {name low high} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Empty slots.
proc dpd_gap {count} {
  return [lrepeat $count ""]
}

# Slot pitch that spreads count slots over a span, whole tracks only.
proc dpd_slot_pitch {layer_name span count} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set pitch [expr {double([$layer getPitch]) / [$block getDbUnitsPerMicron]}]
  return [expr {floor($span / ($count - 1) / $pitch) * $pitch}]
}
