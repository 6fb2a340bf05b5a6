# The array is centred on the die. Along each axis the phase (a bump or a gap at the centre) is the one
# that brings the outer bumps nearest the edges, so that no corner is far from a bump of either rail.
proc bump_axis {low high pitch} {
  set centre [expr {($low + $high) / 2.0}]
  set half [expr {($high - $low) / 2.0}]
  set outer_on [expr {$pitch * floor($half / $pitch)}]
  set outer_off [expr {$pitch / 2.0 + $pitch * floor(($half - $pitch / 2.0) / $pitch)}]
  set outer [expr {$half - $outer_on <= $half - $outer_off ? $outer_on : $outer_off}]
  set positions {}
  for {set offset [expr {-$outer}]} {$offset <= $outer + 1e-6} {set offset [expr {$offset + $pitch}]} {
    lappend positions [expr {round(($centre + $offset) * 1000) / 1000.0}]
  }
  return $positions
}

# Bump (column i from the west, row j from the south) is VDD when i + j is even.
proc bump_array {block pitch} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set columns [bump_axis [expr {[$die xMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] $pitch]
  set rows [bump_axis [expr {[$die yMin] / double($dbu)}] [expr {[$die yMax] / double($dbu)}] $pitch]
  set bumps {}
  for {set i 0} {$i < [llength $columns]} {incr i} {
    for {set j 0} {$j < [llength $rows]} {incr j} {
      set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
      lappend bumps [list $net [lindex $columns $i] [lindex $rows $j]]
    }
  }
  return [dict create columns $columns rows $rows bumps $bumps]
}
