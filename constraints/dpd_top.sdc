# dpd_top constraints

# The mode wrappers set dpd_top_mode to func or shift. Read alone, as the
# flow does, scan_en stays free so that shift paths get hold repair too.
if {![info exists ::dpd_top_mode]} {
  set ::dpd_top_mode flow
}
if {$::dpd_top_mode eq "shift"} {
  set core_period 10000
  set register_period 10000
} else {
  set core_period 889
  set register_period 4000
}

# core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold into the tiles in the flow
# The flow repairs hold on estimated wires. On run p10 the hold slack at the
# tile inputs fell by up to 40.6 ps from global route to the extracted
# wires, against 22.5 ps at the top's registers, 19.3 ps at its ports and
# 9.7 ps at the SRAMs, so the flow adds 15 ps at the tile clock pins alone.
if {$::dpd_top_mode eq "flow"} {
  set_clock_uncertainty -hold 23 [get_pins u_tile*/clk]
}

# register clock
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 120 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so their delays take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Hold scan_en low in functional mode, so that only capture paths are timed.
if {$::dpd_top_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# Hold scan_en high in shift mode, so that only the chains are timed.
if {$::dpd_top_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# DAC codes
set dac_ports [get_ports {dac_code[*]}]
set_output_delay {*}$core_outside -max 310 $dac_ports
set_output_delay {*}$core_outside -min 0 $dac_ports

# trigger input
set_input_delay {*}$core_outside -max 490 [get_ports trig_in]
set_input_delay {*}$core_outside -min 0 [get_ports trig_in]

# trigger and marker outputs
set marker_ports [get_ports {trig_out marker_out[*]}]
set_output_delay {*}$core_outside -max 450 $marker_ports
set_output_delay {*}$core_outside -min 0 $marker_ports

# register port
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$register_outside -max 2000 $apb_inputs
set_input_delay {*}$register_outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$register_outside -max 2000 $apb_outputs
set_output_delay {*}$register_outside -min 0 $apb_outputs

# Scan ports
#
# Chains 0 to 8 and scan_en run on clk, chain 9 on reg_clk. The tester owns
# a quarter of the period on either side. In functional mode the chains are
# timed too, because the tile views keep their scan arcs, and a quarter of
# 889 ps leaves the tiles' own scan budget intact.
set core_scan_budget [expr {$core_period / 4.0}]
set register_scan_budget [expr {$register_period / 4.0}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$register_outside -max $register_scan_budget [get_ports {scan_in[9]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$register_outside -max $register_scan_budget [get_ports {scan_out[9]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[9]}]

# scan enable
set_input_delay {*}$core_outside -max $core_scan_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# The flow alone leaves scan_en free, so that shift paths get hold repair.
# Its own transitions are timed in neither mode, so they are not repaired.
if {$::dpd_top_mode eq "flow"} {
  set_false_path -from [get_ports scan_en]
}

# Clock crossings
#
# The clocks are asynchronous. Every crossing either enters a two-flop
# synchronizer or carries address and data that stay held until a
# synchronized toggle has passed, so one period of the faster clock bounds
# its delay and its hold is never sampled. A register reset clears the held
# request without waiting for the answer; it does so after the core's last
# SRAM write as long as clk runs at most a third of the reg_clk period, the
# clock range of the interface document (Ports).
set crossing_bound [expr {min($core_period, $register_period)}]

# Register port requests and staged words into the core bound by the faster period.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $crossing_bound
# Held request data is sampled only after its toggle is synchronized, and
# under a register reset cleared only after the core's last SRAM write
# within that clock range.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Core answers and status into the register port bound by the faster period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $crossing_bound
# Held answer data is sampled only after its toggle is synchronized.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Resets
#
# rst_n and reg_rst_n are asynchronous and enter a reset synchronizer in each
# domain. They carry the bound of the crossings, which keeps the ports near
# their synchronizers. Their delay counts from the ideal clock edge, because
# the tree's latency at a reference pin would count against that bound.
set reset_ports [get_ports {rst_n reg_rst_n}]
set_input_delay -clock clk 0 $reset_ports

# Asynchronous reset inputs reach only synchronizer first stages.
set_max_delay -ignore_clock_latency -from $reset_ports $crossing_bound
# Their assertion and release are sampled by synchronizers, never by hold.
set_false_path -hold -from $reset_ports
