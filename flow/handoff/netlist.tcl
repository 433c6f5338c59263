# Handoff netlists

foreach name {HANDOFF_DB HANDOFF_NETLIST HANDOFF_PHYSICAL_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff: $name is not set"
    exit 1
  }
}
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
puts "handoff: netlists of [$block getName] from [file tail $::env(HANDOFF_DB)]"

# find the physical cells
# A master without a signal or clock pin is physical only: fill, tap and
# decap cells. Tie cells and macros keep their place in the netlist.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set signals 0
  foreach term [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$term getSigType] in {SIGNAL CLOCK}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical $master
  }
}
puts "handoff: physical only: $physical"

# logic netlist, for timing and equivalence
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
puts "handoff: wrote [file tail $::env(HANDOFF_NETLIST)]"

# physical netlist, with supplies, for LVS
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_NETLIST)
puts "handoff: wrote [file tail $::env(HANDOFF_PHYSICAL_NETLIST)]"
