set root $::env(PRSE_ROOT)
set ::env(PRSE_FLOW) $root/flow
if { ![info exists ::env(PRSE_SDC)] } {
  set ::env(PRSE_SDC) $root/flow/prse_func.sdc
}
source $root/flow/setup.tcl

set failures 0
proc check { name ok detail } {
  global failures
  if { $ok } {
    puts [format "PASS  %-30s %s" $name $detail]
  } else {
    puts [format "FAIL  %-30s %s" $name $detail]
    incr failures
  }
}

# Settings of the flow, read from its make files
proc setting { file name } {
  set handle [open $::env(PRSE_ROOT)/flow/$file]
  set text [read $handle]
  close $handle
  if { ![regexp -line "^export $name\\s*=\\s*(.*)$" $text -> value] } {
    error "$name is not set in flow/$file"
  }
  return [string trim $value]
}

# DESIGN AND TIMING VIEWS
read_db $::env(PRSE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib*]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_2*.lib]
}
foreach macro {fakeram7_2048x39 fakeram_256x128 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# CONSTRAINTS
# A query that matches nothing is only a warning while the SDC is read, so every
# message printed then counts against it.
sta::redirect_string_begin
set sdc_error [catch { source $::env(PRSE_SDC) } sdc_message]
set sdc_report [string trim [sta::redirect_string_end]]
if { $sdc_error } {
  append sdc_report "\n$sdc_message"
}
set sdc_messages [lsearch -all -inline -regexp [split $sdc_report "\n"] {WARNING|ERROR|Error|not found}]
check "constraints match" [expr { !$sdc_error && [llength $sdc_messages] == 0 }] \
  [join [lrange $sdc_messages 0 4] "; "]

estimate_parasitics -placement
sta::redirect_string_begin
check_setup -unconstrained_endpoints -no_clock -loops -multiple_clock
set report [string trim [sta::redirect_string_end]]
check "constrained endpoints" [expr { $report eq "" }] \
  [expr { $report eq "" ? "check_setup is clean" : [join [lrange [split $report "\n"] 0 3] "; "] }]

# FLOORPLAN
set core [$block getCoreArea]
set core_width [expr { double([$core dx]) / $dbu }]
set core_height [expr { double([$core dy]) / $dbu }]
set aspect [expr { $core_height / $core_width }]
check "core aspect" [expr { abs($aspect - 1.2) <= 0.005 }] \
  [format "%.2f x %.2f um, height/width %.4f (1.2)" $core_width $core_height $aspect]

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
  } elseif { ![$master isFiller] } {
    set cell_area [expr { $cell_area + $area }]
    lappend cells $inst
  }
}
set core_area [expr { $core_width * $core_height }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
set target [setting floorplan.mk PRSE_UTILIZATION]
set growth [setting floorplan.mk PRSE_UTILIZATION_GROWTH]
# A placed design (PRSE_STAGE=placed) is judged before the tree and hold repair, which are to bring
# it up to the target; a routed one (PRSE_STAGE=final) against the target itself, with the same
# tolerance of one point as make utilization.
set stage [expr { [info exists ::env(PRSE_STAGE)] ? $::env(PRSE_STAGE) : "placed" }]
if { $stage eq "placed" } {
  check "utilization" [expr { $utilization <= $target && $utilization >= $target - $growth }] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2); the tree and hold repair are to bring it to %s%%" \
      $utilization $cell_area $macro_area $target]
} elseif { $stage eq "final" } {
  check "utilization" [expr { abs($utilization - $target) <= 1.0 }] \
    [format "%.2f%% (cells %.0f um2, macros %.0f um2) against %s%% +- 1 when routed" \
      $utilization $cell_area $macro_area $target]
} else {
  error "PRSE_STAGE must be placed or final, not $stage"
}

