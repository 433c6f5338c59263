# Transition limit in a block's timing view
#
# write_timing_model gives the pins of a block's view no transition limit, so
# a level that reads the view neither repairs nor judges the transition at
# them: run e4 brought scan_en to tiles 1 to 7 at up to 811 ps (slow corner).
# Every pin of the block ends on a standard cell inside it, whose library
# limits the transition to 320 ps at each corner, so each input pin and bus
# of the view takes max_transition at that value. OpenSTA applies a library's
# default_max_transition to output pins only; the view carries it too, for
# its outputs.

proc view_transition_limit {view limit} {
  set handle [open $view]
  set lines [split [read $handle] \n]
  close $handle
  set units [lsearch -all -regexp $lines {^\s*time_unit\s*:}]
  if {[llength $units] != 1} {
    puts "views: [file tail $view] has [llength $units] time_unit lines, not one"
    exit 1
  }
  set index [lindex $units 0]
  if {![regexp {:\s*"1ps"\s*;} [lindex $lines $index]]} {
    puts "views: [file tail $view] is not in ps: [string trim [lindex $lines $index]]"
    exit 1
  }
  if {[lsearch -regexp $lines {max_transition}] >= 0} {
    puts "views: [file tail $view] already has a transition limit"
    exit 1
  }
  set kept {}
  set inputs 0
  foreach line $lines {
    lappend kept $line
    if {[regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent]} {
      lappend kept "${indent}max_transition : $limit;"
      incr inputs
    }
    if {[regexp {^\s*time_unit\s*:} $line]} {
      lappend kept "  default_max_transition : $limit;"
    }
  }
  if {$inputs == 0} {
    puts "views: [file tail $view] has no input pin"
    exit 1
  }
  set handle [open $view w]
  puts -nonewline $handle [join $kept \n]
  close $handle
  puts "views: transition limit $limit ps on $inputs input pins and buses of [file tail $view]"
}
