# The ECO runs in three sessions (mk/eco.mk): ECO_PHASE=repair measures, repairs
# and places, and writes the placed database without signal wires; flow/eco_reroute.tcl
# routes it again in full; ECO_PHASE=measure times the routed database against the
# figures that the repair session saved.
namespace eval eco {
  variable phase $::env(ECO_PHASE)
  variable work $::env(ECO_DIR)
  variable started [clock seconds]
  variable last [clock seconds]
  variable failures {}
  variable modes {func shift}
}

proc eco::step { name } {
  variable last
  variable started
  set now [clock seconds]
  set peak 0
  set status [open /proc/self/status]
  foreach line [split [read $status] \n] {
    regexp {^VmHWM:\s+(\d+)} $line -> peak
  }
  close $status
  puts [format "eco_route: step %-22s %6d s  total %6d s  peak %5.1f GB" $name \
          [expr { $now - $last }] [expr { $now - $started }] [expr { $peak / 1048576.0 }]]
  set last $now
}

proc eco::fail { message } {
  variable failures
  puts "eco_route: FAIL $message"
  lappend failures $message
}

# LIBRARIES
# Sign-off's three corners are loaded, so that typical hold and the clock-pin slew,
# which sign-off judges at typical, are seen too. Every corner carries the macros'
# typical views, which the SDC derates.
proc eco::libraries { corner } {
  set directory $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      lappend files $directory/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
  }
  foreach macro {fakeram7_2048x39 fakeram_256x128 fakeram7_256x32} {
    lappend files $directory/$macro.lib
  }
  return $files
}

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
define_corners slow typical fast
foreach file [eco::libraries SS] { read_liberty -corner slow $file }
foreach file [eco::libraries TT] { read_liberty -corner typical $file }
foreach file [eco::libraries FF] { read_liberty -corner fast $file }

# DESIGN
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set_dont_use $::env(ECO_DONT_USE)

# Nets named like an instance break the SPEF round trip below, since their
# nodes read as that instance's pins. They are renamed as the final stage does.
source $::env(PRSE_FLOW)/hooks/pre_final_report.tcl
eco::step read

# PARASITICS
# The platform's layer values serve the estimates of changed nets. The
# technology LEF gives the cuts no resistance, so extraction takes the same via
# values in ohms, as sign-off does.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

# The kit has one rule set, so every corner reads the same file.
proc eco::extract { name } {
  variable work
  variable spef $work/$name.spef
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  write_spef $spef
}

# CONSTRAINTS
# One mode is loaded at a time, because the timer keeps exceptions and port
# budgets from the last SDC read. sta::clear_sta drops the constraints with the
# parasitics, which are then read again. Nets that a repair has changed are not
# in the file and keep placement estimates. sdc.tcl keeps a record of the ports
# that have a reference pin; it is cleared with the delays it describes.
proc eco::constrain { mode } {
  variable spef
  sta::clear_sta
  estimate_parasitics -placement
  foreach corner {slow typical fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  if { [namespace exists ::clock_arrival] } {
    set ::clock_arrival::referenced {}
  }
  read_sdc $::env(ECO_[string toupper $mode]_SDC)
  set_propagated_clock [all_clocks]
}

# CLOCK-PIN SLEW
# Sign-off holds the slew at every clock pin to 60 ps at typical (ASAP7). The ECO
# keeps its own bound 5 ps lower, since its extraction is not sign-off's.
set eco::clock_slew_limit $::env(ECO_CLOCK_SLEW_LIMIT_PS)
set eco::clock_slew_bound [expr { $eco::clock_slew_limit - 5.0 }]

proc eco::pin_slew { pin_name scene } {
  set worst 0.0
  foreach vertex [[sta::find_pin $pin_name] vertices] {
    foreach rf {rise fall} {
      set slew [sta::Vertex_slew_scenes_string $vertex $rf [list [sta::find_scene $scene]] max 0 3]
      set worst [expr { max($worst, $slew) }]
    }
  }
  return $worst
}

proc eco::drives_clock { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}

# Clock-net load pins at typical. Returns the worst slew, the number of pins, the
# number over the bound and over the limit, and a dict of net name to the
# register and macro pins over the bound.
proc eco::clock_slews { } {
  variable clock_slew_bound
  variable clock_slew_limit
  set movable [dict create]
  set worst 0.0
  set pins 0
  set over_bound 0
  set over_limit 0
  foreach net [$::block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set slew [eco::pin_slew [$inst getName]/[[$iterm getMTerm] getName] typical]
      incr pins
      set worst [expr { max($worst, $slew) }]
      if { $slew > $clock_slew_limit } {
        incr over_limit
      }
      if { $slew > $clock_slew_bound } {
        incr over_bound
        if { ![eco::drives_clock $inst] } {
          dict lappend movable [$net getName] $iterm
        }
      }
    }
  }
  return [list $worst $pins $over_bound $over_limit $movable]
}

