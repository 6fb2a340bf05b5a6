# The ECO runs in three sessions (mk/eco.mk). ECO_PHASE=measure extracts and times
# the routed database and saves the figures; ECO_PHASE=repair reads that extraction,
# repairs, places the new and resized cells and routes the changed nets again, keeping
# every other wire; ECO_PHASE=measure then extracts and times its result and compares
# it with the saved figures.
#
# No session both extracts and routes or writes the database: extract_parasitics
# rewrites the wires it reads. A database written after it failed sign-off's routing
# and drc checks by thousands of markers, and an incremental route after it found
# guides that missed the pins of some 14,000 unchanged nets and stopped on a broken
# net (runs/eco_route.rst).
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

# The extraction of an earlier session, for a session that edits and routes
proc eco::use_extraction { name } {
  variable work
  variable spef $work/$name.spef
  if { ![file exists $spef] } {
    eco::fail "no extraction $spef"
    exit 1
  }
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

# CLOCK TREE
# Clock nets and the buffers, gates and delay cells that drive them stay as
# built. Flops stay free, because hold repair buffers their outputs, which a
# held instance refuses (RSZ-3009). Scan flops are on the don't-use list, so
# sizing seldom reaches a clock pin; where it does, that clock net is rerouted.
proc eco::hold_clock_tree { } {
  set clock_cells 0
  foreach net [$::block getNets] {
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
}

# Masters of every cell, taken before any edit, so that the placement moves every
# new or resized cell.
proc eco::masters { } {
  set masters [dict create]
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Unchanged cells are locked around detailed_placement, so that only new and
# resized cells move.
proc eco::place { masters } {
  set locked {}
  set changed 0
  foreach inst [$::block getInsts] {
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
}


# The changed nets are routed again on their own and every other wire stays, so the
# repair's estimates on the unchanged nets are the routed database's extraction.
# Setup and hold are both repaired to a margin, which covers the new wires of the
# changed nets and the difference between this extraction and sign-off's.
# The route lays every wire again after the repair, and moved one net of 79 pins from under the
# 320 ps limit to 324 ps in the sixth pass, so slew and capacitance are repaired to a tenth under
# their limits. Setup repair inserts no buffers, because rebuffering builds each net's tree from the
# global route that made its wires, and on a net whose route reaches only some of its pins the
# resizer stops with RSZ-0074.
proc eco::repair { mode } {
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  eco::step "repair_design $mode"
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -skip_buffering -verbose
  eco::step "repair_setup $mode"
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal -verbose
  eco::step "repair_hold $mode"
}

# The pins of every signal net with the master, place and orientation of each pin's
# cell. Supply nets have only special wires, which the ECO leaves alone.
proc eco::net_signatures { } {
  set signatures [dict create]
  foreach net [$::block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]@[join [$inst getLocation] ,][$inst getOrient]
    }
    dict set signatures [$net getName] [lsort $terms]
  }
  return $signatures
}

if { $eco::phase eq "repair" } {
# The figures and extraction of the measuring session before this one
eco::use_extraction $::env(ECO_BEFORE)
source $eco::work/$::env(ECO_BEFORE).tcl
set share [dict get $eco::results $::env(ECO_BEFORE) slvt]

# An ECO round changes a few thousand cells at most, so SLVT is barred once the
# share is within five points of the specification's 35%.
if { $share > 30.0 } {
  set_dont_use *_ASAP7_75t_SL
}

# The global router starts its incremental mode before any edit, so that it sees
# every net that an edit or the placement changes. Its layers and adjustment are
# the flow's (the platform's fastroute.tcl, MIN_ROUTING_LAYER,
# MIN_CLK_ROUTING_LAYER and MAX_ROUTING_LAYER).
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -start_incremental
set signatures [eco::net_signatures]
eco::constrain func
eco::step load

# CHANGES
# Masters are taken before any edit, so that the placement below moves every new
# or resized cell, the clock buffers included.
set masters [eco::masters]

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

eco::hold_clock_tree

# REPAIR
# Shift is repaired second, with its own constraints. func is loaded again once the fill is out,
# since the resizer stops with EST-0104 (inconsistent parasitics state) on the extraction read
# before remove_fillers.
remove_fillers
eco::constrain func
eco::repair func
eco::constrain shift
eco::repair shift

# PLACEMENT
eco::place $masters
global_connect

# ROUTE
# Nets whose pins, or whose pins' cells, changed get new guides from the global
# router's incremental mode; every other net keeps the guides of the route that
# made its present wires. Every signal wire is then removed and the detailed router
# routes the whole design from those guides, as the flow's route stage does.
# Keeping the unchanged nets' wires was tried first: the router could not mend 358
# shorts and spacing markers between new cells' nets and the kept wires in 61
# iterations, and stopped twice on pins left without an access point (DRT-1231,
# runs/eco_route.rst). Pin access runs again for every cell, as new cells now stand
# beside the old ones.
set touched 0
dict for {name terms} [eco::net_signatures] {
  if { [dict exists $signatures $name] && [dict get $signatures $name] eq $terms } {
    continue
  }
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
global_route -end_incremental -congestion_report_file $eco::work/congestion.rpt
eco::step global_route
set unwired 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "eco_route: $touched nets are new or changed and have new guides; $unwired other signal nets lose their wires"
pin_access
eco::step pin_access
# The timer's parasitics and constraints are dropped before the router starts, to
# leave it the memory (a detailed route of this design peaks near 38 GB of 47).
sta::clear_sta
# The detailed router can stop with DRT-1231 (a pin without an access point) on a
# pin of a net that kept its wires, once it rips that net up near new wires. Such
# nets lose their wires too and the route runs again, up to three times; each
# attempt's messages are kept in its own log to find the pins.
proc eco::route_attempt { attempt } {
  set log $eco::work/detailed_route_$attempt.log
  utl::teeFileBegin $log
  set status [catch { detailed_route -output_drc $eco::work/drc.rpt {*}$::env(ECO_ROUTE_ARGS) } message]
  utl::teeFileEnd
  if { !$status } {
    return {}
  }
  set pins {}
  set handle [open $log]
  foreach line [split [read $handle] \n] {
    if { [regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin] } {
      lappend pins $pin
    }
  }
  close $handle
  if { [llength $pins] == 0 } {
    eco::fail "detailed route stopped: $message"
    exit 1
  }
  return $pins
}
for { set attempt 1 } { 1 } { incr attempt } {
  set pins [eco::route_attempt $attempt]
  eco::step "detailed_route $attempt"
  if { [llength $pins] == 0 } {
    break
  }
  if { $attempt == 3 } {
    eco::fail "detailed route stopped on pins without access points three times: $pins"
    exit 1
  }
  set unwired 0
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      eco::fail "no net on $pin, reported without an access point"
      exit 1
    }
    set net [$iterm getNet]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
    puts "eco_route: [$net getName] on $pin has no access point and is routed again"
  }
  # Without a wire to remove, another attempt would stop in the same place.
  if { $unwired == 0 } {
    eco::fail "detailed route stopped on pins without access points whose nets have no wires: $pins"
    exit 1
  }
}
set violations [drt::detailed_route_num_drvs]
puts "eco_route: detailed route leaves $violations violations"
if { $violations > 0 } {
  write_db [file rootname $::env(ECO_ROUTED)]-failed.odb
  eco::fail "$violations routing violations, in $eco::work/drc.rpt"
  exit 1
}
if { ![design_is_routed -verbose] } {
  write_db [file rootname $::env(ECO_ROUTED)]-failed.odb
  eco::fail "unrouted nets"
  exit 1
}
eco::step detailed_route
filler_placement $::env(ECO_FILL_CELLS)
check_placement
global_connect
write_db $::env(ECO_ROUTED)
eco::step write_routed
if { [llength $eco::failures] > 0 } {
  exit 1
}
exit 0
}

# TRIM PHASE
# Hold misses that the route leaves are mended on the routed database without new
# wires: a cell or flop on a missing hold path takes the next slower Vt flavour of the
# same cell (SLVT to LVT, LVT to RVT). The kit's flavours differ only in their implant
# layers, so pins, footprint and wires stay. The session reads the measuring
# session's extraction of the same wires and writes the database, which it never
# extracts. A swap is kept only if it lowers the hold shortfall against the margin
# at that corner, keeps setup at SS at or above the lower of its value before and
# the margin, and keeps hold at the other corners at or above the lower of their
# values before and the margin; otherwise the cell goes back.
if { $eco::phase eq "trim" } {
eco::use_extraction $::env(ECO_BEFORE)
set eco::trim_margin $::env(ECO_TRIM_MARGIN)
set eco::slower { SL L L R }
eco::hold_clock_tree

# Endpoints under the margin at one corner, from the timer's own report (in ps): the
# total shortfall, and the names of the cells on each path's data arrival.
proc eco::hold_report { corner count } {
  sta::redirect_string_begin
  report_checks -path_delay min -corner $corner -slack_max $eco::trim_margin \
    -group_path_count $count -endpoint_path_count 1 -digits 4
  set text [sta::redirect_string_end]
  set shortfall 0.0
  set paths {}
  set cells {}
  set in_data 0
  foreach line [split $text \n] {
    if { [regexp {^Startpoint:} $line] } {
      set cells {}
      set in_data 0
    } elseif { [regexp {clock network delay|^\s+[-0-9.]+\s+[-0-9.]+\s+[v^] \S+ \(in\)} $line] } {
      set in_data 1
    } elseif { [regexp {data arrival time} $line] } {
      lappend paths $cells
      set in_data -1
    } elseif { [regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack] } {
      set shortfall [expr { $shortfall + $eco::trim_margin - $slack }]
    } elseif { $in_data == 1 && [regexp {\s[v^] (\S+)/[^/\s]+ \(([^)]+)\)\s*$} $line -> name cell] } {
      if { [lindex $cells end] ne $name } {
        lappend cells $name
      }
    }
  }
  return [list $shortfall $paths]
}

proc eco::find_inst { name } {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if { $inst eq "NULL" } {
    set inst [$::block findInst $name]
  }
  return $inst
}

proc eco::slower_master { inst } {
  if { [$inst isDoNotTouch] } {
    return NULL
  }
  set master [$inst getMaster]
  # Latches and clock gates keep their flavour. Flops may change: a slower flop
  # delays every path that it launches, which the setup guard below watches, and some
  # hold misses run from one scan flop's output straight into the next one's input.
  if { [regexp {^(DHL|DLL|ICG|ASYNC)} [$master getName]] ||
       ![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [$master getName] -> base flavour] } {
    return NULL
  }
  if { $flavour eq "R" } {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get $eco::slower $flavour]]
}

