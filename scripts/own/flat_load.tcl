# Flat design load for sta

proc say {message} {
  puts "$::own_tag: $message"
  flush stdout
}

proc die {message} {
  puts "$::own_tag: FAIL $message"
  exit 1
}

foreach name {OWN_LIBS OWN_TOP_NETLIST OWN_TILE_NETLIST OWN_TOP_SPEF OWN_TILE_SPEF OWN_SDC OWN_MODE} {
  if {![info exists ::env($name)]} {
    die "$name is not set"
  }
}

# Libraries of one corner
foreach lib $::env(OWN_LIBS) {
  if {![file exists $lib]} {
    die "missing Liberty $lib"
  }
  read_liberty $lib
}

# Both netlists, the top linked over the tile
foreach netlist [list $::env(OWN_TILE_NETLIST) $::env(OWN_TOP_NETLIST)] {
  if {![file exists $netlist]} {
    die "missing netlist $netlist"
  }
  read_verilog $netlist
}
if {[catch {link_design dpd_top} error]} {
  die "link_design: $error"
}
set tiles {}
foreach cell [get_cells -filter "ref_name == dpd_tile" *] {
  lappend tiles [get_full_name $cell]
}
set tiles [lsort $tiles]
if {[llength $tiles] != 8} {
  die "[llength $tiles] dpd_tile instances in the top"
}
say "linked dpd_top over [llength $tiles] tiles"

# Parasitics, the tile's once for each copy
foreach spef [list $::env(OWN_TOP_SPEF) $::env(OWN_TILE_SPEF)] {
  if {![file exists $spef]} {
    die "missing parasitics $spef"
  }
}
read_spef $::env(OWN_TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(OWN_TILE_SPEF)
}
say "parasitics read for the top and [llength $tiles] tile copies"

# Constraints of one mode, with the clocks through the built trees. The
# port budgets count from the registers' mean arrival on the built tree, which
# the SDC measures only when it is told that the tree is built; without it,
# the first flat run (on p6) read the ports against an ideal clock and failed
# them by the tree's 700 ps.
set ::dpd_top_mode $::env(OWN_MODE)
set ::clock_tree_built 1
read_sdc $::env(OWN_SDC)
set_propagated_clock [all_clocks]
