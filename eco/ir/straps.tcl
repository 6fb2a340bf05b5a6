read_db $::env(ECO_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(([info exists ::env(ECO_REACH)] ? $::env(ECO_REACH) : 3.0) * $dbu)}]
set long_stub [expr {round(([info exists ::env(ECO_STUB)] ? $::env(ECO_STUB) : 1.0) * $dbu)}]

# HOT WINDOWS
set windows {}
set stream [open $::env(ECO_SPOTS)]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  lassign [split $line \t] spot - - - - x0 y0 x1 y1
  lappend windows [list $spot {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
}
close $stream
if {$windows eq {}} { error "straps: $::env(ECO_SPOTS) lists no hot window" }

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc grow {box by} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]
}

set regions [lmap window $windows {grow [lrange $window 1 4] [expr {$reach + $dbu}]}]
set extent [list [tcl::mathfunc::min {*}[lmap region $regions {lindex $region 0}]] [tcl::mathfunc::min {*}[lmap region $regions {lindex $region 1}]] \
  [tcl::mathfunc::max {*}[lmap region $regions {lindex $region 2}]] [tcl::mathfunc::max {*}[lmap region $regions {lindex $region 3}]]]

proc in_regions {box} {
  if {![overlaps $box $::extent]} { return 0 }
  foreach region $::regions { if {[overlaps $box $region]} { return 1 } }
  return 0
}

# OBSTACLES
# Every shape of another net on the layers that a tie uses, inside the hot windows and their reach:
# routed signal wires, other supply wires, and the macros, whose obstructions fill M1 to M4.
# They are kept in bins of 1 um, by layer.
set tie_layers {M2 V2 M3 V3 M4 V4}
set bin_size $dbu
array set obstacles {}

proc bins {box} {
  lassign $box x0 y0 x1 y1
  set keys {}
  for {set i [expr {$x0 / $::bin_size}]} {$i <= $x1 / $::bin_size} {incr i} {
    for {set j [expr {$y0 / $::bin_size}]} {$j <= $y1 / $::bin_size} {incr j} { lappend keys $i,$j }
  }
  return $keys
}

proc add_obstacle {layer box net {checked 0} {kind wire}} {
  if {$layer ni $::tie_layers || (!$checked && ![in_regions $box])} return
  foreach key [bins $box] { lappend ::obstacles($layer,$key) [list {*}$box $net $kind] }
}

proc via_layers {via} {
  lmap box [$via getBoxes] {[$box getTechLayer] getName}
}

set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set name [$net getName]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        foreach layer [via_layers $via] { add_obstacle $layer $box $name }
      } else {
        add_obstacle [[$shape getTechLayer] getName] $box $name
      }
    }
  }
}

foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        foreach layer [via_layers $via] { add_obstacle $layer $rect $name }
      } else {
        add_obstacle [[$box getTechLayer] getName] $rect $name
      }
    }
  }
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach layer $tie_layers {
    add_obstacle $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$inst getName]
  }
}

# Standard cells draw their pins on M1, but the flops also draw M2. A master with metal on the tie layers
# is taken whole, on that layer and the two above, because the placement check fails a supply shape
# there over such a cell (seen for an M3 bridge over a flop).
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set master_name [$master getName]
  if {![info exists upper($master_name)]} {
    set upper($master_name) {}
    foreach obstruction [$master getObstructions] { lappend upper($master_name) [[$obstruction getTechLayer] getName] }
    foreach term [$master getMTerms] {
      foreach pin [$term getMPins] {
        foreach geometry [$pin getGeometry] { lappend upper($master_name) [[$geometry getTechLayer] getName] }
      }
    }
    set layers {}
    foreach layer [lsort -unique $upper($master_name)] {
      set index [lsearch $tie_layers $layer]
      if {$index >= 0} { lappend layers {*}[lrange $tie_layers $index [expr {$index + 2}]] }
    }
    set upper($master_name) [lsort -unique $layers]
  }
  if {$upper($master_name) eq {}} continue
  set box [$inst getBBox]
  foreach layer $upper($master_name) {
    add_obstacle $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$inst getName] 0 cell
  }
}

