# dpd_top clock tree setup

# The clock routes on M4 and above, mostly M5, whose resistance is well
# under the platform's clock wire estimate. Size the tree for M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# Take the SRAMs off the tree. The tree builder would put them on the macro
# tree with the tiles and clock them well ahead of the sequencer's flops.
# clock.tcl gives each one a buffer on the register tree once it is built.
set ::dpd_sram_clocks {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set clock_pin [$inst findITerm clk]
    set driver [[$clock_pin getNet] getFirstOutput]
    lappend ::dpd_sram_clocks [$inst getName] [[$driver getInst] getName] [[$driver getMTerm] getName]
    $clock_pin disconnect
  }
}
puts "clock: [expr {[llength $::dpd_sram_clocks] / 3}] SRAM clock pins set aside"

# The tiles get a tree of their own, which clock.tcl builds once the
# registers' tree stands. With the tiles and the registers on one net, the
# tree builder rooted a single tree at the middle of the die, so the
# sequencer's registers, which lie by the port, were clocked through 560 um
# of trunk and six wire buffers; those wires read up to 200 ps slower at
# global route than the placement estimate, and the fast corner then missed
# hold by 330 ps at the pattern SRAMs (run p4). Given a net of their own,
# the builder's tree for the eight pins in a row ran down the channels
# between tiles and back, and reached the pins 157 ps apart.
set ::dpd_tile_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dpd_tile"} {
    set clock_pin [$inst findITerm clk]
    lappend ::dpd_tile_clocks [$inst getName]
    $clock_pin disconnect
  }
}
if {[llength $::dpd_tile_clocks] != 8} {
  utl::error FLW 972 "clock: [llength $::dpd_tile_clocks] tile clock pins, not 8"
}
puts "clock: 8 tile clock pins set aside"
