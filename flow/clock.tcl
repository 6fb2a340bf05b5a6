# CLOCK TREE

namespace eval prse {
  # The clock buffers are SLVT for speed. They add well under 1% of the cells.
  variable tree_buffer BUFx24_ASAP7_75t_SL
  variable leaf_buffer BUFx12_ASAP7_75t_SL
  variable gate_cell ICGx4_ASAP7_75t_L
  variable delay_buffer BUFx4f_ASAP7_75t_L
}

# Clock gates on a clock net: cells with more than one input whose output carries the clock
proc prse::clock_gates_on { net } {
  set gates {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    if { [prse::clock_output_of $inst] ne "NULL" && [prse::signal_inputs $inst] > 1 } {
      lappend gates $inst
    }
  }
  return $gates
}

proc prse::signal_inputs { inst } {
  set count 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } { incr count }
  }
  return $count
}

proc prse::sta_pin { iterm } {
  return [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# The net that an instance's clock output drives, or NULL. Synthesis marks gated
# clock nets, and the sta view covers the nets that later edits add.
proc prse::clock_output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } { continue }
    if { [[$iterm getNet] getSigType] eq "CLOCK" } {
      return [$iterm getNet]
    }
    set pin [prse::sta_pin $iterm]
    if { $pin ne "" && [get_property $pin is_clock] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc prse::gated_net { gate } {
  foreach iterm [$gate getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc prse::sink_count { net } {
  return [llength [$net getITerms]]
}

# Moves a point in microns out of every macro and its halo, along x and towards
# the core centre, so that a tree buffer lands on rows.
proc prse::clear_of_macros { x y centre_x } {
  set halo 2.5
  set moved 1
  while { $moved } {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
      if { ![[$inst getMaster] isBlock] } { continue }
      set box [$inst getBBox]
      set left [expr { [prse::microns [$box xMin]] - $halo }]
      set right [expr { [prse::microns [$box xMax]] + $halo }]
      set bottom [expr { [prse::microns [$box yMin]] - $halo }]
      set top [expr { [prse::microns [$box yMax]] + $halo }]
      if { $x > $left && $x < $right && $y > $bottom && $y < $top } {
        set x [expr { $x < $centre_x ? $right : $left }]
        set moved 1
      }
    }
  }
  return [list $x $y]
}

# One tree buffer at a point in microns, driven by input_net; returns its own output net.
proc prse::tree_buffer { name input_net x y } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::prse::tree_buffer]
  # A Verilog module can't give a net and an instance the same name.
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $input_net
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $net
    }
  }
  $inst setLocation [expr { [prse::dbu $x] - [$master getWidth] / 2 }] \
    [expr { [prse::dbu $y] - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  return $net
}

proc prse::move_sink { iterm net } {
  $iterm disconnect
  $iterm connect $net
}

proc prse::centre_of { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [prse::microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
            [prse::microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# The trunk runs from the clk pin on the north edge to the core centre. A two-level
# H-tree spreads it to one tap in each quadrant, and clock_tree_synthesis builds
# the leaf clusters below the taps and below every clock gate.
proc prse::prepare_clock_tree { } {
  set_wire_rc -clock -layer M5
  if { $::env(PRSE_CLOCK_TREE) eq "stock" } {
    return
  }
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_left [prse::microns [$core xMin]]
  set core_bottom [prse::microns [$core yMin]]
  set core_right [prse::microns [$core xMax]]
  set core_top [prse::microns [$core yMax]]
  set centre_x [expr { ($core_left + $core_right) / 2 }]
  set centre_y [expr { ($core_bottom + $core_top) / 2 }]
  set quarter_x [expr { ($core_right - $core_left) / 4 }]
  set quarter_y [expr { ($core_top - $core_bottom) / 4 }]

  # TRUNK
  set clock_net [$block findNet clk]
  set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set pin_x [prse::microns [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]]
  set sinks [lmap iterm [$clock_net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  set trunk [prse::tree_buffer clk_trunk $clock_net $pin_x [expr { $core_top - 2.0 }]]
  set htree [prse::tree_buffer clk_htree $trunk $centre_x $centre_y]

  # H-TREE
  set taps {}
  foreach side {west east} sign {-1 1} {
    set x [expr { $centre_x + $sign * $quarter_x }]
    lassign [prse::clear_of_macros $x $centre_y $centre_x] branch_x branch_y
    set branch($side) [prse::tree_buffer clk_htree_$side $htree $branch_x $branch_y]
    set gate_feed($side) [prse::tree_buffer clk_gates_$side $htree $branch_x [expr { $branch_y + 1.0 }]]
    foreach half {south north} sign_y {-1 1} {
      set y [expr { $centre_y + $sign_y * $quarter_y }]
      lassign [prse::clear_of_macros $x $y $centre_x] tap_x tap_y
      set tap(${half}_$side) [prse::tree_buffer clk_tap_${half}_$side $branch($side) $tap_x $tap_y]
      lappend taps [$tap(${half}_$side) getName]
    }
  }
  set ndr_nets [list $trunk $htree $branch(west) $branch(east)]

  # SINKS TO TAPS
  # Every clock gate hangs on its own buffer beside an H-tree branch, so that the
  # taps drive registers only and the tool adds no separate tree for gates. The
  # gates come out early and are delayed after the tree. With the gates on the
  # branches, their wires cost the east taps a repeater and 30 ps. A gate of
  # single strength needed 180 ps to drive an SRAM clock pin, so the gates are upsized.
  set gates [prse::clock_gates_on $clock_net]
  set gate_master [[ord::get_db] findMaster $::prse::gate_cell]
  set clock_nets $taps
  foreach iterm $sinks {
    lassign [prse::centre_of $iterm] x y
    set side [expr { $x < $centre_x ? "west" : "east" }]
    set half [expr { $y < $centre_y ? "south" : "north" }]
    set inst [$iterm getInst]
    if { $inst in $gates } {
      $inst swapMaster $gate_master
      prse::move_sink $iterm $gate_feed($side)
    } else {
      prse::move_sink $iterm $tap(${half}_$side)
    }
  }
  foreach gate $gates {
    set gated [prse::gated_net $gate]
    if { [prse::sink_count $gated] > 2 } {
      lappend clock_nets [$gated getName]
    }
  }

  # NON-DEFAULT RULE
  # Double spacing only. The deck allows no even multiple of the minimum width on M5
  # and M7, and double width broke M5.W.3, M7.W.3 and M5.AUX.3 where the root turns.
  create_ndr -name clock_trunk -spacing {M5:M7 *2}
  foreach net $ndr_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }

  # PCLK
  # The APB clock has one buffer for its registers' tree and one for its gates,
  # both at the centre of its registers.
  set apb_net [$block findNet pclk]
  set apb_sinks [lmap iterm [$apb_net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  set apb_gates [prse::clock_gates_on $apb_net]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $apb_sinks {
    lassign [prse::centre_of $iterm] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set apb_x [expr { $sum_x / [llength $apb_sinks] }]
  set apb_y [expr { $sum_y / [llength $apb_sinks] }]
  set apb_tap [prse::tree_buffer pclk_tap $apb_net $apb_x $apb_y]
  set apb_branch [prse::tree_buffer pclk_gates $apb_net $apb_x [expr { $apb_y + 1.0 }]]
  lappend clock_nets [$apb_tap getName]
  foreach iterm $apb_sinks {
    if { [$iterm getInst] in $apb_gates } {
      prse::move_sink $iterm $apb_branch
    } else {
      prse::move_sink $iterm $apb_tap
    }
  }
  foreach gate $apb_gates {
    set gated [prse::gated_net $gate]
    if { [prse::sink_count $gated] > 2 } {
      lappend clock_nets [$gated getName]
    }
  }

  # CTS_ARGS replaces the flow's own flags, so they are repeated here. The tool
  # splits -clk_nets at blanks, so escaped names must not be braced in the list.
  # Leaf clusters of 50 um had 45 fF nets and up to 120 ps of leaf delay, so
  # their diameter is held to 25 um.
  set ::env(CTS_ARGS) "-sink_clustering_enable -repair_clock_nets -buf_list $::prse::leaf_buffer\
    -root_buf $::prse::tree_buffer -sink_clustering_max_diameter 25 -clk_nets {[join $clock_nets]}"
  puts "clock tree: [llength $sinks] clk sinks, [llength $gates] clk gates, [llength $clock_nets] nets for the leaf clusters"
}

# Sinks and clock gates below a clock net. Buffers and inverters are walked
# through, gates are walked through only with through_gates.
proc prse::clock_sinks_below { net through_gates } {
  set sinks {}
  set gates {}
  set pending [list $net]
  while { [llength $pending] } {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      set driven [prse::clock_output_of $inst]
      if { $driven eq "NULL" } {
        set pin [prse::sta_pin $iterm]
        if { $pin ne "" } { lappend sinks $pin }
      } elseif { $through_gates || [prse::signal_inputs $inst] == 1 } {
        lappend pending $driven
      } else {
        lappend gates $inst
      }
    }
  }
  return [list $sinks $gates]
}

# Groups of loads that one delay buffer can move, below a clock root: the sinks
# of each tree net together, and each clock gate alone. Each group is a list of
# the net, its loads there and the sink pins whose arrival it moves.
proc prse::clock_groups { root } {
  set groups {}
  set pending [list $root]
  while { [llength $pending] } {
    set pending [lassign $pending net]
    set direct {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      set driven [prse::clock_output_of $inst]
      if { $driven eq "NULL" } {
        lappend direct $iterm
      } elseif { [prse::signal_inputs $inst] == 1 } {
        lappend pending $driven
      } else {
        lappend groups [list $net [list $iterm] [lindex [prse::clock_sinks_below $driven 1] 0]]
      }
    }
    if { [llength $direct] } {
      lappend groups [list $net $direct [lmap iterm $direct { prse::sta_pin $iterm }]]
    }
  }
  return $groups
}

# One delay buffer between a clock net and some of its loads, at their centre
proc prse::delay_loads { net iterms } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::prse::delay_buffer]
  set name clock_delay_[incr ::prse::delay_count]
  while { [$block findInst $name] ne "NULL" || [$block findNet ${name}_out] ne "NULL" } {
    set name clock_delay_[incr ::prse::delay_count]
  }
  set inst [odb::dbInst_create $block $master $name]
  set delayed [odb::dbNet_create $block ${name}_out]
  $delayed setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $delayed
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [prse::centre_of $iterm] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
    prse::move_sink $iterm $delayed
  }
  set count [llength $iterms]
  $inst setLocation [prse::dbu [expr { $sum_x / $count }]] [prse::dbu [expr { $sum_y / $count }]]
  $inst setPlacementStatus PLACED
}

# Clock gates on a branch and leaf clusters near their tap come out early. The
# skew counts from the latest sink, so a delay buffer goes ahead of each group
# whose earliest sink is more than 70 ps before it, one a round, as long as the
# group's latest sink stays 25 ps clear of it.
proc prse::balance_clock_tree { root_name } {
  set root [[ord::get_db_block] findNet $root_name]
  for { set round 0 } { $round < 8 } { incr round } {
    estimate_parasitics -placement
    set groups {}
    set latest 0.0
    foreach group [prse::clock_groups $root] {
      lassign $group net iterms pins
      if { [llength $pins] == 0 } { continue }
      set times [lmap pin $pins { get_property $pin arrival_max_rise }]
      set early [tcl::mathfunc::min {*}$times]
      set late [tcl::mathfunc::max {*}$times]
      set latest [expr { max($latest, $late) }]
      lappend groups [list $net $iterms $early $late]
    }
    set inserted 0
    foreach group $groups {
      lassign $group net iterms early late
      if { $early < $latest - 70.0 && $late < $latest - 25.0 } {
        prse::delay_loads $net $iterms
        incr inserted
      }
    }
    puts [format "clock balance %s round %d: latest sink %.1f ps, %d delay buffers" \
            $root_name $round $latest $inserted]
    if { $inserted == 0 } { break }
  }
}

# Port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built, so the SDC is read again before timing repair.
proc prse::finish_clock_tree { } {
  set_wire_rc -clock -layer M5
  if { $::env(PRSE_CLOCK_TREE) ne "stock" } {
    set_propagated_clock [all_clocks]
    set ::prse::delay_count 0
    prse::balance_clock_tree clk
    prse::balance_clock_tree pclk
  }

  set ::clock_tree_built 1
  source $::prse::sdc
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  prse::report_timing_by_unit "CLOCK TREE BEFORE REPAIR"

  repair_timing_helper
  detailed_placement
  check_placement -verbose
  global_connect
  estimate_parasitics -placement
  prse::report_timing_by_unit "CLOCK TREE AFTER REPAIR"
}