# The specification allows SLVT on 35% of the cells at most.
set vt_count [dict create L 0 R 0 SL 0]
foreach inst $cells {
  if { [regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt] } {
    dict incr vt_count $vt
  }
}
set slvt_share [expr { 100.0 * [dict get $vt_count SL] / max(1, [llength $cells]) }]
check "SLVT share" [expr { $slvt_share <= 35.0 }] \
  [format "%.1f%% of %d cells (LVT %d, RVT %d, SLVT %d)" $slvt_share [llength $cells] \
    [dict get $vt_count L] [dict get $vt_count R] [dict get $vt_count SL]]

# MACROS
set die [$block getDieArea]
set halo [setting floorplan.mk PRSE_MACRO_HALO]
set channel [setting floorplan.mk PRSE_MACRO_CHANNEL]
set grid_step [expr { round([$tech getManufacturingGrid]) }]
set centre_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set centre_y [expr { ([$core yMin] + [$core yMax]) / 2 }]
set boxes {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set problems {}
  if { $orient ni {R0 MY} } {
    lappend problems "orientation $orient"
  }
  if { $x % $grid_step || $y % $grid_step } {
    lappend problems "off the manufacturing grid"
  }
  # Whole rows and M4 tracks in y, whole sites and M5 tracks in x
  if { ($y - [$die yMin]) % round(2.16 * $dbu) || ($x - [$die xMin]) % round(0.432 * $dbu) } {
    lappend problems "off the 0.432 x 2.16 um macro grid"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend problems "outside the core"
  }
  switch $master {
    fakeram7_2048x39 {
      if { [$box xMin] > $centre_x || [$box yMin] != [$core yMin] } {
        lappend problems "not west and south-aligned"
      }
    }
    fakeram_256x128 {
      if { [$box xMin] < $centre_x || [$box yMin] < $centre_y } {
        lappend problems "not in the east upper half"
      }
    }
    fakeram7_256x32 {
      if { [$box xMin] < $centre_x || [$box yMax] > $centre_y } {
        lappend problems "not in the east lower half"
      }
    }
  }
  check "macro $name" [expr { [llength $problems] == 0 }] \
    [format "%s %s at %.3f %.3f %s" $master $orient [expr { double($x) / $dbu }] \
       [expr { double($y) / $dbu }] [join $problems ", "]]
  lappend boxes [list $name $orient [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
check "macro count" [expr { [llength $macros] == 12 }] "[llength $macros] macros"

# Every two macros keep both halos apart. The nearest eastern neighbour of an
# MY macro in its row is the R0 macro that faces it across the pin channel.
set halo_dbu [expr { round($halo * $dbu) }]
set channel_dbu [expr { round($channel * $dbu) }]
set snap_dbu [expr { round(0.432 * $dbu) }]
set spacing_problems {}
foreach a $boxes {
  lassign $a name_a orient_a ax0 ay0 ax1 ay1
  set neighbour {}
  foreach b $boxes {
    lassign $b name_b orient_b bx0 by0 bx1 by1
    if { $name_a eq $name_b } {
      continue
    }
    set gap [expr { max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1) }]
    if { $gap < 2 * $halo_dbu && $name_a < $name_b } {
      lappend spacing_problems "$name_a and $name_b are [expr { double($gap) / $dbu }] um apart"
    }
    if { $by0 < $ay1 && $ay0 < $by1 && $bx0 >= $ax1 &&
         ($neighbour eq {} || $bx0 < [lindex $neighbour 2]) } {
      set neighbour $b
    }
  }
  if { $orient_a eq "MY" } {
    lassign $neighbour name_b orient_b bx0
    set gap [expr { $neighbour eq {} ? -1 : $bx0 - $ax1 }]
    if { $orient_b ne "R0" || $gap < $channel_dbu || $gap > $channel_dbu + $snap_dbu } {
      lappend spacing_problems "$name_a faces no R0 macro across a $channel um channel"
    }
  }
}
check "macro spacing" [expr { [llength $spacing_problems] == 0 }] [join $spacing_problems "; "]

# KEEP-OUTS
# No standard cell within the halo of a macro. Global placement is not legal
# yet, so this and the legality check wait for the detailed placement.
if { ![info exists ::env(PRSE_LEGAL)] || $::env(PRSE_LEGAL) } {
  set intruders {}
  foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $boxes {
      lassign $macro name orient x0 y0 x1 y1
      if { [$box xMax] > $x0 - $halo_dbu && [$box xMin] < $x1 + $halo_dbu &&
           [$box yMax] > $y0 - $halo_dbu && [$box yMin] < $y1 + $halo_dbu } {
        lappend intruders "[$inst getName] at $name"
      }
    }
  }
  check "macro keep-outs" [expr { [llength $intruders] == 0 }] \
    "[llength $intruders] cells inside a halo [lrange $intruders 0 4]"
  set illegal [catch { check_placement -verbose } message]
  check "legal placement" [expr { !$illegal }] [expr { $illegal ? $message : "check_placement is clean" }]
}

# PINS
# Each port lies on its edge and within its stretch of it, on a signal layer.
set die_width [expr { double([$die dx]) }]
set die_height [expr { double([$die dy]) }]
set pin_rules {
  {re_*}                            left  0.70 0.95
  {est_* tap_*}                     right 0.30 0.62
  {apb_* pclk presetn irq}          top   0.05 0.45
  {scan_* test_mode}                top   0.55 0.95
  {rst_n}                           top   0.47 0.53
  {clk}                             top   0.49 0.51
}
set top_layer [[$tech findLayer [setting floorplan.mk MAX_ROUTING_LAYER]] getRoutingLevel]
set misplaced {}
set placed 0
set edge_dbu [expr { round(0.2 * $dbu) }]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { $net ne "NULL" && [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set rule {}
  foreach {patterns edge from to} $pin_rules {
    foreach pattern $patterns {
      if { [string match $pattern $name] && $rule eq {} } {
        set rule [list $edge $from $to]
      }
    }
  }
  if { $rule eq {} } {
    lappend misplaced "$name has no edge"
    continue
  }
  lassign $rule edge from to
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 } {
    lappend misplaced "$name is not placed"
    continue
  }
  foreach bpin $pins {
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      set x [expr { ([$shape xMin] + [$shape xMax]) / 2.0 }]
      set y [expr { ([$shape yMin] + [$shape yMax]) / 2.0 }]
      # The pin placer keeps each pin's shape, not its centre, inside its region.
      switch $edge {
        left  { set on_edge [expr { [$shape xMin] - [$die xMin] <= $edge_dbu }]
                set low [expr { [$shape yMin] / $die_height }]; set high [expr { [$shape yMax] / $die_height }] }
        right { set on_edge [expr { [$die xMax] - [$shape xMax] <= $edge_dbu }]
                set low [expr { [$shape yMin] / $die_height }]; set high [expr { [$shape yMax] / $die_height }] }
        top   { set on_edge [expr { [$die yMax] - [$shape yMax] <= $edge_dbu }]
                set low [expr { [$shape xMin] / $die_width }]; set high [expr { [$shape xMax] / $die_width }] }
      }
      if { !$on_edge || $high < $from || $low > $to } {
        lappend misplaced [format "%s at %.1f %.1f" $name [expr { $x / $dbu }] [expr { $y / $dbu }]]
      }
      if { [$layer getRoutingLevel] > $top_layer } {
        lappend misplaced "$name on [$layer getName]"
      }
    }
  }
  incr placed
}
check "pin sides" [expr { [llength $misplaced] == 0 }] \
  "$placed ports; [llength $misplaced] off their edge [lrange $misplaced 0 5]"