proc eco::corner_state { } {
  set state [dict create setup [worst_slack -max -corner slow]]
  foreach corner {slow typical fast} {
    dict set state $corner [worst_slack -min -corner $corner]
  }
  return $state
}

proc eco::trim { mode } {
  set swaps 0
  foreach corner {fast typical slow} {
    for { set round 1 } { $round <= 20 } { incr round } {
      lassign [eco::hold_report $corner 200] shortfall paths
      puts [format "eco_route: trim %-5s %-7s round %2d: %d paths under %.1f ps, shortfall %.2f ps" \
              $mode $corner $round [llength $paths] $eco::trim_margin $shortfall]
      if { [llength $paths] == 0 } {
        break
      }
      set kept_round 0
      if { $round == 1 } {
        set names [lindex $paths 0]
        set found {}
        foreach name $names {
          set inst [eco::find_inst $name]
          lappend found [expr { $inst eq "NULL" ? "$name:none" : "$name:[[$inst getMaster] getName]" }]
        }
        puts "eco_route: trim $mode $corner worst path: $found"
      }
      foreach cells $paths {
        foreach name [lreverse $cells] {
          set inst [eco::find_inst $name]
          if { $inst eq "NULL" } {
            continue
          }
          set slower [eco::slower_master $inst]
          if { $slower eq "NULL" } {
            continue
          }
          set before [eco::corner_state]
          set master [$inst getMaster]
          $inst swapMaster $slower
          set after [eco::corner_state]
          lassign [eco::hold_report $corner 200] shortfall_after
          set keep [expr { $shortfall_after < $shortfall - 0.01 }]
          if { [dict get $after setup] < min([dict get $before setup], $eco::trim_margin) } {
            set keep 0
          }
          foreach other {slow typical fast} {
            if { $other ne $corner && [dict get $after $other] < min([dict get $before $other], $eco::trim_margin) } {
              set keep 0
            }
          }
          if { $keep } {
            puts [format "eco_route: trim %s %s to %s: shortfall %.2f to %.2f ps, setup at SS %.1f ps" \
                    $mode [$inst getName] [$slower getName] $shortfall $shortfall_after [dict get $after setup]]
            set shortfall $shortfall_after
            incr swaps
            incr kept_round
          } else {
            $inst swapMaster $master
          }
        }
      }
      if { $kept_round == 0 } {
        break
      }
    }
  }
  puts "eco_route: trim $mode: $swaps cells take a slower Vt"
  return $swaps
}

