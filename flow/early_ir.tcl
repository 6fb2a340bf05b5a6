set platform $::env(FLOW_HOME)/platforms/asap7
set output $::env(IR_DIR)
file mkdir $output

# LOAD
read_db $::env(IR_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach macro {fakeram7_2048x39 fakeram_256x128 fakeram7_256x32} { read_liberty $platform/lib/NLDM/$macro.lib }

# RESISTANCE
# The kit gives M8 and M9 no resistance. They take 0.401 ohm a square, the value of M7 and the one that signoff uses.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 1.0025e-2
set_layer_rc -layer M9 -resistance 1.0025e-2

# GRID
if {[llength [[$block findNet VDD] getSWires]] == 0} {
  source [file join [file dirname [info script]] pdn.tcl]
  pdngen
}

# POWER AT THE WORKLOAD
# Standard cells, in W a placed cell at TT: a flop clocked every cycle with its share of the clock tree, and
# a logic cell at 0.2 toggles a cycle (0.3 in the lanes, which take full-scale random data), with 17% flops.
set frequency 1.0625e9
set scale 1.25
set lane_cells [expr {3 * 11500}]
set other_cells [expr {52000 - $lane_cells}]
set lane_power [expr {$lane_cells * 0.72e-6}]
set other_power [expr {$other_cells * 0.59e-6}]

# Macros: Liberty clock and input energy at the access rate of the workload, Liberty leakage, and the
# specification's estimate. The wrappers gate each macro clock by its access enable.
set macro_rates {fakeram7_2048x39 0.5 fakeram_256x128 0.0625 fakeram7_256x32 0.25}
set macro_estimates {fakeram7_2048x39 3.5e-3 fakeram_256x128 2.5e-3 fakeram7_256x32 1.0e-3}

proc liberty_energy {text pin} {
  set start [string first "pin($pin)" $text]
  if {$start < 0 || ![regexp -start [string first internal_power $text $start] {rise_power[^\{]*\{[^\}]*?values \("([\d.]+)} $text -> energy]} {
    error "no internal power on pin $pin"
  }
  return [expr {$energy * 1e-12}]
}

proc liberty_figures {master path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regexp {\mcell_leakage_power : ([\d.]+)} $text -> leakage]} { error "no leakage in $path" }
  set inputs 0
  foreach term [$master getMTerms] {
    if {[$term getIoType] eq "INPUT" && [$term getSigType] eq "SIGNAL" && [$term getName] ne "clk"} { incr inputs }
  }
  return [list [liberty_energy $text clk] [liberty_energy $text we_in] $inputs [expr {$leakage * 1e-6}]]
}

# LOADS
# The floorplan has no placed logic yet, so decap cells on every row, 4.32 um apart and staggered from row
# to row, carry the standard-cell power: the lanes' share over the lane regions and the rest over all other rows.
# Logic cells that the database already holds are removed.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  foreach term [$master getMTerms] {
    if {[$term getSigType] eq "SIGNAL"} { odb::dbInst_destroy $inst; break }
  }
}
set lane_boxes {}
foreach region [$block getRegions] {
  if {![string match -nocase *lane* [$region getName]]} continue
  foreach box [$region getBoundaries] { lappend lane_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}

# Without lane regions, the lanes take the rows east of the grid macros, between the profile macros below
# and the estimate macros above, which is where the floorplan puts them.
set lane_note "lane regions"
if {$lane_boxes eq {}} {
  set edges {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] {
      fakeram7_2048x39 { dict lappend edges west [$box xMax] }
      fakeram_256x128 { dict lappend edges north [$box yMin]; dict lappend edges east [$box xMax] }
      fakeram7_256x32 { dict lappend edges south [$box yMax]; dict lappend edges east [$box xMax] }
    }
  }
  if {[dict size $edges] != 4} { error "the floorplan has no lane region and not all three kinds of macro" }
  set halo [expr {round(2.0 * $dbu)}]
  lappend lane_boxes [list [expr {[tcl::mathfunc::max {*}[dict get $edges west]] + $halo}] \
    [expr {[tcl::mathfunc::max {*}[dict get $edges south]] + $halo}] [tcl::mathfunc::max {*}[dict get $edges east]] \
    [expr {[tcl::mathfunc::min {*}[dict get $edges north]] - $halo}]]
  set lane_note "no lane region: rows east of the grid macros between the profile and estimate macros"
}

set load_master [[ord::get_db] findMaster DECAPx10_ASAP7_75t_R]
if {$load_master eq "NULL"} { error "the database has no DECAPx10_ASAP7_75t_R to carry the cell power" }
set core [$block getCoreArea]
set load_step [expr {round(4.32 * $dbu)}]
set loads(lane) {}
set loads(other) {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set stagger [expr {(([$box yMin] - [$core yMin]) / [[$row getSite] getHeight] % 2) * $load_step / 2}]
  for {set x [expr {[$box xMin] + $stagger}]} {$x + [$load_master getWidth] <= [$box xMax]} {incr x $load_step} {
    set inst [odb::dbInst_create $block $load_master early_ir_load_[incr load_count]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus PLACED
    set group other
    foreach lane $lane_boxes {
      lassign $lane x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && [$box yMin] >= $y0 && [$box yMin] < $y1} { set group lane; break }
    }
    lappend loads($group) $inst
  }
}
global_connect

set scene [sta::cmd_scene]
foreach group {lane other} power [list $lane_power $other_power] {
  set each [expr {$scale * $power / [llength $loads($group)]}]
  foreach inst $loads($group) { psm::set_inst_power $inst $scene $each }
}

set macro_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_rates $master]} continue
  if {![info exists figures($master)]} { set figures($master) [liberty_figures [$inst getMaster] $platform/lib/NLDM/$master.lib] }
  lassign $figures($master) clock_energy input_energy inputs leakage
  set rate [dict get $macro_rates $master]
  set power [expr {$rate * $frequency * (2 * $clock_energy + 0.5 * $inputs * $input_energy) + $leakage + [dict get $macro_estimates $master]}]
  set macro_power($master) $power
  set macro_total [expr {$macro_total + $power}]
  psm::set_inst_power $inst $scene [expr {$scale * $power}]
}
set total [expr {$lane_power + $other_power + $macro_total}]

