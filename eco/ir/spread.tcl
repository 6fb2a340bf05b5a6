read_db $::env(SPREAD_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set route [expr {![info exists ::env(SPREAD_ROUTE)] || $::env(SPREAD_ROUTE) ne "0"}]

# The global router starts its incremental mode before any edit, with the flow's layers and
# adjustment (flow/eco_route.tcl).
if {$route} {
  set_global_routing_layer_adjustment M2-M7 0.25
  set_routing_layers -clock M4-M7
  set_routing_layers -signal M2-M7
  global_route -start_incremental
}

# HOT WINDOWS
set windows {}
set stream [open $::env(SPREAD_SPOTS)]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  lassign [split $line \t] spot - - - - x0 y0 x1 y1
  lappend windows [list $spot {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
}
close $stream
if {$windows eq {}} { error "spread: $::env(SPREAD_SPOTS) lists no hot window" }

# MAP
# Drop at every cell supply pin, by instance and by rail (net and y in database units)
set supply 0.7
array set pin_drop {}
array set rail_drop {}
foreach net {VDD VSS} {
  set path [file join $::env(SPREAD_VOLTAGES) $net.voltage.csv]
  if {![file readable $path]} { error "spread: cannot read $path" }
  set stream [open $path]
  gets $stream
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    lassign [lrange $fields end-2 end] x y volts
    set name [string map {\\ {}} [lindex $fields 0]]
    set drop [expr {1e3 * ($net eq "VSS" ? $volts : $supply - $volts)}]
    set key $net,[expr {round($y * $dbu)}]
    lappend rail_drop($key) [list [expr {round($x * $dbu)}] $drop]
    if {![info exists pin_drop($name)] || [lindex $pin_drop($name) 0] < $drop} { set pin_drop($name) [list $drop $net] }
  }
  close $stream
}
if {[array size pin_drop] == 0} { error "spread: $::env(SPREAD_VOLTAGES) holds no voltage" }

# POWER OF EACH CELL
array set power {}
set stream [open $::env(SPREAD_POWER)]
gets $stream
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  set power([lindex $fields 0]) [lindex $fields end]
}
close $stream

# BUFFERS TO MOVE
# A clock cell in a hot window moves when it draws at least SPREAD_POWER_UW (the tree's BUFx12 and
# BUFx24 draw 15 to 30 uW) and its own pin reads at least SPREAD_DROP_MV. The default is the ECO's
# target of 0.95% (6.65 mV) less 0.15 mV, so that buffers just under the target move too.
set least_power [expr {1e-6 * ([info exists ::env(SPREAD_POWER_UW)] ? $::env(SPREAD_POWER_UW) : 15.0)}]
set least_drop [expr {[info exists ::env(SPREAD_DROP_MV)] ? $::env(SPREAD_DROP_MV) : 6.5}]
set movers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master isSequential]} continue
  set name [$inst getName]
  if {![info exists power($name)] || $power($name) < $least_power} continue
  if {![info exists pin_drop($name)] || [lindex $pin_drop($name) 0] < $least_drop} continue
  set clock 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1; break }
  }
  if {!$clock} continue
  set box [$inst getBBox]
  foreach window $windows {
    lassign $window spot x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      lappend movers [list [lindex $pin_drop($name) 0] [lindex $pin_drop($name) 1] $inst $spot]
      break
    }
  }
}
set movers [lsort -real -decreasing -index 0 $movers]
if {$movers eq {}} { error "spread: no clock buffer in the hot windows reads $least_drop mV or more" }

