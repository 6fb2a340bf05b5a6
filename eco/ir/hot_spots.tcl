read_db $::env(SPOT_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set supply 0.7
set half [expr {[info exists ::env(SPOT_HALF)] ? $::env(SPOT_HALF) : 6.0}]
set count [expr {[info exists ::env(SPOT_COUNT)] ? $::env(SPOT_COUNT) : 8}]

# VOLTAGES
# Each file holds the drop at every cell supply pin. Ground rises from 0 V and power falls from the supply.
set nodes {}
foreach net {VDD VSS} {
  set path [file join $::env(SPOT_VOLTAGES) $net.voltage.csv]
  if {![file readable $path]} { error "hot_spots: cannot read $path" }
  set stream [open $path]
  if {![string match "Instance,*Voltage" [gets $stream]]} { error "hot_spots: $path has no voltage header" }
  set rows 0
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    lassign [lrange $fields end-2 end] x y volts
    if {![string is double -strict $x] || ![string is double -strict $y] || ![string is double -strict $volts]} {
      error "hot_spots: $path line [expr {$rows + 2}] is not a voltage row: $line"
    }
    set drop [expr {1e3 * ($net eq "VSS" ? $volts : $supply - $volts)}]
    lappend nodes [list $drop $net $x $y [string map {\\ {}} [lindex $fields 0]]]
    incr rows
  }
  close $stream
  if {$rows == 0} { error "hot_spots: $path holds no voltage" }
}
set nodes [lsort -real -decreasing -index 0 $nodes]

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# WINDOWS
# Either the windows of an earlier list, measured again on these voltages, or the worst spots found
# here: the worst pin whose window would overlap no other opens a window around it.
set spots {}
if {[info exists ::env(SPOT_WINDOWS)] && $::env(SPOT_WINDOWS) ne ""} {
  set stream [open $::env(SPOT_WINDOWS)]
  while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    lassign [split $line \t] name - - - - x0 y0 x1 y1
    lappend spots [list $name [list $x0 $y0 $x1 $y1]]
  }
  close $stream
  if {$spots eq {}} { error "hot_spots: $::env(SPOT_WINDOWS) lists no window" }
} else {
  set side [expr {2 * $half}]
  foreach node $nodes {
    lassign $node drop net x y
    set taken 0
    foreach spot $spots {
      lassign [lindex $spot 1] x0 y0
      if {abs($x - $x0 - $half) < $side && abs($y - $y0 - $half) < $side} { set taken 1; break }
    }
    if {$taken} continue
    lappend spots [list [llength $spots] [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]]
    if {[llength $spots] == $count} break
  }
}

# WORST PIN OF EACH NET IN EACH WINDOW
foreach spot $spots {
  lassign $spot name box
  foreach net {VDD VSS} { set worst($name,$net) {0 {} 0 0 {}} }
  foreach node $nodes {
    lassign $node drop net x y
    if {[lindex $worst($name,$net) 1] ne {} || ![inside $x $y $box]} continue
    set worst($name,$net) $node
  }
}

# CELL POWER
# Optional: signoff's power/instances.tsv, to give each window its power and its clock cells' share.
array set power {}
if {[info exists ::env(SPOT_POWER)] && $::env(SPOT_POWER) ne ""} {
  set stream [open $::env(SPOT_POWER)]
  gets $stream
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    set power([lindex $fields 0]) [lindex $fields end]
  }
  close $stream
}

