# Spare stage parasitics

foreach name {SPARE_DB SPARE_RULES SPARE_SPEF SPARE_PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco: FAIL $name is not set"
    exit 1
  }
}
read_db $::env(SPARE_DB)

# Give the cuts the platform's resistances, as sign-off's extraction does;
# the technology LEF leaves them at zero.
set handle [open $::env(SPARE_PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $handle] \n] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $handle
if {$cuts == 0} {
  puts "eco: FAIL no via resistance in setRC.tcl"
  exit 1
}

# Extract with the kit's one rule set, in a session that writes no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SPARE_RULES)
write_spef $::env(SPARE_SPEF)

# Mark the divider as |, since flat names hold slashes.
if {![catch {exec grep -m1 -E {^\*[0-9]+ \S*[^\\ ]/} $::env(SPARE_SPEF)}]} {
  exec sed -i {0,/^\*DIVIDER \//s//*DIVIDER |/} $::env(SPARE_SPEF)
}
puts "eco: extracted [file tail $::env(SPARE_DB)] with $cuts cut resistances"
