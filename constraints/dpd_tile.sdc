# dpd_tile constraints

# The mode wrappers set dpd_tile_mode to func or shift. Read alone, as the
# flow does, scan_en stays free so that shift paths get hold repair too.
if {![info exists ::dpd_tile_mode]} {
  set ::dpd_tile_mode flow
}
if {$::dpd_tile_mode eq "shift"} {
  set period 10000
} else {
  set period 889
}

# core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable, held per mode
if {$::dpd_tile_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$::dpd_tile_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Port budgets
#
# A hop (symbols, kernel, control, reset, scan) runs from a register in one
# tile to a register in the next, across a channel of at most 8 um (10 ps).
# Neighbouring tiles are clocked up to 40 ps apart: 15 ps from the top tree
# and 25 ps of OCV on each tile's own tree. With the setup uncertainty
# counted once, the launch and capture halves share
#   period - 27 - 10 - 40
# equally, so each edge sees the other tile's half plus channel and skew:
#   hop = (period - 27 + 10 + 40) / 2        (456 ps in func)
# Hold is left to the capturing tile: its inputs may change some time before
# its own mean clock, so the repair buffers go at the west inputs, and an
# output only has to hold past its own clock edge. For hold the window is
# wider than the 40 ps of the setup share, since a hold check sees the early
# launch against the late capture of every part that two tiles do not share:
#   neighbouring tile clock pins apart once routed (top run p10)     30 ps
#   5% derate on the unshared parts of the top's two branches,
#     each bounded at 150 ps                                          15 ps
#   OCV on each tile's own tree                                       25 ps
#   hold window                                                       70 ps
#
# The DAC codes leave through a top buffer and the top's port, whose output
# delay is 310 ps. The buffer and its wiring take 40 ps and the tile's mean
# clock may sit 40 ps from the top's, so the tile sees 390 ps outside.
set channel 10
set neighbour_skew 40
set hold_window 70
set hop [expr {($period - 27 + $channel + $neighbour_skew) / 2.0}]
set dac_outside [expr {310 + 40 + 40}]

# inputs
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $hop $inputs
set_input_delay {*}$outside -min [expr {-$hold_window}] $inputs

# In the flow scan_en is free, so that the shift paths into SI get hold
# repair. It switches only between shift and capture, so its own paths to
# every SE pin and to the clock gate are bounded by the shift period too.
# The bound names the port with -through, since OpenSTA drops a -from port
# exception once the port's input delay has a reference pin.
if {$::dpd_tile_mode eq "flow"} {
  set_max_delay -through [get_ports scan_en] 10000
}

# hop outputs
set hop_outputs [get_ports {sym_out[*] kern_out[*] ctl_out[*] rst_n_out scan_out[*]}]
set_output_delay {*}$outside -max $hop $hop_outputs
set_output_delay {*}$outside -min 0 $hop_outputs

# DAC codes
set_output_delay {*}$outside -max $dac_outside [get_ports {dac_code[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dac_code[*]}]
