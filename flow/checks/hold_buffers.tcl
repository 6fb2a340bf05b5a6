proc fail { message } {
  puts "hold_buffers: FAIL $message"
  exit 1
}

if { ![info exists ::env(HOLD_DATABASE)] } { fail "HOLD_DATABASE is not set" }
if { ![info exists ::env(PRSE_FLOW)] } { fail "PRSE_FLOW is not set" }
set database $::env(HOLD_DATABASE)
if { ![file readable $database] } { fail "cannot read $database" }
set margin [expr { [info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 10.0 }]
set pattern [expr { [info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : "hold*" }]

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_$release
  }
}
foreach macro {fakeram7_2048x39 fakeram_256x128 fakeram7_256x32} {
  lappend libraries $lib_dir/$macro.lib
}
foreach library $libraries {
  if { ![file readable $library] } { fail "cannot read $library" }
  if { [catch { read_liberty $library } message] } { fail "read_liberty $library: $message" }
}

# DESIGN AND CONSTRAINTS
set ::env(SIGNOFF_ROLE) fast
if { [catch { read_db $database } message] } { fail "read_db: $message" }
set block [ord::get_db_block]
if { $block eq "NULL" } { fail "no block in $database" }
set ::clock_tree_built 1
if { [catch { read_sdc $::env(PRSE_FLOW)/prse_func.sdc } message] } { fail "SDC: $message" }
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# HOLD BUFFERS
set buffers {}
foreach inst [$block getInsts] {
  if { [string match $pattern [lindex [split [$inst getName] /] end]] } { dict set buffers [$inst getName] 1 }
}
if { [dict size $buffers] == 0 } { fail "no instance matches $pattern" }
puts "hold buffers matching $pattern: [dict size $buffers]"

proc prse_move { iterm net } {
  $iterm disconnect
  $iterm connect $net
}

proc is_hold { inst } {
  return [dict exists $::buffers [$inst getName]]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } { return [$iterm getNet] }
  }
  return NULL
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return NULL
}

# Loads below a hold buffer, walking through further hold buffers and any plain
# buffer or inverter that later repair put behind them
proc endpoints_below { inst } {
  set found {}
  set pending [list [output_net $inst]]
  while { [llength $pending] } {
    set pending [lassign $pending net]
    if { $net eq "NULL" } { continue }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set load [$iterm getInst]
      if { [is_hold $load] || [regexp {^(BUF|INV)} [[$load getMaster] getName]] } {
        lappend pending [output_net $load]
      } else {
        lappend found "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found port:[$bterm getName]
    }
  }
  return $found
}

proc endpoint_class { name } {
  if { [string match port:* $name] } { return "output port" }
  regexp {^(.*)/([^/]+)$} $name unused inst_name port
  set inst [[ord::get_db_block] findInst $inst_name]
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set bus [regsub {\[.*} $port ""]
    set kinds {addr_in address wd_in data we_in "write enable" ce_in "chip enable" w_mask_in "write mask"}
    set kind [expr { [dict exists $kinds $bus] ? [dict get $kinds $bus] : $bus }]
    return "SRAM $kind"
  }
  if { [$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]] } {
    return [expr { $port in {D SI} ? "flop $port" : "flop pin $port" }]
  }
  return "other [$master getName]/$port"
}

# CLOCK BRANCHES
# Walks from a clock net up to the planned tree: a tap, a gate feed or the trunk.
proc clock_branch { net } {
  if { [dict exists $::branch_of [$net getName]] } { return [dict get $::branch_of [$net getName]] }
  set leaf [$net getName]
  set gated none
  set delays 0
  set current $net
  set top unknown
  for { set level 0 } { $level < 30 } { incr level } {
    set driver [driver_of $current]
    if { $driver eq "NULL" } { set top [$current getName]; break }
    set inst [$driver getInst]
    set name [$inst getName]
    if { [regexp {^(clk_tap_\w+|clk_gates_\w+|clk_htree\w*|clk_trunk|pclk_tap|pclk_gates)$} $name] } {
      set top $name
      break
    }
    if { [string match clock_delay_* $name] } { incr delays }
    set next NULL
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} && [$iterm getNet] ne "NULL" } {
        set next [$iterm getNet]
      }
    }
    if { [$inst findITerm CLK] ne "NULL" && $gated eq "none" } { set gated $name }
    if { $next eq "NULL" } { set top $name; break }
    set current $next
  }
  set result [list $leaf $top $gated $delays]
  dict set ::branch_of [$net getName] $result
  return $result
}
set branch_of {}

