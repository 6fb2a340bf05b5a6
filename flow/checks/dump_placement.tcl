# Writes every placed instance as name, master, x0, y0, x1, y1 (um) for placement_png.py, then the
# clock tree and the shape of every signal terminal.
read_db $::env(PLACE_DATABASE)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(PLACE_CSV) w]
set die [$block getDieArea]
puts $out "die,die,[expr {[$die xMin] / $scale}],[expr {[$die yMin] / $scale}],[expr {[$die xMax] / $scale}],[expr {[$die yMax] / $scale}]"
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  puts $out "[$inst getName],[[$inst getMaster] getName],[expr {[$box xMin] / $scale}],[expr {[$box yMin] / $scale}],[expr {[$box xMax] / $scale}],[expr {[$box yMax] / $scale}]"
}

# CLOCK TREE
# One line from each clock net's driver to every buffer, inverter or clock gate it drives,
# so that the tree above the registers can be drawn.
proc centre { inst scale } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } continue
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
  }
  if { $driver eq "" } {
    set bterms [$net getBTerms]
    if { [llength $bterms] == 0 } continue
    set box [[lindex [[lindex $bterms 0] getBPins] 0] getBBox]
    set from [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
  } else {
    set from [centre $driver $scale]
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } continue
    set inst [$iterm getInst]
    if { ![regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]] } continue
    puts $out "clock,[$net getName],[join $from ,],[join [centre $inst $scale] ,]"
  }
}

# PINS
# The supply terminals are left out, because the supply enters from the bumps over the whole
# block. A signal terminal without a shape is written with no box, so that the drawing stops on it.
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } continue
  set boxes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin,[$bterm getName],[expr {[$box xMin] / $scale}],[expr {[$box yMin] / $scale}],[expr {[$box xMax] / $scale}],[expr {[$box yMax] / $scale}]"
      incr boxes
    }
  }
  if { $boxes == 0 } { puts $out "pin,[$bterm getName],,,," }
}
close $out
