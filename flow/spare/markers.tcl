# Spare stage: the violations that the router leaves, sorted by owner
#
# spare_markers REPORT KEPT BLOCK returns {own left stuck}: the violations of
# the stage, those among kept nets, supply wiring and start cells only, and
# the kept nets that take part in the stage's. REPORT is the router's
# -output_drc file, KEPT a dict whose keys are the kept nets' names, BLOCK
# the database block (its findNet finds the supply nets). A line that is
# not understood, or a missing report, stops the stage.

# A violation is the stage's when a spare, or a net that the stage routed or
# let go, takes part in it, or when it names no source. The router also
# reports violations among the nets that the stage kept, the supply wiring
# and the start cells, which no wire of the stage touches: on the top of
# sp3, 11 on the root nets of the clock tree beside their drivers (spacing
# of their M2 to the supply rails, and within a delay cell of the clock
# alignment), where sign-off's routing and drc checks of release 1.1 pass.
# Those are left as they are, listed in clean_left.tsv, for sign-off to
# judge on the result.
proc spare_kept_name {kept name} {
  if {[dict exists $kept $name]} {
    return $name
  }
  set plain [string map {\\ {}} $name]
  if {[dict exists $kept $plain]} {
    return $plain
  }
  return ""
}

proc spare_markers {report kept block} {
  set markers {}
  # The router writes the report even with no violation, so a missing one
  # means that it did not run to its end.
  if {![file exists $report]} {
    error "no router report $report"
  }
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      lappend markers [list $type {} {}]
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      if {![llength $markers]} {
        error "sources before a violation type in $report"
      }
      lset markers end 1 [string trim $sources]
    } elseif {[regexp {^\s*bbox = (.*)$} $line -> box]} {
      if {![llength $markers]} {
        error "box before a violation type in $report"
      }
      lset markers end 2 $box
    } elseif {[string trim $line] ne ""} {
      close $handle
      error "unparsed line in $report: $line"
    }
  }
  close $handle
  set own {}
  set left {}
  set stuck [dict create]
  foreach marker $markers {
    lassign $marker type sources box
    set words [regexp -all -inline {\S+} $sources]
    set stage [expr {[llength $words] == 0}]
    set touched {}
    foreach source $words {
      if {[regexp {^net:(.*)$} $source -> name]} {
        set kept_net [spare_kept_name $kept $name]
        if {$kept_net ne ""} {
          lappend touched $kept_net
          continue
        }
        set net [$block findNet [string map {\\ {}} $name]]
        if {$net eq "NULL"} {
          set net [$block findNet $name]
        }
        if {$net ne "NULL" && [$net isSpecial]} {
          continue
        }
        set stage 1
      } elseif {[regexp {^inst:(.*)$} $source -> name]} {
        if {[string match spare_* $name]} {
          set stage 1
        }
      } else {
        set stage 1
      }
    }
    if {$stage} {
      lappend own $marker
      foreach name $touched {
        dict set stuck $name 1
      }
    } else {
      lappend left $marker
    }
  }
  return [list $own $left [dict keys $stuck]]
}