# Names with brackets are tried as they stand and then escaped.
proc sta_pin_named { name } {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]] }
  if { $pin eq "" } { fail "no sta pin for $name" }
  return $pin
}

proc side_of { inst } {
  set iterm NULL
  foreach name {CLK clk} {
    set found [$inst findITerm $name]
    if { $found ne "NULL" && [$found getNet] ne "NULL" } { set iterm $found }
  }
  if { $iterm eq "NULL" } { return [list none none 0 0 0.0 0.0] }
  lassign [clock_branch [$iterm getNet]] leaf top gated delays
  set pin [sta_pin_named [$inst getName]/[[$iterm getMTerm] getName]]
  return [list $leaf $top $gated $delays [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# ENDPOINTS
set weight {}
dict for {name unused} $buffers {
  set loads [lsort -unique [endpoints_below [$block findInst $name]]]
  foreach load $loads {
    dict set weight $load [expr { [dict exists $weight $load] ? [dict get $weight $load] : 0.0 } ]
    dict set weight $load [expr { [dict get $weight $load] + 1.0 / [llength $loads] }]
  }
}
puts "endpoints below hold buffers: [dict size $weight]"

set by_class {}
set by_pair {}
set by_taps {}
set by_gates {}
set by_skew {}
set skew_of {}
set unconstrained {}
set detail [expr { [info exists ::env(HOLD_DETAIL)] ? [open $::env(HOLD_DETAIL) w] : "" }]
dict for {endpoint count} $weight {
  set class [endpoint_class $endpoint]
  dict set by_class $class [expr { ([dict exists $by_class $class] ? [dict get $by_class $class] : 0.0) + $count }]
  if { [string match port:* $endpoint] } {
    set pin [get_ports [string range $endpoint 5 end]]
  } else {
    set pin [sta_pin_named $endpoint]
  }
  set path [find_timing_paths -to $pin -path_delay min -group_path_count 1]
  if { $path eq "" } {
    dict incr unconstrained $class
    continue
  }
  set start [get_property $path startpoint]
  set slack [get_property $path slack]
  if { [get_ports -quiet [get_full_name $start]] ne "" } {
    set launch [list port port port 0 0.0 0.0]
    set start_name [get_full_name $start]
  } else {
    set start_inst [[sta::sta_to_db_pin $start] getInst]
    set launch [side_of $start_inst]
    set start_name [$start_inst getName]
  }
  if { [string match port:* $endpoint] } {
    set capture [list port port port 0 0.0 0.0]
  } else {
    regexp {^(.*)/([^/]+)$} $endpoint unused inst_name
    set capture [side_of [$block findInst $inst_name]]
  }
  # Hold sees the late capture against the early launch, so the derates count here
  # (reconvergence pessimism is not taken off).
  set skew [expr { [lindex $capture 4] - [lindex $launch 5] }]
  dict set skew_of $endpoint $skew
  set key "[lindex $launch 0] -> [lindex $capture 0]"
  set taps "[lindex $launch 1] -> [lindex $capture 1]"
  set gates "[lindex $launch 2] -> [lindex $capture 2]"
  set bin [expr { $skew < 5.0 ? "below 5 ps" : ($skew < 15.0 ? "5 to 15 ps" : ($skew < 30.0 ? "15 to 30 ps" : "30 ps or more")) }]
  set bin "$class, skew $bin"
  foreach table {by_pair by_taps by_gates by_skew} item [list $key $taps $gates $bin] {
    if { ![dict exists [set $table] $item] } { dict set $table $item [list 0.0 0.0 0 $class] }
    lassign [dict get [set $table] $item] total skew_sum endpoints first_class
    dict set $table $item [list [expr { $total + $count }] [expr { $skew_sum + $skew }] [expr { $endpoints + 1 }] $first_class]
  }
  if { $detail ne "" } {
    puts $detail [join [list $endpoint $class [format %.2f $count] $start_name {*}$launch {*}$capture \
                          [format %.1f $skew] [format %.1f $slack]] "\t"]
  }
}
if { $detail ne "" } { close $detail }

# TABLES
if { [dict size $unconstrained] } { puts "endpoints without a min path: $unconstrained" }
puts "\nHold buffers by endpoint class (FF corner, [file tail $database])"
puts [format "%-28s %8s" class buffers]
foreach {class total} [lsort -stride 2 -index 1 -real -decreasing $by_class] {
  puts [format "%-28s %8.0f" $class $total]
}

foreach {table title} {by_skew "class and capture minus launch clock arrival" by_taps "tree branch" by_gates "clock gate" by_pair "leaf cluster"} {
  puts "\nTop launch -> capture by $title"
  puts [format "%8s %9s %10s  %-22s %s" buffers endpoints "skew ps" "first class" "launch -> capture"]
  set rows {}
  dict for {key value} [set $table] { lappend rows [list $key {*}$value] }
  foreach row [lrange [lsort -index 1 -real -decreasing $rows] 0 9] {
    lassign $row key total skew_sum endpoints first_class
    puts [format "%8.0f %9d %10.1f  %-22s %s" $total $endpoints [expr { $skew_sum / $endpoints }] $first_class $key]
  }
}

# SLACK WITHOUT THE HOLD BUFFERS
# Optional and in memory only: the hold buffers are taken out again, and the
# endpoints' hold slack shows how many of them were short of the flow's margin only.
if { [info exists ::env(HOLD_UNBUFFERED)] } {
  # remove_buffers took 11,637 instances for a list of 3,797, so the buffers are
  # bypassed by hand: their loads move to the input net.
  set before [llength [$block getInsts]]
  dict for {name unused} $buffers {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if { [$iterm getInst] ne $inst } { prse_move $iterm $input }
    }
    foreach bterm [$output getBTerms] {
      $bterm disconnect
      $bterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  set removed [expr { $before - [llength [$block getInsts]] }]
  puts "\nhold buffers removed in memory: $removed of [dict size $buffers]"
  if { $removed != [dict size $buffers] } { fail "removed $removed instances" }
  estimate_parasitics -placement
  set by_slack {}
  set worst_near_zero 0.0
  set example ""
  dict for {endpoint count} $weight {
    if { [string match port:* $endpoint] } {
      set pin [get_ports [string range $endpoint 5 end]]
    } else {
      set pin [sta_pin_named $endpoint]
    }
    set path [find_timing_paths -to $pin -path_delay min -group_path_count 1]
    if { $path eq "" } { continue }
    set slack [get_property $path slack]
    set bin [expr { $slack < 0.0 ? "below 0 ps" : ($slack < $margin ? "0 ps to margin" : "margin or more") }]
    set key "[endpoint_class $endpoint], slack $bin"
    if { ![dict exists $by_slack $key] } { dict set by_slack $key {0.0 0 0.0 0.0} }
    lassign [dict get $by_slack $key] total endpoints slack_sum skew_sum
    set skew [expr { [dict exists $skew_of $endpoint] ? [dict get $skew_of $endpoint] : 0.0 }]
    dict set by_slack $key [list [expr { $total + $count }] [expr { $endpoints + 1 }] \
                              [expr { $slack_sum + $slack }] [expr { $skew_sum + $skew }]]
    if { [endpoint_class $endpoint] eq "flop SI" && abs($skew) < 2.0 && $slack < $worst_near_zero } {
      set worst_near_zero $slack
      set example $pin
    }
  }
  puts "Hold slack without the hold buffers (margin $margin ps)"
  puts [format "%8s %9s %10s %10s  %s" buffers endpoints "slack ps" "skew ps" "class and slack"]
  foreach {key value} [lsort -stride 2 -index {1 0} -real -decreasing $by_slack] {
    lassign $value total endpoints slack_sum skew_sum
    puts [format "%8.0f %9d %10.1f %10.1f  %s" $total $endpoints [expr { $slack_sum / $endpoints }] \
            [expr { $skew_sum / $endpoints }] $key]
  }
  if { $example ne "" } {
    puts "\nWorst scan path with under 2 ps of skew, without its hold buffers"
    report_checks -path_delay min -to $example -format full_clock_expanded -fields {slew cap} -digits 1
  }
}
