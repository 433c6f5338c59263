# Placement gate

# inputs
foreach name {DPD_DB DPD_SDC DPD_SLOW_LIBS DPD_FAST_LIBS DPD_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(DPD_DB) $::env(DPD_SDC) $::env(DPD_SLOW_LIBS) $::env(DPD_FAST_LIBS)] {
  if {![file exists $path]} {
    puts "check: missing $path"
    exit 1
  }
}
set failures 0
file mkdir $::env(DPD_REPORT)

# load the placed block at both corners
puts "check: reading [file tail $::env(DPD_DB)]"
define_corners slow fast
foreach lib $::env(DPD_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(DPD_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DPD_DB)

# Read the SDC as committed, and count every warning it raises, such as a
# pattern that matches nothing.
puts "check: reading [file tail $::env(DPD_SDC)]"
set ::dpd_sdc_warnings {}
rename ::sta::sta_warn ::dpd_sta_warn
proc ::sta::sta_warn {id message} {
  lappend ::dpd_sdc_warnings "STA-$id $message"
  ::dpd_sta_warn $id $message
}
read_sdc $::env(DPD_SDC)
rename ::sta::sta_warn {}
rename ::dpd_sta_warn ::sta::sta_warn
if {[llength $::dpd_sdc_warnings]} {
  puts "check: FAIL the SDC raised [llength $::dpd_sdc_warnings] warnings"
  incr failures
} else {
  puts "check: SDC read without warnings"
}

# Constrained endpoints, loops and clocks. With scan_en held at 1 the
# clock gate's test enable is held too, and OpenSTA then passes no edge to
# the gated registers, so a shift-mode SDC is read for its names alone and
# its endpoints are left to sign-off.
set setup_report [file join $::env(DPD_REPORT) check_setup.rpt]
if {[info exists ::env(DPD_SKIP_SETUP)] && $::env(DPD_SKIP_SETUP)} {
  puts "check: check_setup NOT RUN for [file tail $::env(DPD_SDC)]: with scan_en held at 1 OpenSTA passes no edge through the clock gate, so shift-mode endpoints are judged by signoff --early (constrained, every mode) instead"
} else {
  check_setup -verbose > $setup_report
  if {[file size $setup_report] > 0} {
    puts "check: FAIL check_setup reports problems, see $setup_report"
    incr failures
  } else {
    puts "check: check_setup clean"
  }
}

# macros inside the core and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad_macros 0
foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check: macro [$macro getName] is unplaced or outside the core"
    incr bad_macros
  }
  foreach other $macros {
    if {$other ne $macro && [[$box getBox] overlaps [[$other getBBox] getBox]]} {
      puts "check: macro [$macro getName] overlaps [$other getName]"
      incr bad_macros
    }
  }
}
if {$bad_macros} {
  puts "check: FAIL $bad_macros macro faults"
  incr failures
} else {
  puts "check: [llength $macros] macros legal"
}

# every supply pin on its net, and each grid whole
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  puts "check: FAIL $floating supply pins on no net"
  incr failures
} else {
  puts "check: every supply pin connected"
}
# The cells of a global placement are not yet on their rows, so the grid's
# own shapes are checked here and the cells' pins by their nets above.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set name [$net getName]
    if {[catch {check_power_grid -net $name -floorplanning} message]} {
      puts "check: FAIL power grid of $name: $message"
      incr failures
    } else {
      puts "check: power grid of $name connected"
    }
  }
}

if {$failures} {
  puts "check: $failures checks failed"
  exit 1
}
puts "check: placement gate passed"