# WHAT SITS THERE
# Macros within 5 um of the window, lane cells by their hierarchy, and clock cells: every cell that is no
# register and has a pin on a clock net (tree buffers, inverters and the tree's dummy loads).
proc window_cells {block box dbu} {
  lassign $box x0 y0 x1 y1
  set lo_x [expr {round($x0 * $dbu)}]
  set lo_y [expr {round($y0 * $dbu)}]
  set hi_x [expr {round($x1 * $dbu)}]
  set hi_y [expr {round($y1 * $dbu)}]
  set margin [expr {5 * $dbu}]
  set result [dict create macros {} clock {} cells 0 other 0 names {}]
  set lanes [dict create]
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {[$bbox xMax] >= $lo_x - $margin && [$bbox xMin] <= $hi_x + $margin && [$bbox yMax] >= $lo_y - $margin && [$bbox yMin] <= $hi_y + $margin} {
        dict lappend result macros [string map {\\ {}} [$inst getName]]
      }
      continue
    }
    if {[$bbox xMax] < $lo_x || [$bbox xMin] > $hi_x || [$bbox yMax] < $lo_y || [$bbox yMin] > $hi_y} continue
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    set name [string map {\\ {}} [$inst getName]]
    dict incr result cells
    dict lappend result names $name
    if {[regexp {^g_lane\[(\d+)\]} $name -> lane]} {
      dict incr lanes $lane
    } else {
      dict incr result other
    }
    if {[$master isSequential]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        dict lappend result clock [list $name [$master getName]]
        break
      }
    }
  }
  dict set result lanes [lsort -stride 2 -index 0 $lanes]
  return $result
}

# REPORT
set output $::env(SPOT_OUTPUT)
file mkdir [file dirname $output]
set table [open $output w]
puts $table "# spot\tnet\tdrop_mv\tx\ty\tx0\ty0\tx1\ty1\tinstance"
set report [open [file rootname $output].rpt w]
foreach spot $spots {
  lassign $spot name box
  set worse [expr {[lindex $worst($name,VDD) 0] >= [lindex $worst($name,VSS) 0] ? "VDD" : "VSS"}]
  lassign $worst($name,$worse) drop net x y instance
  puts $table [join [list $name $worse [format %.2f $drop] $x $y {*}[lmap value $box {format %.3f $value}] $instance] \t]

  set cells [window_cells $block $box $dbu]
  set window_power 0.0
  foreach cell [dict get $cells names] {
    if {[info exists power($cell)]} { set window_power [expr {$window_power + $power($cell)}] }
  }
  set clock_power 0.0
  set clock_list {}
  foreach entry [dict get $cells clock] {
    lassign $entry cell master
    set watts [expr {[info exists power($cell)] ? $power($cell) : 0.0}]
    set clock_power [expr {$clock_power + $watts}]
    lappend clock_list [list $cell $master $watts]
  }
  set clock_list [lsort -real -decreasing -index 2 $clock_list]

  puts $report [format "spot %s  window (%.1f, %.1f) to (%.1f, %.1f) um" $name {*}$box]
  foreach rail {VDD VSS} {
    lassign $worst($name,$rail) drop - x y instance
    puts $report [format "  %s worst %6.2f mV (%.3f%% of %.1f V) at (%s, %s) %s" $rail $drop [expr {$drop / (10 * $supply)}] $supply $x $y $instance]
  }
  set macros [dict get $cells macros]
  puts $report "  macros within 5 um: [expr {$macros eq {} ? "none" : [join $macros {, }]}]"
  set lanes {}
  dict for {lane number} [dict get $cells lanes] { lappend lanes "lane $lane $number" }
  puts $report "  cells: [dict get $cells cells] ([join [concat $lanes [list "other [dict get $cells other]"]] {, }])[expr {[array size power] ? [format ", %.1f uW" [expr {1e6 * $window_power}]] : ""}]"
  puts $report "  clock cells: [llength $clock_list][expr {[array size power] ? [format ", %.1f uW" [expr {1e6 * $clock_power}]] : ""}]"
  foreach entry [lrange $clock_list 0 5] {
    lassign $entry cell master watts
    set shown [expr {[array size power] ? [format "%.1f uW" [expr {1e6 * $watts}]] : ""}]
    puts $report [format "    %-44s %-24s %s" $cell $master $shown]
  }
}
close $table
close $report
puts [exec cat [file rootname $output].rpt]
