# dpd_top tap and end cells

# Rows stop 0.324 um (six sites) short of each macro's east and west edges,
# and one row short of its north and south edges.
# - East and west: with rows up to the SRAMs' pin edges, cells abutted the
#   pins, and the detailed route of run p6 kept two M2 spacing violations
#   between their wires and the SRAMs' edge (kernel0 and pattern_a1) through
#   its stubborn iterations. The tile keeps its own 1.08 um margin inside.
# - North and south: a row that abuts a macro draws its follow-pin rail
#   (0.018 um wide on the row edge) 9 nm into the macro. Sign-off's routing
#   check of run p6 counted 18 shorts between the VDD rails on M1 and M2 and
#   the tiles' abstract obstructions along their north and south edges. A
#   halo under one row (0.2 um) removes only the abutting row, and the strips
#   keep 7 rows north of the tiles and 5 south.
# Rows within 0.6 um of an SRAM's north or south edge go too. The SRAMs'
# power grids keep the top grid's straps 0.5 um off the SRAMs, so a rail on
# such a row gets no via to the M5 straps over its whole length beside the
# SRAM, and reaches the grid only through some 30 um of 18 nm M1 and M2 at
# its ends. In run p8 the clock tree's buffers were legalized onto the row
# just above u_kernel0, and sign-off read 3.89% of drop there (s11), against
# 0.4% on the rows above it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_halo_x [expr {round(0.324 * $dbu)}]
set sram_halo_y [expr {round(0.6 * $dbu)}]
set cut_rows 0
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set west [expr {[$box xMin] - $sram_halo_x}]
  set east [expr {[$box xMax] + $sram_halo_x}]
  set south [expr {[$box yMin] - $sram_halo_y}]
  set north [expr {[$box yMax] + $sram_halo_y}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $south || [$row_box yMin] >= $north
        || [$row_box xMax] <= $west || [$row_box xMin] >= $east} {
      continue
    }
    set site [$row getSite]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set sites [$row getSiteCount]
    set name [$row getName]
    set left [expr {max(0, min($sites, int(floor(double($west - $origin_x) / $spacing))))}]
    set right [expr {max(0, min($sites, int(ceil(double($east - $origin_x) / $spacing))))}]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $left $spacing
    }
    if {$right < $sites} {
      odb::dbRow_create $block ${name}_e $site [expr {$origin_x + $right * $spacing}] $origin_y \
        $orient HORIZONTAL [expr {$sites - $right}] $spacing
    }
    incr cut_rows
  }
}
puts "tapcell: $cut_rows rows cut around the SRAMs with 0.6 um at their north and south edges"

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0.324 \
  -halo_width_y 0.2
