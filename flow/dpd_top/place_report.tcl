# dpd_top placement timing report

foreach name {DPD_DB DPD_SDC DPD_LIBS DPD_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "report: $name is not set"
    exit 1
  }
}
file mkdir $::env(DPD_REPORT)

# load the placed top at one corner
puts "report: reading [file tail $::env(DPD_DB)]"
foreach lib $::env(DPD_LIBS) {
  read_liberty $lib
}
read_db $::env(DPD_DB)
puts "report: reading [file tail $::env(DPD_SDC)]"
read_sdc $::env(DPD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Worst path of a group, as slack, start, end and the largest stage.
proc dpd_path_summary {label args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    puts [format "report: %-26s no path" $label]
    return
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "report: %-26s slack %8.1f ps  %s -> %s" $label $slack $start $end]
}

# totals
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
puts "report: setup WNS [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
  TNS [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] ps"
puts "report: hold WNS [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"

# paths by interface
set block [ord::get_db_block]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dpd_tile"} {
    lappend tiles [$inst getName]
  }
}
set tiles [lsort -dictionary $tiles]
set hop_inputs {sym_in* kern_in* ctl_in* rst_n_in}
set tile_zero [lindex $tiles 0]
dpd_path_summary "launch to $tile_zero" -from [all_registers -clock_pins] \
  -to [get_pins [lmap pin $hop_inputs {string cat $tile_zero/ $pin}]]
for {set index 1} {$index < [llength $tiles]} {incr index} {
  set before [lindex $tiles [expr {$index - 1}]]
  set after [lindex $tiles $index]
  dpd_path_summary "hop $before" -from [get_pins $before/clk] \
    -to [get_pins [lmap pin $hop_inputs {string cat $after/ $pin}]]
}
dpd_path_summary "scan chains of the tiles" -from [get_pins [lindex $tiles end]/clk] -to [get_ports {scan_out[*]}]
dpd_path_summary "DAC ports" -to [get_ports {dac_code[*]}]
dpd_path_summary "trigger and markers" -to [get_ports {trig_out marker_out[*]}]
dpd_path_summary "trig_in" -from [get_ports trig_in]
dpd_path_summary "register port" -from [get_clocks reg_clk] -to [get_clocks reg_clk]
dpd_path_summary "crossings" -from [get_clocks reg_clk] -to [get_clocks clk]
dpd_path_summary "SRAM inputs" -to [get_pins -hierarchical *u_ram/*_in*]
dpd_path_summary "SRAM outputs" -from [get_pins -hierarchical *u_ram/clk]

# full reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(DPD_REPORT)/setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $::env(DPD_REPORT)/hold.rpt
puts "report: paths in $::env(DPD_REPORT)"