# Clearance to another net's shape: twice the layer's minimum spacing, which also covers its end-of-line rules.
set clearance [dict create]
foreach layer $tie_layers {
  set spacing [[$tech findLayer $layer] getSpacing]
  dict set clearance $layer [expr {max(2 * $spacing, round(0.036 * $dbu))}]
}

# A stack's M5 part lies on the strap itself, so only the layers below are searched.
proc blocker {layer box net {kind {}}} {
  if {$layer ni $::tie_layers} { return {} }
  set near [grow $box [dict get $::clearance $layer]]
  foreach key [bins $near] {
    if {![info exists ::obstacles($layer,$key)]} continue
    foreach obstacle $::obstacles($layer,$key) {
      if {[lindex $obstacle 4] eq $net || ($kind ne {} && [lindex $obstacle 5] ne $kind)} continue
      if {[overlaps $near [lrange $obstacle 0 3]]} { return [lindex $obstacle 4] }
    }
  }
  return {}
}

# GRID OF EACH NET
# Rails are the M2 follow-pin wires, straps the M5 stripes. pdngen joins them at every crossing with a
# stack of V2, an M3 patch, V3 and V4, which is copied as it stands, so that a tie uses only the grid's
# own vias.
proc stack_template {net rail strap} {
  set centre_x [expr {([$strap xMin] + [$strap xMax]) / 2}]
  set centre_y [expr {([$rail yMin] + [$rail yMax]) / 2}]
  set spot [list [$strap xMin] [expr {$centre_y - 60}] [$strap xMax] [expr {$centre_y + 60}]]
  set template {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {![overlaps $rect $spot]} continue
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layers [via_layers $via]
        set outside 0
        foreach layer $layers { if {$layer ni {M2 V2 M3 V3 M4 V4 M5}} { set outside 1 } }
        if {$outside} continue
        set outline [$via getBBox]
        lappend template [list via $via [expr {[$box xMin] - [$outline xMin] - $centre_x}] [expr {[$box yMin] - [$outline yMin] - $centre_y}]]
      } elseif {[[$box getTechLayer] getName] eq "M3"} {
        lappend template [list rect M3 [expr {[$box xMin] - $centre_x}] [expr {[$box yMin] - $centre_y}] \
          [expr {[$box xMax] - $centre_x}] [expr {[$box yMax] - $centre_y}] [$box getWireShapeType]]
      }
    }
  }
  return $template
}

