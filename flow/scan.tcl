# SCAN FLOP REPLACEMENT

# Every DFFHQN becomes the SDFH of the same drive and Vt, under the same name, with
# SE on scan_en and SI left open for stitching. scan_replace fails on ASAP7, and the
# flops without a scan twin (the reset synchronizers' DFFASRHQN) stay as they are.
proc prse::replace_scan_flops { } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  if { $scan_enable eq "NULL" } {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
  }

  set replaced 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^DFFHQNx([123])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt] } {
      continue
    }
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
    if { $scan_master eq "NULL" } {
      utl::error FLW 901 "no scan twin for $master_name"
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if { $net ne "NULL" } {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr replaced
  }
  utl::info FLW 902 "replaced $replaced flops with scan flops"
}

# CHAIN STITCHING

# Scan flops clocked by one clock, as {name x y inst}
proc prse::scan_flops_of { clock } {
  set found {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { ![string match "SDFH*" [[$inst getMaster] getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    lappend found [list [$inst getName] $x $y $inst]
  }
  return $found
}

# A chain runs down the west half of its strip and back up the east half, so
# that both ends lie near the scan ports on the north edge.
proc prse::order_chain { flops } {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr { [llength $by_x] / 2 }]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr { $half - 1 }]]]
  set up [lsort -integer -index 2 [lrange $by_x $half end]]
  set chain [concat $down $up]

  # A chain must not end on a synchronizer's first stage, whose output must
  # feed nothing but the second stage.
  set last [expr { [llength $chain] - 1 }]
  while { $last > 0 && [regexp {(^|[./])stage1\M} [lindex $chain $last 0]] } {
    set chain [lreplace $chain $last-1 $last [lindex $chain $last] [lindex $chain $last-1]]
    incr last -1
  }
  return $chain
}

proc prse::connect_chain { index chain } {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set previous [$scan_in getNet]
  if { $previous eq "NULL" } {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $previous
  }
  foreach flop $chain {
    set inst [lindex $flop 3]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # scan_out is tied low in the RTL until here.
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if { $tied ne "NULL" && [llength [$tied getBTerms]] == 0 } {
    set loads 0
    foreach iterm [$tied getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 } {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
}

# Chain 15 holds the pclk domain and chains 0 to 14 the clk domain, cut into
# vertical strips of equal length, so that no chain changes clock.
proc prse::stitch_scan_chains { } {
  set core [lsort -integer -index 1 [prse::scan_flops_of clk]]
  set apb [prse::scan_flops_of pclk]
  set strips 15
  set count [llength $core]
  for { set chain 0 } { $chain < $strips } { incr chain } {
    set first [expr { $chain * $count / $strips }]
    set last [expr { ($chain + 1) * $count / $strips - 1 }]
    set ordered [prse::order_chain [lrange $core $first $last]]
    prse::connect_chain $chain $ordered
    utl::info FLW 903 "chain $chain: [llength $ordered] clk flops"
  }
  prse::connect_chain 15 [prse::order_chain $apb]
  utl::info FLW 903 "chain 15: [llength $apb] pclk flops"

  set unstitched 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match "SDFH*" [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL" } {
      utl::warn FLW 904 "[$inst getName] is on no chain"
      incr unstitched
    }
  }
  if { $unstitched > 0 } {
    utl::error FLW 905 "$unstitched scan flops are on no chain"
  }
}