# GRID OF EACH NET
# M2 rails by centre y, M5 straps by centre x, and the V2 cuts of the stacks
foreach net_name {VDD VSS} {
  set rails($net_name) [dict create]
  set straps($net_name) {}
  set stacks($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[string match VIA23* [$via getName]]} { lappend stacks($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
        dict lappend rails($net_name) [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
      } elseif {$layer eq "M5" && [$box getWireShapeType] eq "STRIPE"} {
        lappend straps($net_name) [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
}

proc has_stack {net_name x y} {
  foreach box $::stacks($net_name) {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

proc rail_covers {net_name y x0 x1} {
  if {![dict exists $::rails($net_name) $y]} { return 0 }
  foreach span [dict get $::rails($net_name) $y] {
    if {[lindex $span 0] <= $x0 && [lindex $span 1] >= $x1} { return 1 }
  }
  return 0
}

# Drop of the pin nearest to x on a rail, within 0.5 um
proc map_drop {net_name y x} {
  set best {}
  if {![info exists ::rail_drop($net_name,$y)]} { return {} }
  foreach point $::rail_drop($net_name,$y) {
    set distance [expr {abs([lindex $point 0] - $x)}]
    if {$distance <= $::dbu / 2 && ($best eq {} || $distance < [lindex $best 0])} { set best [list $distance [lindex $point 1]] }
  }
  return [lindex $best 1]
}

# OCCUPIED SPANS BY ROW
array set occupied {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    lappend occupied($y) [list [$box xMin] [$box xMax] $inst]
  }
}

proc span_free {y x0 x1 self} {
  if {![info exists ::occupied($y)]} { return 1 }
  foreach span $::occupied($y) {
    lassign $span a b inst
    if {$inst ne $self && $a < $x1 && $b > $x0} { return 0 }
  }
  return 1
}

# SITES
# Each buffer is centred on an M5 strap of its worse net, within two sites, over a rail of that net
# that the grid's stack joins there, and within SPREAD_REACH of its place (x and y added). The power
# model feeds a cell at the rail node under its centre, so the stack takes its current with almost no
# rail between. The free site whose crossing reads the lowest drop on the map wins, then the best
# centred, then the nearest. A crossing takes one buffer.
proc ranks_before {a b} {
  foreach x [lrange $a 0 2] y [lrange $b 0 2] {
    if {$x != $y} { return [expr {$x < $y}] }
  }
  return 0
}

set reach [expr {round(([info exists ::env(SPREAD_REACH)] ? $::env(SPREAD_REACH) : 4.0) * $dbu)}]
set offset_limit [expr {round(([info exists ::env(SPREAD_OFFSET)] ? $::env(SPREAD_OFFSET) : 0.108) * $dbu)}]
set log [open [file rootname $::env(SPREAD_OUTPUT)].log w]
puts $log "# buffer\tmaster\tpower_uw\tnet\tdrop_mv\tfrom_x\tfrom_y\tfrom_orient\tto_x\tto_y\tto_orient\tcrossing_mv\tmoved_um"
set used_crossings {}
set moves {}
foreach mover $movers {
  lassign $mover drop net_name inst spot
  set name [$inst getName]
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {abs([$row_box yMin] - [$box yMin]) > $reach} continue
    set site [[$row getSite] getWidth]
    foreach rail_y [list [$row_box yMin] [$row_box yMax]] {
      if {![dict exists $rails($net_name) $rail_y]} continue
      foreach strap $straps($net_name) {
        lassign $strap strap_x strap_y0 strap_y1
        if {$strap_y0 > $rail_y || $strap_y1 < $rail_y || abs($strap_x - $centre) > $reach} continue
        if {"$rail_y,$strap_x" in $used_crossings || ![has_stack $net_name $strap_x $rail_y]} continue
        set crossing [map_drop $net_name $rail_y $strap_x]
        if {$crossing eq {}} continue
        set nominal [expr {[$row_box xMin] + round(($strap_x - $width / 2.0 - [$row_box xMin]) / double($site)) * $site}]
        for {set x0 [expr {$nominal - 2 * $site}]} {$x0 <= $nominal + 2 * $site} {incr x0 $site} {
          set offset [expr {abs($x0 + $width / 2 - $strap_x)}]
          set moved [expr {abs($x0 - [$box xMin]) + abs([$row_box yMin] - [$box yMin])}]
          if {$offset > $offset_limit || $moved > $reach} continue
          if {$x0 < [$row_box xMin] || $x0 + $width > [$row_box xMax]} continue
          if {![rail_covers $net_name $rail_y $x0 [expr {$x0 + $width}]] || ![span_free [$row_box yMin] $x0 [expr {$x0 + $width}] $inst]} continue
          set candidate [list $crossing $offset $moved $x0 [$row_box yMin] [$row getOrient] $rail_y $strap_x]
          if {$best eq {} || [ranks_before $candidate $best]} { set best $candidate }
        }
      }
    }
  }
  lassign [$inst getLocation] from_x from_y
  set from [format "%.3f\t%.3f\t%s" [expr {$from_x / double($dbu)}] [expr {$from_y / double($dbu)}] [$inst getOrient]]
  set head [format "%s\t%s\t%.1f\t%s\t%.2f" $name [[$inst getMaster] getName] [expr {1e6 * $power($name)}] $net_name $drop]
  if {$best eq {}} {
    puts $log "$head\t$from\t-\t-\t-\t-\t-\tno free site at a crossing within reach"
    puts "spread: $name stays, no free site at a crossing within reach"
    continue
  }
  lassign $best crossing offset moved x0 y0 orient rail_y strap_x
  lappend used_crossings "$rail_y,$strap_x"
  lappend occupied($y0) [list $x0 [expr {$x0 + $width}] $inst]
  lappend moves [list $inst $x0 $y0 $orient]
  puts $log [format "%s\t%s\t%.3f\t%.3f\t%s\t%.2f\t%.2f" $head $from [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] $orient $crossing [expr {$moved / double($dbu)}]]
}
if {$moves eq {}} { error "spread: none of the [llength $movers] buffers found a free site" }

# FILL BEFORE
# Every fill and decap cell comes out for the route, as in the post-route ECO, and the same cells go
# back after it, but for those under the new sites.
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lassign [$inst getLocation] x y
    lappend fill [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
}
remove_fillers

# MOVES
set changed {}
foreach move $moves {
  lassign $move inst x0 y0 orient
  set box [$inst getBBox]
  lappend changed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  $inst setOrient $orient
  $inst setLocation $x0 $y0
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  if {[$box xMin] != $x0 || [$box yMin] != $y0} { error "spread: [$inst getName] landed at [$box xMin] [$box yMin], not $x0 $y0" }
  lappend changed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "spread: [llength $moves] of [llength $movers] buffers moved (see [file rootname $::env(SPREAD_OUTPUT)].log)"

# ROUTE
# The moved buffers' nets lose their wires and get new guides and a new detailed route. Every
# other wire stays. SPREAD_ROUTE=0 skips this and writes the moved cells on the old wires, which
# serves only to judge the IR drop before the hours of routing.
if {$route} {
  set unwired {}
  foreach move $moves {
    foreach term [[lindex $move 0] getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getName] in $unwired} continue
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      lappend unwired [$net getName]
    }
  }
  puts $log "# nets routed again: [join $unwired { }]"
  global_route -end_incremental -congestion_report_file [file rootname $::env(SPREAD_OUTPUT)].congestion.rpt

  # The router can stop with DRT-1231 (a pin without an access point) on a kept net near the new
  # wires. That net then loses its wires too, and the route runs again, at most three times.
  for {set attempt 1} {1} {incr attempt} {
    set route_log [file rootname $::env(SPREAD_OUTPUT)].route_$attempt.log
    utl::teeFileBegin $route_log
    set status [catch {detailed_route -output_drc [file rootname $::env(SPREAD_OUTPUT)].drc.rpt {*}$::env(SPREAD_ROUTE_ARGS)} message]
    utl::teeFileEnd
    if {!$status} break
    set pins {}
    set stream [open $route_log]
    foreach line [split [read $stream] \n] {
      if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} { lappend pins $pin }
    }
    close $stream
    if {$pins eq {} || $attempt == 3} { error "spread: detailed route stopped: $message" }
    foreach pin $pins {
      set term [$block findITerm $pin]
      if {$term eq "NULL" || [$term getNet] eq "NULL" || [[$term getNet] getWire] eq "NULL"} { error "spread: no wire to remove for $pin, reported without an access point" }
      odb::dbWire_destroy [[$term getNet] getWire]
      puts $log "# routed again for a pin without an access point: [[$term getNet] getName] ($pin)"
    }
  }
  set violations [drt::detailed_route_num_drvs]
  if {$violations > 0} { error "spread: detailed route leaves $violations violations" }
}

# FILL AFTER
# The placer keeps the rows that it read at its first command, so none runs before the fill goes
# back: it would take the old fill's sites for empty.
proc overlaps_changed {box} {
  foreach region $::changed {
    lassign $region x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { return 1 }
  }
  return 0
}
set kept 0
set dropped {}
foreach cell $fill {
  lassign $cell name master_name x y orient
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  set clash 0
  foreach move $moves {
    set mover [[lindex $move 0] getBBox]
    if {[$box xMin] < [$mover xMax] && [$box xMax] > [$mover xMin] && [$box yMin] < [$mover yMax] && [$box yMax] > [$mover yMin]} { set clash 1 }
  }
  if {$clash} {
    lappend dropped $name
    lappend changed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbInst_destroy $inst
  } else {
    incr kept
  }
}
filler_placement -prefix FILLER_SPREAD_ $::env(SPREAD_FILL_CELLS)
set added 0
foreach inst [$block getInsts] {
  if {![string match FILLER_SPREAD_* [$inst getName]]} continue
  if {![overlaps_changed [$inst getBBox]]} { error "spread: new fill [$inst getName] lies outside the sites that the moves changed" }
  incr added
}
global_connect
check_placement -verbose
puts $log "# fill kept: $kept cells; under the new sites: [join $dropped { }]; added in the sites left: $added"
puts "spread: fill kept $kept, [llength $dropped] under the new sites, $added added"
if {$route && ![design_is_routed -verbose]} { error "spread: unrouted nets" }
close $log

# OUTPUT
write_db $::env(SPREAD_OUTPUT)
write_def [file rootname $::env(SPREAD_OUTPUT)].def