proc template_shapes {template x y} {
  set shapes {}
  foreach item $template {
    if {[lindex $item 0] eq "via"} {
      lassign $item - via dx dy
      set origin_x [expr {$x + $dx}]
      set origin_y [expr {$y + $dy}]
      foreach box [$via getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
          [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
      }
    } else {
      lassign $item - layer x0 y0 x1 y1
      lappend shapes [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
  }
  return $shapes
}

# TIES
# Rows beside a macro's halo end well past the last strap that crosses their rails, and the leaf clock
# buffers placed at such a row end draw their current along the rails to that strap. Each rail end in a
# hot window that lies more than ECO_STUB from its nearest joined strap is tied to the nearest strap of
# its net past the end, within ECO_REACH: the M2 rail is carried on to that strap and joined to it by
# the grid's stack.
set log [open [file rootname $::env(ECO_OUTPUT)].log w]
puts $log "# net\trail_y\tend\tend_x\tstub_um\tstrap_x\tresult"
set added 0
set seen [dict create]
set tied [dict create]
set open_ends {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails {}
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} { lappend rails $box }
      if {$layer eq "M5" && [$box getWireShapeType] eq "STRIPE"} { lappend straps $box }
    }
  }

  set template {}
  foreach rail $rails {
    set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
    foreach strap $straps {
      if {[$strap yMin] <= $y && [$strap yMax] >= $y && [$strap xMin] >= [$rail xMin] && [$strap xMax] <= [$rail xMax]} {
        set template [stack_template $net $rail $strap]
        if {$template ne {}} break
      }
    }
    if {$template ne {}} break
  }
  if {$template eq {}} { error "straps: no rail of $net_name is joined to an M5 strap" }
  puts "straps: $net_name stack [lmap item $template {expr {[lindex $item 0] eq "via" ? [[lindex $item 1] getName] : [lrange $item 1 end]}}]"

  set templates($net_name) $template
  set swire [odb::dbSWire_create $net ROUTED]
  set swires($net_name) $swire
  foreach rail $rails {
    set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
    set crossing {}
    set beyond {}
    foreach strap $straps {
      if {[$strap yMin] > $y || [$strap yMax] < $y} continue
      set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
      if {[$strap xMin] >= [$rail xMin] && [$strap xMax] <= [$rail xMax]} { lappend crossing $x } else { lappend beyond $x }
    }
    foreach end {west east} end_x [list [$rail xMin] [$rail xMax]] {
      set hot 0
      foreach window $windows {
        lassign $window - x0 y0 x1 y1
        if {$end_x >= $x0 - $dbu && $end_x <= $x1 + $dbu && $y >= $y0 && $y <= $y1} { set hot 1; break }
      }
      if {!$hot || [dict exists $seen $net_name,$y,$end_x]} continue
      dict set seen $net_name,$y,$end_x 1

      set stub [expr {$crossing eq {} ? 1e9 : [tcl::mathfunc::min {*}[lmap x $crossing {expr {abs($x - $end_x)}}]]}]
      if {$stub <= $long_stub} continue
      set candidates {}
      foreach x $beyond {
        set distance [expr {$end eq "west" ? $end_x - $x : $x - $end_x}]
        if {$distance > 0 && $distance <= $reach} { lappend candidates [list $distance $x] }
      }
      set result "no strap of $net_name within reach"
      foreach candidate [lsort -integer -index 0 $candidates] {
        set x [lindex $candidate 1]
        set stack [template_shapes $template $x $y]
        set stack_x0 [tcl::mathfunc::min {*}[lmap shape $stack {lindex $shape 1}]]
        set stack_x1 [tcl::mathfunc::max {*}[lmap shape $stack {lindex $shape 3}]]
        # The extension overlaps the rail by one rail width.
        set overlap [expr {[$rail yMax] - [$rail yMin]}]
        if {$end eq "west"} {
          set extension [list $stack_x0 [$rail yMin] [expr {$end_x + $overlap}] [$rail yMax]]
        } else {
          set extension [list [expr {$end_x - $overlap}] [$rail yMin] $stack_x1 [$rail yMax]]
        }
        set shapes [concat [list [list M2 {*}$extension]] $stack]
        set hit {}
        foreach shape $shapes {
          set hit [blocker [lindex $shape 0] [lrange $shape 1 4] $net_name]
          if {$hit ne {}} { set hit "[lindex $shape 0] [string map {\\ {}} $hit]"; break }
        }
        if {$hit ne {}} { set result "blocked at [format %.3f [expr {$x / double($dbu)}]] by $hit"; continue }

        odb::dbSBox_create $swire [$tech findLayer M2] {*}$extension STRIPE
        foreach item $template {
          if {[lindex $item 0] eq "via"} {
            lassign $item - via dx dy
            odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] STRIPE
          } else {
            lassign $item - layer x0 y0 x1 y1 type
            odb::dbSBox_create $swire [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $type
          }
        }
        # Later ties must keep their distance from this one too.
        foreach shape $shapes { add_obstacle [lindex $shape 0] [lrange $shape 1 4] $net_name 1 }
        set result "tied at [format %.3f [expr {$x / double($dbu)}]]"
        break
      }
      if {[string match tied* $result]} {
        incr added
        dict set tied $net_name,$y,$end_x 1
      } else {
        lappend open_ends [list $net_name $rail $end $end_x]
      }
      puts $log [join [list $net_name [format %.3f [expr {$y / double($dbu)}]] $end [format %.3f [expr {$end_x / double($dbu)}]] \
        [expr {$stub > 1e8 ? "none" : [format %.2f [expr {$stub / double($dbu)}]]}] \
        [expr {[string match tied* $result] ? [lindex $result 2] : "-"}] $result] \t]
    }
  }
}

