# Handoff abstract

foreach name {HANDOFF_DB HANDOFF_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff: $name is not set"
    exit 1
  }
}
read_db $::env(HANDOFF_DB)
puts "handoff: abstract of [[ord::get_db_block] getName] from [file tail $::env(HANDOFF_DB)]"

# Every layer that holds a shape is blocked whole, apart from the pins, so
# that no wire above the block needs to know its routing.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
puts "handoff: wrote [file tail $::env(HANDOFF_LEF)]"
