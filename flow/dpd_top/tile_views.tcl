# dpd_tile views for the top

foreach name {TILE_VIEW_DB TILE_VIEW_STAGE TILE_VIEW_CORNER TILE_VIEW_LIBS TILE_VIEW_SDC TOP_VIEWS PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views: $name is not set"
    exit 1
  }
}
source [file join [file dirname [info script]] .. lib view_limit.tcl]
set corner $::env(TILE_VIEW_CORNER)
file mkdir $::env(TOP_VIEWS)

# One corner a session. With several corners loaded, every view takes the
# slow corner's clock-to-output, which hides hold misses at the top.
puts "views: dpd_tile at the $corner corner from [file tail $::env(TILE_VIEW_DB)]"
foreach lib $::env(TILE_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(TILE_VIEW_DB)
read_sdc $::env(TILE_VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file rootname $::env(TILE_VIEW_DB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# The tile's clock tree exists from 4_cts on. Before it, the clock stays
# ideal and the views carry no insertion delay.
set tree_built [expr {[string index $::env(TILE_VIEW_STAGE) 0] >= 4}]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# timing view
set view $::env(TOP_VIEWS)/dpd_tile_$corner.lib
write_timing_model -library_name dpd_tile_$corner $view

# Before the tree the model still states a clock tree path, the delay of the
# tile's clock gate into every flop at once (11 ns). The top would take it
# off every output arc and add it to every hold check, so it is removed.
if {!$tree_built} {
  set handle [open $view]
  set lines [split [read $handle] \n]
  close $handle
  set kept {}
  set count 0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[string trim $line] eq "timing() \{" && [string match *_clock_tree_path* [lindex $lines $index+2]]} {
      set closing "[string range $line 0 [string first t $line]-1]\}"
      while {[lindex $lines $index] ne $closing} {
        incr index
      }
      incr count
      continue
    }
    lappend kept $line
  }
  set handle [open $view w]
  puts -nonewline $handle [join $kept \n]
  close $handle
  puts "views: removed $count clock tree paths of the untreed tile"
}
view_transition_limit $view 320
puts "views: wrote dpd_tile_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(TOP_VIEWS)/dpd_tile.lef
  puts "views: wrote dpd_tile.lef"
}