# BUMPS
# The feed points are those of the bump file that signoff reads, each a source one strap wide. Signoff holds
# the same points as pin boxes on M9, which read about a fifth more drop than these sources.
set stream [open $::env(IR_BUMPS)]
set bump_text [read $stream]
close $stream
foreach net {VDD VSS} {
  if {![regexp "\n$net = \\\[(.*?)\n\\\]" $bump_text -> body]} { error "$::env(IR_BUMPS) has no $net sources" }
  set points($net) [regexp -all -inline {\["M9", ([-\d.]+), ([-\d.]+)\]} $body]
  if {$points($net) eq {}} { error "$::env(IR_BUMPS) lists no M9 point for $net" }
}

set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} { lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
  }
  set stream [open $output/$net.vsrc w]
  foreach {-> x y} $points($net) {
    set on {}
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$x * $dbu >= $x0 && $x * $dbu <= $x1 && $y * $dbu >= $y0 && $y * $dbu <= $y1} { set on $strap; break }
    }
    if {$on eq {}} { error "the $net feed point ($x, $y) lies on no M9 strap of $net" }
    lassign $on x0 y0 x1 y1
    puts $stream "$x, $y, [expr {min($x1 - $x0, $y1 - $y0) / double($dbu)}], [expr {$net eq "VDD" ? $supply : 0.0}]"
  }
  close $stream
}

# ANALYSIS
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $output/$net.vsrc -voltage_file $output/$net.voltage.csv \
    -enable_em -em_outfile $output/$net.current.csv
}

# REPORT
proc worst_drop {path net supply} {
  set stream [open $path]
  gets $stream
  set worst {0 {} 0 0}
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > [lindex $worst 0]} { set worst [list $drop $instance $x $y] }
  }
  close $stream
  if {[lindex $worst 1] eq {}} { error "$path holds no voltage" }
  return $worst
}

set report [open $output/early_ir.rpt w]
set load_area [expr {[$load_master getHeight] * $load_step / double($dbu * $dbu)}]
puts $report [format "standard cells   %6.2f mW, lanes over %s" [expr {1e3 * ($lane_power + $other_power)}] $lane_note]
foreach group {lane other} power [list $lane_power $other_power] {
  set area [expr {[llength $loads($group)] * $load_area}]
  puts $report [format "  %-14s %6.2f mW over %.0f um2 of rows, %.2f W/mm2" $group [expr {1e3 * $power}] $area [expr {1e6 * $power / $area}]]
}
foreach master [lsort [array names macro_power]] {
  puts $report [format "%-16s %6.2f mW each" $master [expr {1e3 * $macro_power($master)}]]
}
puts $report [format "macros           %6.2f mW" [expr {1e3 * $macro_total}]]
puts $report [format "workload power   %6.2f mW, analysed at %.2f times: %.2f mW" [expr {1e3 * $total}] $scale [expr {1e3 * $scale * $total}]]
foreach net {VDD VSS} {
  lassign [worst_drop $output/$net.voltage.csv $net $supply] drop instance x y
  puts $report [format "%s worst drop      %5.2f mV = %.2f%% of %.1f V at %.2f times, %.2f%% at the workload, at (%s, %s) %s" \
    $net [expr {1e3 * $drop}] [expr {100 * $drop / $supply}] $supply $scale [expr {100 * $drop / $supply / $scale}] $x $y $instance]
}
close $report
puts [exec cat $output/early_ir.rpt]
