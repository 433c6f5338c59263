# Buffer trees for broadcast nets, before the placement's repair
#
# A net that one register broadcasts to hundreds of loads across the tile
# (the synchronous reset and the shadow-set swap of every phase) is left to
# repair_design otherwise. Its wire and slew repair cuts such a net into a
# chain of buffers in series with branches off it: in run n1 the reset
# reached pair 5 through seven BUFx24 of 64 to 89 loads each, 620 ps from the
# register, and the swap through ten, and both held the routed tile's worst
# setup paths.
#
# Here every such net becomes a tree by where its loads were placed: the
# loads are split in halves across the longer side of their box until a
# cluster holds at most DPD_TREE_LEAF loads, each cluster gets a buffer at
# its loads' centre, and those buffers are grouped the same way, at most
# DPD_TREE_BRANCH to a buffer, until the driver sees at most that many. The
# buffers are placed where the split puts them; the detailed placement after
# repair_design legalizes them, and repair_design sizes them.
#
# A net qualifies with more than DPD_TREE_MIN_FANOUT loads and a cell as its
# driver. Scan enable nets stay as they are, since shift timing is repaired
# by the flow on its own. Every tree is printed with its levels.

foreach {name value} {DPD_TREE_MIN_FANOUT 256 DPD_TREE_LEAF 32 DPD_TREE_BRANCH 6
                      DPD_TREE_LEAF_CELL BUFx6f_ASAP7_75t_L DPD_TREE_BRANCH_CELL BUFx12f_ASAP7_75t_L} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    set ::env($name) $value
  }
}

# Split items ({x y payload}) in halves across the longer side of their box
# until each part holds at most limit items.
proc dpd_tree_split {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width > $height ? 0 : 1}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [dpd_tree_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
            [dpd_tree_split [lrange $sorted $half end] $limit]]
}

# Location of an instance pin in database units, from its shapes or else the
# centre of its cell.
proc dpd_tree_pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Move the loads of one cluster behind a new buffer at their centre, inside
# the core; return the buffer's input pin as an item of the next level.
proc dpd_tree_buffer {block net master name cluster} {
  set core [$block getCoreArea]
  set sum_x 0
  set sum_y 0
  foreach item $cluster {
    incr sum_x [lindex $item 0]
    incr sum_y [lindex $item 1]
  }
  set count [llength $cluster]
  set x [expr {min(max($sum_x / $count - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($sum_y / $count - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set inst [odb::dbInst_create $block $master $name]
  set out_net [odb::dbNet_create $block "${name}_net"]
  foreach item $cluster {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $out_net
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out_net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set input [$inst findITerm A]
  return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}] $input]
}

set block [ord::get_db_block]
set db [ord::get_db]
set leaf_master [$db findMaster $::env(DPD_TREE_LEAF_CELL)]
set branch_master [$db findMaster $::env(DPD_TREE_BRANCH_CELL)]
foreach {cell master} [list $::env(DPD_TREE_LEAF_CELL) $leaf_master $::env(DPD_TREE_BRANCH_CELL) $branch_master] {
  if {$master eq "NULL"} {
    utl::error FLW 941 "broadcast tree: no cell $cell"
  }
}

# Find the nets first, since the trees add nets.
set broadcast_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set loads {}
  set driver ""
  set scan_enable 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
      if {[[$iterm getMTerm] getName] eq "SE"} {
        set scan_enable 1
      }
    }
  }
  if {$driver eq "" || $scan_enable || [llength $loads] <= $::env(DPD_TREE_MIN_FANOUT)} {
    continue
  }
  lappend broadcast_nets $net
}
if {[llength $broadcast_nets] == 0} {
  puts "broadcast tree: no net over $::env(DPD_TREE_MIN_FANOUT) loads"
}

set tree 0
foreach net $broadcast_nets {
  set net_name [$net getName]
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [concat [dpd_tree_pin_xy $iterm] [list $iterm]]
    }
  }
  set load_count [llength $items]
  set level 0
  set limit $::env(DPD_TREE_LEAF)
  set master $leaf_master
  set shape {}
  while {[llength $items] > $::env(DPD_TREE_BRANCH) || $level == 0} {
    set clusters [dpd_tree_split $items $limit]
    set next {}
    set index 0
    foreach cluster $clusters {
      lappend next [dpd_tree_buffer $block $net $master "broadcast${tree}_l${level}_$index" $cluster]
      incr index
    }
    lappend shape [llength $clusters]
    set items $next
    incr level
    set limit $::env(DPD_TREE_BRANCH)
    set master $branch_master
  }
  puts [format "broadcast tree: %s, %d loads, buffers by level from the loads up: %s" \
    $net_name $load_count [join $shape { }]]
  incr tree
}