set swaps 0
foreach mode {func shift} {
  eco::constrain $mode
  incr swaps [eco::trim $mode]
  eco::step "trim $mode"
}
puts "eco_route: trim: $swaps cells in all"

# SLEW
# The repair keeps slews a tenth under the limit (eco::repair), because the route lays every wire
# again. Any pin still over max_transition after it fails the ECO.
proc eco::slew_pins { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if { [regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin] } {
      lappend pins $pin
    }
  }
  return $pins
}

foreach mode {func shift} {
  eco::constrain $mode
  set pins [eco::slew_pins]
  puts "eco_route: slew $mode: [llength $pins] pins over the limit [lrange $pins 0 4]"
  if { [llength $pins] > 0 } {
    eco::fail "[llength $pins] pins over the max_transition limit in $mode"
  }
}
write_db $::env(ECO_TRIMMED)
eco::step write_trimmed
if { [llength $eco::failures] > 0 } {
  exit 1
}
exit 0
}

# MEASURE PHASE
# Extracts and times ECO_INPUT and saves the figures as ECO_NAME. With ECO_BEFORE, it
# compares them with that session's figures, and on no failure copies ECO_INPUT to
# ECO_OUTPUT as written: this session's database is never written, since the
# extraction rewrites its wires.
set name $::env(ECO_NAME)
eco::extract $name
eco::step extract
# Shift goes first, so that the functional constraints stay loaded for the clock
# slew, which is judged in func.
foreach mode {shift func} {
  eco::constrain $mode
  eco::timing $name $mode
}
eco::step measure
dict set eco::results $name slvt [eco::slvt_share $name]
lassign [eco::report_clock_slew $name] clock_over clock_misses
dict set eco::results $name clock_over $clock_over
set handle [open $eco::work/$name.tcl w]
puts $handle [list dict set eco::results $name [dict get $eco::results $name]]
close $handle
if { ![info exists ::env(ECO_BEFORE)] || $::env(ECO_BEFORE) eq "" } {
  exit 0
}