proc eco::report_clock_slew { stage } {
  variable clock_slew_bound
  variable clock_slew_limit
  lassign [eco::clock_slews] worst pins over_bound over_limit movable
  set registers 0
  dict for {net iterms} $movable {
    incr registers [llength $iterms]
  }
  puts [format "eco_route: %-6s clock pins at typical: worst %.1f ps; of %d, %d over %.0f ps and %d over %.0f ps, %d of them registers or macros on %d nets" \
          $stage $worst $pins $over_limit $clock_slew_limit $over_bound $clock_slew_bound $registers [dict size $movable]]
  return [list $over_limit $movable]
}

# MEASURES
proc eco::timing { stage mode } {
  variable results
  foreach {corner sta_corner} {SS slow TT typical FF fast} {
    set row {}
    foreach {check side} {setup max hold min} {
      set worst [worst_slack -$side -corner $sta_corner]
      set total [total_negative_slack -$side -corner $sta_corner]
      dict set results $stage $mode $corner $check [list $worst $total]
      append row [format "  %s WNS %9.1f TNS %11.1f" $check $worst $total]
    }
    puts [format "eco_route: %-6s %-5s %s%s" $stage $mode $corner $row]
  }
}

proc eco::slvt_share { stage } {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [$::block getInsts] {
    if { [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]] } {
      continue
    }
    if { [regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour] } {
      dict incr counts $flavour
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set share [expr { 100.0 * [dict get $counts SL] / $total }]
  puts [format "eco_route: %-6s SLVT %d of %d cells, %.2f%%" $stage [dict get $counts SL] $total $share]
  return $share
}

if { $eco::phase eq "repair" } {
eco::extract before
eco::step extract


# Shift goes first, so that the functional constraints stay loaded for the
# first repair.
eco::constrain shift
eco::timing before shift
eco::constrain func
eco::timing before func
set share [eco::slvt_share before]
eco::step measure

# An ECO round changes a few thousand cells at most, so SLVT is barred once the
# share is within five points of the specification's 35%.
if { $share > 30.0 } {
  set_dont_use *_ASAP7_75t_SL
}

# CHANGES
# Masters are taken before any edit, so that the placement below moves every new
# or resized cell, the clock buffers included.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# CLOCK-PIN SLEW REPAIR
# Where registers or macros on one clock net exceed the bound, they are moved to one
# more leaf buffer of the tree's own type, placed at their centre and driven by
# the same net; the placement below legalises it, and the repairs that follow time
# the new arrivals. Pins of the tree's own buffers, delay cells and gates are
# counted but not moved, since a buffer there would delay a whole branch.
# Loads are taken in groups: the one farthest from the driver with every other
# load over the bound within half the tree's sink-cluster diameter (25 um,
# flow/clock.tcl) of it, until none is left.
set eco::clock_group_radius 12.5

proc eco::net_driver_xy { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  foreach bterm [$net getBTerms] {
    return [lrange [$bterm getFirstPinLocation] 1 2]
  }
  return {0 0}
}

lassign [eco::report_clock_slew before] clock_over_before clock_misses
set clock_buffers 0
set dbu [$block getDbUnitsPerMicron]
dict for {net_name iterms} $clock_misses {
  set net [$block findNet $net_name]
  lassign [eco::net_driver_xy $net] driver_x driver_y
  set left {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend left [list $iterm $x $y [expr { hypot($x - $driver_x, $y - $driver_y) }]]
  }
  set left [lsort -real -decreasing -index 3 $left]
  while { [llength $left] > 0 } {
    lassign [lindex $left 0] far far_x far_y
    set group {}
    set rest {}
    foreach load $left {
      lassign $load iterm x y
      if { hypot($x - $far_x, $y - $far_y) <= $eco::clock_group_radius * $dbu } {
        lappend group $load
      } else {
        lappend rest $load
      }
    }
    set left $rest
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set count [llength $group]
    set location [list [expr { $sum_x / $count / double($dbu) }] [expr { $sum_y / $count / double($dbu) }]]
    insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -net [get_nets $net_name] -load_pins $pins \
      -location $location -buffer_name eco_clkbuf_$clock_buffers -net_name eco_clknet_$clock_buffers
    # The command appends a number to both names, so the new net is found from a moved pin.
    set new_net [[lindex $group 0 0] getNet]
    if { $new_net eq "NULL" || $new_net eq $net } {
      eco::fail "no buffer was inserted on $net_name"
      continue
    }
    $new_net setSigType CLOCK
    set buffer ""
    foreach iterm [$new_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set buffer [[$iterm getInst] getName]
      }
    }
    puts [format "eco_route: %s on %s takes %d loads at (%.2f, %.2f) um" $buffer $net_name $count {*}$location]
    incr clock_buffers
  }
}
# insert_buffer leaves the new buffers' supply pins open, and global_connect skips
# them once they are held with the clock tree below (ODB-0383), so they are tied now.
global_connect
eco::step clock_slew

# CLOCK TREE
# Clock nets and the buffers, gates and delay cells that drive them stay as
# built. Flops stay free, because hold repair buffers their outputs, which a
# held instance refuses (RSZ-3009). Scan flops are on the don't-use list, so
# sizing seldom reaches a clock pin; where it does, that clock net is rerouted.
set clock_cells 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] && ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      incr clock_cells
    }
  }
}
puts "eco_route: $clock_cells cells that drive the clock tree are held"

