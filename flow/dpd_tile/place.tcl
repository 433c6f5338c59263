# dpd_tile placement guides

# Global placement sees the phases as fenced stripes across the tile, phase 0
# at the north next to the window pins, with each pair's coefficient
# multiples in a band on the boundary between its two phases. Unfenced, every
# phase spread over half the tile's height, its compressor nets ran up to
# 100 um and the window paths lost over 100 ps to wire.
#
# A column at the west edge holds the input registers, with the alignment
# line and the kernel registers fenced beside them around mid-height, from
# where they feed every stripe. Left to follow their pins, the line sat at the
# north end and the kernel at the south end, 170 um from the far stripes.
# Everything else stays outside the fences: the input registers at the west
# edge, the DAC output registers in a strip along the south edge and the
# output port buffers in a thin column at the east edge. The fences are lifted
# again once global placement is done, since the flow's own buffers join no
# fence and the detailed placer would push them out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set west_column 10.8
set input_strip 3.24
set east_column 1.62
set south_strip 2.7
set pair_band 4.05
set left [expr {double([$core xMin]) / $dbu + $west_column}]
set right [expr {double([$core xMax]) / $dbu - $east_column}]
set bottom [expr {double([$core yMin]) / $dbu + $south_strip}]
set top [expr {double([$core yMax]) / $dbu}]
set stripe [expr {($top - $bottom - 6 * $pair_band) / 12.0}]

# Fence the instances that match any of the patterns, leaving out the DAC
# output registers, within a box given in microns.
proc dpd_fence {name patterns x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        set matched 1
      }
    }
    if {!$matched || [string match {*/dac_code*} $inst_name]} {
      continue
    }
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  if {$area == 0.0} {
    utl::error FLW 931 "place: $patterns match nothing for $name"
  }
  set fill [expr {100.0 * $area / ($x1 - $x0) / ($y1 - $y0)}]
  puts [format "place: %-8s %6.2f to %6.2f um, %5.0f um2 of cells, %4.1f%% full" \
    $name $y0 $y1 $area $fill]
}

set column_left [expr {double([$core xMin]) / $dbu + $input_strip}]
set column_bottom [expr {$bottom + 0.15 * ($top - $bottom)}]
set column_top [expr {$top - 0.15 * ($top - $bottom)}]
dpd_fence column {u_align/* u_kernel/*} $column_left $column_bottom $left $column_top

for {set pair 0} {$pair < 6} {incr pair} {
  set upper_top [expr {$top - $pair * (2 * $stripe + $pair_band)}]
  set band_top [expr {$upper_top - $stripe}]
  set band_bottom [expr {$band_top - $pair_band}]
  set lower_bottom [expr {$band_bottom - $stripe}]
  dpd_fence phase[expr {2 * $pair}] [list [format {g_pair\[%d\].g_phase\[0\].u_phase/*} $pair]] \
    $left $band_top $right $upper_top
  dpd_fence pair$pair [list [format {g_pair\[%d\].u_pair/*} $pair]] $left $band_bottom $right $band_top
  dpd_fence phase[expr {2 * $pair + 1}] [list [format {g_pair\[%d\].g_phase\[1\].u_phase/*} $pair]] \
    $left $lower_bottom $right $band_bottom
}
