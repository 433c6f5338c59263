# dpd_top clock tree setup

# The clock routes on M4 and above, mostly M5, whose resistance is well
# under the platform's clock wire estimate. Size the tree for M5.
set_wire_rc -clock -layer M5

# Take the SRAMs off the tree. The tree builder would put them on the macro
# tree with the tiles and clock them well ahead of the sequencer's flops.
# clock.tcl hangs each one on the register tree once it is built.
set ::dpd_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set clock_pin [$inst findITerm clk]
    set driver [[$clock_pin getNet] getFirstOutput]
    lappend ::dpd_sram_clocks [$inst getName] [[$driver getInst] getName] [[$driver getMTerm] getName]
    $clock_pin disconnect
  }
}
puts "clock: [expr {[llength $::dpd_sram_clocks] / 3}] SRAM clock pins set aside"