# REPAIR
remove_fillers


proc eco::repair { mode } {
  repair_design -verbose
  eco::step "repair_design $mode"
  # The full route that follows moves every wire, which moved setup by about 3 ps
  # between global and detailed route on the fourth pass, so setup is repaired to a
  # margin as hold is.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
  eco::step "repair_setup $mode"
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal -verbose
  eco::step "repair_hold $mode"
}

eco::repair func
eco::constrain shift
eco::repair shift

# PLACEMENT
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
puts "eco_route: $changed cells are new or resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
eco::step detailed_placement

# HAND-OVER TO THE ROUTE
# An incremental route of the changed nets on this database failed: the global
# router's guides missed the pins of some 14,000 nets, and the detailed router
# stopped on a broken net (test_mode) at 46 GB. Every signal wire is therefore
# removed and the design is routed again in full in a session of its own, as the
# flow routes it. The figures before the repair are kept for the last session.
set unwired 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "eco_route: $unwired signal nets lose their wires and are routed again in full"
write_db $::env(ECO_PLACED)
set handle [open $eco::work/before.tcl w]
puts $handle [list set eco::results $eco::results]
puts $handle [list set clock_over_before $clock_over_before]
close $handle
eco::step write_placed
if { [llength $eco::failures] > 0 } {
  exit 1
}
exit 0
}

# MEASURE PHASE
# The routed, filled database of flow/eco_reroute.tcl, with the figures from before
# the repair.
source $eco::work/before.tcl
eco::extract after_route
eco::step extract_routed

# RESULT
foreach mode $eco::modes {
  eco::constrain $mode
  eco::timing after $mode
}
eco::step measure_after
if { [eco::slvt_share after] > 35.0 } {
  eco::fail "SLVT share over the specification's 35%"
}
eco::constrain func
lassign [eco::report_clock_slew after] clock_over_after clock_misses_after
if { $clock_over_after > $clock_over_before } {
  eco::fail "more clock pins over $eco::clock_slew_limit ps at typical: $clock_over_after, against $clock_over_before before"
}

# A figure is worse when a miss grows or a met check starts to miss. Slack
# that stays above zero may move either way.
puts [format "eco_route: %-6s %-6s %-5s %10s %12s %10s %12s" mode corner check "WNS before" "TNS before" "WNS after" "TNS after"]
foreach mode $eco::modes {
  foreach corner {SS TT FF} {
    foreach check {setup hold} {
      lassign [dict get $eco::results before $mode $corner $check] worst_before total_before
      lassign [dict get $eco::results after $mode $corner $check] worst_after total_after
      puts [format "eco_route: %-6s %-6s %-5s %10.1f %12.1f %10.1f %12.1f" $mode $corner $check \
              $worst_before $total_before $worst_after $total_after]
      if { min($worst_after, 0) < min($worst_before, 0) - 0.1 || $total_after < $total_before - 0.1 } {
        eco::fail "$mode $corner $check is worse"
      }
    }
  }
}
eco::step report

# The result is the route session's database as written, not this session's: the
# extraction rewrites the wires, and a database written after it failed sign-off's
# routing and drc checks by thousands of markers where the route session's passed
# (runs/eco_route.rst).
if { [llength $eco::failures] > 0 } {
  set output [file rootname $::env(ECO_OUTPUT)]-failed.odb
  file copy -force $::env(ECO_INPUT) $output
  puts "eco_route: FAILED, [llength $eco::failures] failures; the routed database is copied to $output"
  exit 1
}
file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
puts "eco_route: PASS, the routed database is copied to $::env(ECO_OUTPUT)"