# A bridge: an M3 wire at x from the rail at y to the rail at other, with the kit's single VIA23 at both
# rails. The via's M2 part lies inside the rail, so it is searched only against cells that use M2; the
# M3 wire is searched against everything. Returns 1 when it was placed.
proc place_bridge {net_name x y other} {
  set shapes [list [list M3 [expr {$x - 9}] [expr {min($y, $other)}] [expr {$x + 9}] [expr {max($y, $other)}]]]
  foreach rail_y [list $y $other] {
    foreach box [$::via getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$rail_y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$rail_y + [$box yMax]}]]
    }
  }
  foreach shape $shapes {
    set kind [expr {[lindex $shape 0] eq "M2" ? "cell" : ""}]
    if {[blocker [lindex $shape 0] [lrange $shape 1 4] $net_name $kind] ne {}} { return 0 }
  }
  odb::dbSBox_create $::swires($net_name) [$::tech findLayer M3] {*}[lrange [lindex $shapes 0] 1 4] STRIPE
  foreach rail_y [list $y $other] { odb::dbSBox_create $::swires($net_name) $::via $x $rail_y STRIPE }
  foreach shape $shapes { add_obstacle [lindex $shape 0] [lrange $shape 1 4] $net_name 1 }
  return 1
}

# BRIDGES
# A rail end that could not be tied is joined on M3 to the same end of the nearest tied rail of its
# net, up to four row pairs above or below, with the kit's single V2 via at both rails. The bridge crosses
# the other net's rails on M3 only. Its track is searched from 0.1 um to 3 um in from the row end.
# A bridged end counts as tied in the next round, so bridges can chain.
set bridged 0
set via [$tech findVia VIA23]
set track [expr {round(0.036 * $dbu)}]
set pair [expr {round(0.54 * $dbu)}]
set progress 1
while {$progress} {
  set progress 0
  set still_open {}
  foreach open_end $open_ends {
    lassign $open_end net_name rail end end_x
    set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
    set step [expr {$end eq "west" ? $track : -$track}]
    set first [expr {($end_x / $track) * $track + ($end eq "west" ? 3 : -2) * $track}]
    set result "blocked, and no bridge to a tied rail"
    set others {}
    foreach distance {1 2 3 4} { lappend others [expr {$y + $distance * $pair}] [expr {$y - $distance * $pair}] }
    foreach other $others {
      if {![dict exists $tied $net_name,$other,$end_x]} continue
      for {set x $first} {abs($x - $end_x) <= round(3.0 * $dbu)} {incr x $step} {
        if {![place_bridge $net_name $x $y $other]} continue
        set result "bridged on M3 at [format %.3f [expr {$x / double($dbu)}]] to the rail at [format %.3f [expr {$other / double($dbu)}]]"
        break
      }
      if {[string match bridged* $result]} break
    }
    if {[string match bridged* $result]} {
      incr bridged
      set progress 1
      dict set tied $net_name,$y,$end_x 1
      puts $log [join [list $net_name [format %.3f [expr {$y / double($dbu)}]] $end [format %.3f [expr {$end_x / double($dbu)}]] - - $result] \t]
    } else {
      lappend still_open $open_end
    }
  }
  set open_ends $still_open
}
set blocked [llength $open_ends]
foreach open_end $open_ends {
  lassign $open_end net_name rail end end_x
  set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
  puts $log [join [list $net_name [format %.3f [expr {$y / double($dbu)}]] $end [format %.3f [expr {$end_x / double($dbu)}]] - - "left open"] \t]
}

