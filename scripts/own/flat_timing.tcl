# Flat setup and hold across the hierarchy

set ::own_tag own-flat-timing
source [file join [file dirname [info script]] flat_load.tcl]

set corner $::env(OWN_CORNER)
set mode $::env(OWN_MODE)
set failed 0

# Worst slack and count of failing endpoints, setup then hold
foreach {check side} {setup max hold min} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set ends [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  say [format "%s %s %s: worst slack %.1f ps, %d failing endpoints" $corner $mode $check $worst [llength $ends]]
  if {$worst < 0} {
    set failed 1
  }
}

# Each tile-to-tile hop, through the east pins of the sending tile
for {set index 0} {$index < 7} {incr index} {
  set through [get_pins -quiet [list u_tile$index/sym_out* u_tile$index/kern_out* u_tile$index/ctl_out* u_tile$index/rst_n_out]]
  if {[llength $through] == 0} {
    die "u_tile$index has no east hop pins"
  }
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -through $through -path_delay $side -group_path_count 1]
    if {[llength $paths] == 0} {
      die "no $check path from u_tile$index to u_tile[expr {$index + 1}]"
    }
    set path [lindex $paths 0]
    say [format "%s %s hop u_tile%d to u_tile%d %s: slack %.1f ps at %s" $corner $mode $index [expr {$index + 1}] $check \
      [expr {[$path slack] * 1e12}] [get_full_name [[$path vertex] pin]]]
  }
}

if {$failed} {
  die "$corner $mode slack"
}
say "$corner $mode passed"
exit 0