# RESULT
set before $::env(ECO_BEFORE)
source $eco::work/$before.tcl
if { [dict get $eco::results $name slvt] > 35.0 } {
  eco::fail "SLVT share over the specification's 35%"
}
set clock_over_before [dict get $eco::results $before clock_over]
if { $clock_over > $clock_over_before } {
  eco::fail "more clock pins over $eco::clock_slew_limit ps at typical: $clock_over, against $clock_over_before before"
}

# A figure is worse when a miss grows or a met check starts to miss. Slack
# that stays above zero may move either way.
puts [format "eco_route: %-6s %-6s %-5s %10s %12s %10s %12s" mode corner check "WNS before" "TNS before" "WNS after" "TNS after"]
foreach mode $eco::modes {
  foreach corner {SS TT FF} {
    foreach check {setup hold} {
      lassign [dict get $eco::results $before $mode $corner $check] worst_before total_before
      lassign [dict get $eco::results $name $mode $corner $check] worst_after total_after
      puts [format "eco_route: %-6s %-6s %-5s %10.1f %12.1f %10.1f %12.1f" $mode $corner $check \
              $worst_before $total_before $worst_after $total_after]
      if { min($worst_after, 0) < min($worst_before, 0) - 0.1 || $total_after < $total_before - 0.1 } {
        eco::fail "$mode $corner $check is worse"
      }
    }
  }
}
eco::step report

if { [llength $eco::failures] > 0 } {
  set output [file rootname $::env(ECO_OUTPUT)]-failed.odb
  file copy -force $::env(ECO_INPUT) $output
  puts "eco_route: FAILED, [llength $eco::failures] failures; the routed database is copied to $output"
  exit 1
}
file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
# The copy keeps the input's time, which make would read as older than the key.
file mtime $::env(ECO_OUTPUT) [clock seconds]
puts "eco_route: PASS, the routed database is copied to $::env(ECO_OUTPUT)"
