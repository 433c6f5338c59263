# Handoff parasitics

foreach name {HANDOFF_DB HANDOFF_RULES HANDOFF_STEM HANDOFF_CORNERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff: $name is not set"
    exit 1
  }
}
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
puts "handoff: extracting [$block getName] from [file tail $::env(HANDOFF_DB)]"

# ASAP7 ships one rule set with one model, which sign-off uses at every
# corner, so one extraction serves them all. The database is never written
# after it, because extraction drops the router's patch shapes.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)

set first ""
foreach corner $::env(HANDOFF_CORNERS) {
  set spef $::env(HANDOFF_STEM)_$corner.spef
  if {$first eq ""} {
    write_spef $spef
    set first $spef

    # Mark the divider as |. The netlist is flat, so a slash in a name such
    # as g_pair[0].g_phase[1].u_phase/net6555 is part of it, and a reader
    # would look for an instance there.
    if {![catch {exec grep -m1 -E {^\*[0-9]+ \S*[^\\ ]/} $spef}]} {
      exec sed -i {0,/^\*DIVIDER \//s//*DIVIDER |/} $spef
      puts "handoff: names hold slashes, divider set to |"
    }
  } else {
    file copy -force $first $spef
  }
  puts "handoff: wrote [file tail $spef]"
}
