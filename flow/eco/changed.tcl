# Endpoints whose function changed

# Every flop, clock gate, SRAM and tile is cut open, so that each endpoint
# is compared as a function of flop, macro and port values.
proc read_side {netlist name} {
  set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach cells {AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120} {
    yosys read_liberty -ignore_miss_func $lib/asap7sc7p5t_$cells.lib.gz
  }
  yosys read_liberty -lib $lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
  yosys read_liberty -lib $lib/fakeram_256x64.lib
  yosys read_liberty -lib $lib/fakeram7_64x256.lib
  yosys read_verilog -lib $::env(CHANGED_STUB)
  yosys read_verilog $netlist
  yosys hierarchy -top dpd_top
  yosys flatten
  yosys select -assert-min 1000 t:DFF*
  yosys expose -evert t:DFF* t:ICG* t:fakeram* t:dpd_tile
  yosys select -assert-none t:DFF* t:ICG* t:fakeram* t:dpd_tile
  yosys opt_clean
  yosys rename dpd_top $name
  yosys design -stash $name
}

proc port_list {module} {
  yosys tee -q -o $::env(CHANGED_OUT)/ports_$module.txt portlist $module
  set handle [open $::env(CHANGED_OUT)/ports_$module.txt]
  set ports [dict create]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(input|output|inout)\s+\[(\d+):(\d+)\]\s+(\S+)} $line -> direction high low name]} {
      dict set ports $name [list $direction [expr {$high - $low + 1}]]
    }
  }
  close $handle
  return $ports
}

read_side $::env(CHANGED_OLD) gold
read_side $::env(CHANGED_NEW) gate
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
set gold_ports [port_list gold]
set gate_ports [port_list gate]
puts "changed: [dict size $gold_ports] ports and cut points in the old netlist, [dict size $gate_ports] in the new"

# A new flop's output is a free input of the old netlist, and an endpoint
# that only one side has is not compared.
foreach {side other} {gold gate gate gold} {
  foreach {name port} [set ${other}_ports] {
    lassign $port direction width
    if {![dict exists [set ${side}_ports] $name] && $direction eq "input"} {
      yosys add -input $name $width $side
    }
  }
}
foreach {side other} {gold gate gate gold} {
  foreach {name port} [set ${side}_ports] {
    if {![dict exists [set ${other}_ports] $name] && [lindex $port 0] eq "output"} {
      yosys delete -port "$side/w:$name"
    }
  }
}

# Match ports only, so that each endpoint is proven from its cut points
yosys rename -hide gold/w:*
yosys rename -hide gate/w:*
yosys opt_clean
yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys equiv_simple
yosys equiv_induct
yosys tee -o $::env(CHANGED_OUT)/status.txt equiv_status
