# Scan flop replacement

# Swap every DFFHQN for the SDFH of the same drive and threshold. SDFH has
# only QN as well, so D, CLK and QN keep their nets. SE goes to scan_en, and
# SI loops back to the flop's own QN until the chains are stitched after
# global placement. scan_replace is not used because it fails on this kit.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  utl::error FLW 901 "scan: no scan_en net"
}

# Flops that must stay out of the chains, such as a synchronizer's first
# stage, are named by the block's SCAN_PLAIN_FLOPS patterns.
set plain_patterns {}
if {[info exists ::env(SCAN_PLAIN_FLOPS)]} {
  set plain_patterns $::env(SCAN_PLAIN_FLOPS)
}
set plain_matched [dict create]
foreach pattern $plain_patterns {
  dict set plain_matched $pattern 0
}

# collect the flops first, since the loop below edits the block
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
puts "scan: [llength $flops] DFFHQN flops found"

set swapped 0
set kept 0
foreach inst $flops {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]

  # keep listed flops plain
  set keep 0
  foreach pattern $plain_patterns {
    if {[string match $pattern $name]} {
      dict incr plain_matched $pattern
      set keep 1
    }
  }
  if {$keep} {
    incr kept
    continue
  }

  # record the nets on the old flop
  regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "scan: no SDFHx${drive}_ASAP7_75t_${vt}"
  }
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  # replace it under the same name
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  set qn [dict get $nets QN]
  if {$qn eq "NULL"} {
    set qn [odb::dbNet_create $block "${name}_qn"]
    [$scan_inst findITerm QN] connect $qn
  }
  [$scan_inst findITerm SI] connect $qn
  incr swapped
}

# report
dict for {pattern count} $plain_matched {
  if {$count == 0} {
    utl::error FLW 903 "scan: SCAN_PLAIN_FLOPS pattern $pattern matches no flop"
  }
  puts "scan: $count flops kept plain by $pattern"
}
puts "scan: $swapped flops swapped to SDFH, $kept kept plain"
