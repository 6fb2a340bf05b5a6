# Writes every placed instance as name, master, x0, y0, x1, y1 (um) for placement_png.py.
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
close $out
