# Spare stage timing at one corner

foreach name {SPARE_DB SPARE_SDC SPARE_LIBS SPARE_SPEF SPARE_TABLE SPARE_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco: FAIL $name is not set"
    exit 1
  }
}
source [file join [file dirname [info script]] .. handoff parasitics.tcl]

# Read the mode's constraints as sign-off does: one corner, the tree built,
# the budgets referenced to the register nearest the mean clock arrival.
foreach lib $::env(SPARE_LIBS) {
  read_liberty $lib
}
read_db $::env(SPARE_DB)
read_handoff_spef $::env(SPARE_SPEF)
require_annotation [file tail $::env(SPARE_DB)]
set ::clock_tree_built 1
read_sdc $::env(SPARE_SDC)
set block [ord::get_db_block]
set handle [open $::env(SPARE_TABLE) w]

# Clock-pin slew: the largest transition at a register's, a clock gate's or
# a macro's clock pin, which sign-off's clocks check holds to its limit at
# the typical corner. At that corner the stage judges this alone.
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] $pin
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match ICG* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
      continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      puts "eco: FAIL no timing pin for $name"
      exit 1
    }
    dict set clock_pins $name $pin
  }
}
set slew_worst ""
set slew_pin ""
dict for {name pin} $clock_pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    puts "eco: FAIL no slew at $name"
    exit 1
  }
  if {$slew_worst eq "" || $slew > $slew_worst} {
    set slew_worst $slew
    set slew_pin $name
  }
}
if {$slew_worst eq ""} {
  puts "eco: FAIL no clock pins"
  exit 1
}
puts $handle "clock_slew\t$slew_worst\t$slew_pin\t[dict size $clock_pins]"
puts "eco: $::env(SPARE_CORNER) largest clock-pin slew [format %.2f $slew_worst] ps at $slew_pin\
  over [dict size $clock_pins] clock pins"
if {$::env(SPARE_CORNER) eq "TT"} {
  close $handle
  exit 0
}

# Endpoints: register, clock gate and macro data inputs, and output ports
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(SDF|DFF|ICG)} [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {CLK clk}} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      puts "eco: FAIL no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
      exit 1
    }
    puts $handle "end\t[get_full_name $pin]\t[get_property $pin slack_max]\t[get_property $pin slack_min]"
    incr count
  }
}
foreach port [all_outputs] {
  puts $handle "end\t[get_full_name $port]\t[get_property $port slack_max]\t[get_property $port slack_min]"
  incr count
}

# Budget references and the watched inputs
foreach clock [lmap item [all_clocks] {get_property $item name}] {
  set budget [at_mean_arrival $clock]
  if {![dict exists $budget -reference_pin]} {
    puts "eco: FAIL the budget of $clock names no reference register"
    exit 1
  }
  puts $handle "reference\t$clock\t[get_full_name [dict get $budget -reference_pin]]"
  puts $handle "mean_arrival\t$clock\t[mean_clock_arrival $clock]"
}
set watched [expr {[info exists ::env(SPARE_WATCH)] ? $::env(SPARE_WATCH) : {}}]
foreach port $watched {
  foreach delay {max min} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1]
    set slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "INF"}]
    puts $handle "from\t$port\t$delay\t$slack"
  }
}
puts $handle "worst\t[expr {[sta::worst_slack_cmd max] * 1e12}]\t[expr {[sta::worst_slack_cmd min] * 1e12}]"
close $handle
puts "eco: $::env(SPARE_CORNER) setup [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
  hold [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps over $count endpoints"
