# dpd_top port buffers onto their ports

# Move every port buffer onto its port before legalization, so that the DAC
# buffers stay in the south strip under their tile pins and the scan_out
# buffers in the east strip. Global placement may pull a few into a channel.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }

  # the buffer that the flow put at the port
  set buffer NULL
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1} {
      set buffer [[lindex $loads 0] getInst]
    }
  } else {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set buffer [$driver getInst]
    }
  }
  if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }

  # place it at the nearest core point to the port
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
  $buffer setLocation $x $y
  incr moved
}
puts "ports: $moved port buffers moved onto their ports"