# ROUTING LAYERS
set min_layer [setting floorplan.mk MIN_ROUTING_LAYER]
set max_layer [setting floorplan.mk MAX_ROUTING_LAYER]
check "signal layers" [expr { $max_layer eq "M7" && $min_layer in {M1 M2} }] "$min_layer to $max_layer"
set high_wires 0
# A routed database: the layer of each path, junction, via and patch of every wire
set decoder [odb::new_dbWireDecoder]
set layered [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
               $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA \
               $::odb::dbWireDecoder_RECT]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" } {
    continue
  }
  $decoder begin [$net getWire]
  while { [set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
    if { $opcode in $layered && [[$decoder getLayer] getRoutingLevel] > $top_layer } {
      incr high_wires
    }
  }
}
check "no signal wire above M7" [expr { $high_wires == 0 }] "$high_wires shapes"

# SUPPLIES
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check "supply pins connected" [expr { [llength $floating] == 0 }] \
  "[llength $floating] open [lrange $floating 0 4]"
# The platform gives M8 and M9 no resistance; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
# Cells off their rows after global placement touch no rail yet, so there the
# grid alone is checked, and the supply pins by the global connection above.
set legal [expr { ![info exists ::env(PRSE_LEGAL)] || $::env(PRSE_LEGAL) }]
foreach net {VDD VSS} {
  if { $legal } {
    set ok [expr { ![catch { check_power_grid -net $net } message] }]
    check "grid $net" $ok [expr { $ok ? "every instance reaches the grid" : $message }]
  } else {
    set ok [expr { ![catch { check_power_grid -net $net -floorplanning } message] }]
    check "grid $net" $ok [expr { $ok ? "the grid is in one piece and fed" : $message }]
  }
}