# SHUNTS
# The worst pin of each window sits in the middle of a row, under a large clock buffer, 1 to 3 um from
# the nearest strap stack of its net: the rail carries that buffer's current to the stack. Each window's
# worst pin gets two kinds of shunt beside its rail, on the same net:
#  - an M4 shunt along the rail from the pin to the M4 patch of the nearest stack on either side,
#    joined to the rail at the pin by the grid's own V2, M3 patch and V3 (the stack without its V4);
#  - M3 bridges from the rail to the next rails of its net above and below (0.54 um away), with the
#    kit's single VIA23 at both rails, on every second free track within ECO_SHUNT_REACH of the pin
#    (bridges on adjacent tracks would put their cuts at the minimum pitch).
# The same clearances hold as for the ties; nothing is placed where they fail. ECO_SHUNTS=1 turns them on:
# on the fifth pass's final database no shunt fitted beside the worst pin (runs/ir_eco.rst), so they are off.
set shunts [expr {[info exists ::env(ECO_SHUNTS)] && $::env(ECO_SHUNTS) eq "1"}]
set shunt_reach [expr {round(([info exists ::env(ECO_SHUNT_REACH)] ? $::env(ECO_SHUNT_REACH) : 1.5) * $dbu)}]
set shunt_bridges 0
set shunt_m4 0
set m4 [$tech findLayer M4]
set stream [open $::env(ECO_SPOTS)]
set pins {}
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  lassign [split $line \t] spot net_name - x y
  lappend pins [list $spot $net_name [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
close $stream
foreach pin [expr {$shunts ? $pins : {}}] {
  lassign $pin spot net_name pin_x pin_y
  set net [$block findNet $net_name]
  set rail {}
  set straps {}
  set rails {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} { lappend rails $box }
      if {$layer eq "M5" && [$box getWireShapeType] eq "STRIPE"} { lappend straps $box }
    }
  }
  foreach box $rails {
    if {[$box yMin] <= $pin_y && [$box yMax] >= $pin_y && [$box xMin] <= $pin_x && [$box xMax] >= $pin_x} { set rail $box; break }
  }
  if {$rail eq {}} { puts $log "$net_name\tshunt\tspot $spot\tno $net_name rail under the pin"; continue }
  set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
  set template $templates($net_name)
  set lower [lmap item $template {expr {[lindex $item 0] eq "via" && [string match VIA45* [[lindex $item 1] getName]] ? [continue] : $item}}]

  # M4 shunts to the nearest stack on each side
  foreach side {west east} {
    set best {}
    foreach strap $straps {
      if {[$strap yMin] > $y || [$strap yMax] < $y || [$strap xMin] < [$rail xMin] || [$strap xMax] > [$rail xMax]} continue
      set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
      set distance [expr {$side eq "west" ? $pin_x - $x : $x - $pin_x}]
      if {$distance > 0 && ($best eq {} || $distance < [lindex $best 0])} { set best [list $distance $x] }
    }
    if {$best eq {}} continue
    lassign $best distance strap_x
    # The M4 patch of the stack at the strap gives the shunt's width.
    set patch {}
    foreach shape [template_shapes $template $strap_x $y] {
      if {[lindex $shape 0] eq "M4"} { set patch [lrange $shape 1 4]; break }
    }
    if {$patch eq {}} { error "straps: the $net_name stack has no M4 patch" }
    set result "blocked"
    # The joining stack is tried at the pin and at tracks up to the reach towards the strap.
    for {set offset 0} {$offset <= $shunt_reach && $offset < $distance - 2 * $track} {incr offset $track} {
      set x [expr {$side eq "west" ? $pin_x - $offset : $pin_x + $offset}]
      set x [expr {($x / $track) * $track}]
      set stack [template_shapes $lower $x $y]
      set stack_m4 [lmap shape $stack {expr {[lindex $shape 0] eq "M4" ? [lrange $shape 1 4] : [continue]}}]
      # The wire covers the strap's patch and the new stack's M4 whole, so that it overlaps both.
      set x_near [expr {$side eq "west" ? [lindex $patch 0] : [lindex $patch 2]}]
      set x_far [expr {$side eq "west" ? [tcl::mathfunc::max {*}[lmap box $stack_m4 {lindex $box 2}]] : [tcl::mathfunc::min {*}[lmap box $stack_m4 {lindex $box 0}]]}]
      set wire [list M4 [expr {min($x_near, $x_far)}] [lindex $patch 1] [expr {max($x_near, $x_far)}] [lindex $patch 3]]
      set hit {}
      foreach shape [concat $stack [list $wire]] {
        set kind [expr {[lindex $shape 0] eq "M2" ? "cell" : ""}]
        set hit [blocker [lindex $shape 0] [lrange $shape 1 4] $net_name $kind]
        if {$hit ne {}} { set hit "[lindex $shape 0] [string map {\\ {}} $hit]"; break }
      }
      if {$hit ne {}} { set result "blocked at [format %.3f [expr {$x / double($dbu)}]] by $hit"; continue }
      odb::dbSBox_create $swires($net_name) $m4 {*}[lrange $wire 1 4] STRIPE
      foreach item $lower {
        if {[lindex $item 0] eq "via"} {
          lassign $item - via_item dx dy
          odb::dbSBox_create $swires($net_name) $via_item [expr {$x + $dx}] [expr {$y + $dy}] STRIPE
        } else {
          lassign $item - layer x0 y0 x1 y1 type
          odb::dbSBox_create $swires($net_name) [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $type
        }
      }
      foreach shape [concat $stack [list $wire]] { add_obstacle [lindex $shape 0] [lrange $shape 1 4] $net_name 1 }
      set result "M4 shunt from [format %.3f [expr {$x / double($dbu)}]] to the strap at [format %.3f [expr {$strap_x / double($dbu)}]]"
      incr shunt_m4
      break
    }
    puts $log [join [list $net_name [format %.3f [expr {$y / double($dbu)}]] "shunt $side" [format %.3f [expr {$pin_x / double($dbu)}]] - - "spot $spot: $result"] \t]
  }

  # M3 bridges to the rails above and below
  foreach other [list [expr {$y + $pair}] [expr {$y - $pair}]] {
    set count 0
    set first [expr {(($pin_x - $shunt_reach) / $track) * $track}]
    for {set x $first} {$x <= $pin_x + $shunt_reach} {incr x [expr {2 * $track}]} {
      # Both rails must run under the via, 0.1 um past it each way (rows end at the macros' halos).
      set covered 0
      foreach box $rails {
        foreach rail_y [list $y $other] {
          if {[$box yMin] <= $rail_y && [$box yMax] >= $rail_y && [$box xMin] <= $x - 100 && [$box xMax] >= $x + 100} { incr covered }
        }
      }
      if {$covered < 2 || ![place_bridge $net_name $x $y $other]} continue
      incr count
      incr shunt_bridges
    }
    puts $log [join [list $net_name [format %.3f [expr {$y / double($dbu)}]] "shunt bridges" [format %.3f [expr {$pin_x / double($dbu)}]] - - \
      "spot $spot: $count M3 bridges to the rail at [format %.3f [expr {$other / double($dbu)}]]"] \t]
  }
}
if {$shunts} { puts "straps: $shunt_m4 M4 shunts and $shunt_bridges M3 bridges beside the windows' worst pins" }

close $log
puts "straps: $added rail ends tied, $bridged bridged to a tied rail, $blocked left open (see [file rootname $::env(ECO_OUTPUT)].log)"
if {$added == 0} { error "straps: no rail end in the hot windows could be tied" }

# OUTPUT
write_db $::env(ECO_OUTPUT)
write_def [file rootname $::env(ECO_OUTPUT)].def