# SCAN
proc chain_next { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match "SDFH*" $master] && [[$iterm getMTerm] getName] eq "SI" } {
      lappend found [list flop $inst]
    } elseif { [regexp {^(BUF|INV|HB)} $master] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          lappend found {*}[chain_next [$out getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]] } {
      lappend found [list port $bterm]
    }
  }
  return $found
}

set domain {}
foreach clock {clk pclk} {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict lappend domain [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
set on_chain {}
set lengths {}
set chain_problems {}
for { set index 0 } { $index < 16 } { incr index } {
  set clock [expr { $index == 15 ? "pclk" : "clk" }]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set last ""
  while { 1 } {
    set next [expr { $net eq "NULL" ? {} : [chain_next $net] }]
    if { [llength $next] != 1 } {
      set reached [lmap item $next { [lindex $item 1] getName }]
      lappend chain_problems "chain $index breaks after [expr { $last eq {} ? {scan_in} : $last }] (reaches {$reached})"
      break
    }
    lassign [lindex $next 0] kind object
    if { $kind eq "port" } {
      if { [$object getName] ne "scan_out\[$index\]" } {
        lappend chain_problems "chain $index ends at [$object getName]"
      }
      if { [regexp {(^|[./])stage1\M} $last] } {
        lappend chain_problems "chain $index ends on the synchronizer stage $last"
      }
      break
    }
    set last [$object getName]
    if { [dict exists $on_chain $last] } {
      lappend chain_problems "$last is on chains [dict get $on_chain $last] and $index"
      break
    }
    dict set on_chain $last $index
    set clocks [expr { [dict exists $domain $last] ? [dict get $domain $last] : {} }]
    if { $clocks ne $clock } {
      lappend chain_problems "$last on chain $index is clocked by {$clocks}"
    }
    incr length
    set net [[$object findITerm QN] getNet]
  }
  lappend lengths $length
}
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match "SDFH*" $master] } {
    incr scan_flops
  } elseif { [regexp {^DFF} $master] } {
    # Only the reset synchronizers' asynchronous flops stay out of the chains.
    if { ![string match "DFFASRHQN*" $master] || ![regexp {(^|[./])stage[12]\M} [$inst getName]] } {
      lappend plain_flops [$inst getName]
    }
  }
}
set core_lengths [lrange $lengths 0 14]
set spread [expr { [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] }]
check "scan chains" [expr { [llength $chain_problems] == 0 }] \
  "lengths $lengths [lrange $chain_problems 0 4]"
check "every scan flop on a chain" [expr { [dict size $on_chain] == $scan_flops }] \
  "[dict size $on_chain] of $scan_flops"
check "clk chains balanced" [expr { $spread <= 1 }] "spread $spread"
check "no unscanned flop" [expr { [llength $plain_flops] == 0 }] \
  "[llength $plain_flops] plain flops besides the reset synchronizers [lrange $plain_flops 0 4]"

if { $failures > 0 } {
  puts "CHECK FAILED: $failures"
  exit 1
}
puts "CHECK PASSED"
