# Each arc of one corner's Liberty model against the full netlist's timing of
# the same port, with the model's own constraints and parasitics.
proc fail { message } {
  puts "port_arcs: FAIL $message"
  exit 1
}

foreach name {ARCS_CORNER ARCS_DATABASE ARCS_SDC ARCS_SPEF ARCS_LIBERTY ARCS_MIN_LIBERTY} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } { fail "$name is not set" }
}
set corner [string toupper $::env(ARCS_CORNER)]
if { $corner ni {SS TT FF} } { fail "corner $corner is none of SS, TT, FF" }
foreach name {ARCS_DATABASE ARCS_SDC ARCS_SPEF ARCS_LIBERTY ARCS_MIN_LIBERTY} {
  if { ![file readable $::env($name)] } { fail "cannot read $::env($name)" }
}

# TOLERANCE
# The third pass's least stream-port slack was 21.9 ps (hold at FF), so an arc
# may be off by about a quarter of that. ARCS_TOLERANCE can only tighten it.
set tolerance 5.0
if { [info exists ::env(ARCS_TOLERANCE)] && $::env(ARCS_TOLERANCE) ne "" } {
  set tolerance [expr { min($tolerance, $::env(ARCS_TOLERANCE)) }]
}

# MODEL ARCS
# Every value line must belong to a timing group whose pin, clock and type
# are known, and the units must be the ones this script compares in.
proc read_model { file } {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if { ![regexp {time_unit\s*:\s*"1ps"} $text] } { fail "$file is not in ps" }
  if { ![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)} $text] } { fail "$file is not in fF" }
  if { ![regexp {cell\s*\(\s*"?prse"?\s*\)} $text] } { fail "no cell prse in $file" }

  set arcs [dict create]
  set pin_capacitance [dict create]
  set pin ""
  set clock ""
  set type ""
  set table ""
  set index ""
  set line_number 0
  foreach line [split $text "\n"] {
    incr line_number
    if { [regexp {^\s*pin\s*\(\s*"([^"]+)"\s*\)} $line -> pin] } {
      set clock ""
      set type ""
      set table ""
    } elseif { [regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)} $line -> value] } {
      if { $pin ne "" && ![dict exists $pin_capacitance $pin] } { dict set pin_capacitance $pin $value }
    } elseif { [regexp {^\s*timing\s*\(\s*\)} $line] } {
      set clock ""
      set type ""
      set table ""
    } elseif { [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock] } {
    } elseif { [regexp {^\s*timing_type\s*:\s*([a-z_]+)} $line -> type] } {
    } elseif { [regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\s*\(} $line -> table] } {
      set index ""
    } elseif { [regexp {^\s*index_1\s*\(\s*"([^"]*)"\s*\)} $line -> numbers] } {
      set index [split [string map {" " ""} $numbers] ,]
    } elseif { [regexp {^\s*values\s*\(\s*"([^"]*)"\s*\)} $line -> numbers] } {
      if { $table eq "" } { continue }
      if { $clock eq "" && $type in {min_clock_tree_path max_clock_tree_path} } {
        set clock $pin
      }
      if { $pin eq "" || $clock eq "" || $type eq "" } {
        fail "$file line $line_number: values outside a timing group with a pin, related pin and type"
      }
      set values [split [string map {" " ""} $numbers] ,]
      foreach value $values {
        if { ![string is double -strict $value] } { fail "$file line $line_number: '$value' is not a number" }
      }
      if { [llength $values] > 1 && [llength $values] != [llength $index] } {
        fail "$file line $line_number: [llength $values] values against [llength $index] index points"
      }
      if { $table in {cell_rise cell_fall rise_constraint fall_constraint} } {
        set edge [expr { [string match *rise* $table] ? "rise" : "fall" }]
        if { [dict exists $arcs [list $pin $clock $type $edge]] } {
          fail "$file line $line_number: a second $type $edge arc of $pin to $clock"
        }
        dict set arcs [list $pin $clock $type $edge] [list $index $values]
      }
      set table ""
    }
  }
  if { [dict size $arcs] == 0 } { fail "no timing arc in $file" }
  foreach key [dict keys $arcs] {
    set kind [lindex $key 2]
    if { $kind ni {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path} } {
      fail "arc $key in $file has a type that this check does not compare"
    }
  }
  return [list $arcs $pin_capacitance]
}

# The late model serves the top's setup and the min model its hold. Both have
# the same arcs and pins, and differ only in the output tables.
lassign [read_model $::env(ARCS_LIBERTY)] arcs pin_capacitance
lassign [read_model $::env(ARCS_MIN_LIBERTY)] min_arcs min_pin_capacitance
set late_name [file tail $::env(ARCS_LIBERTY)]
set early_name [file tail $::env(ARCS_MIN_LIBERTY)]
if { [lsort [dict keys $arcs]] ne [lsort [dict keys $min_arcs]] } {
  fail "$late_name and $early_name do not have the same arcs"
}
dict for {pin value} $pin_capacitance {
  if { ![dict exists $min_pin_capacitance $pin] || [dict get $min_pin_capacitance $pin] != $value } {
    fail "$pin has another capacitance in $early_name than in $late_name"
  }
}
set models [dict create late $arcs early $min_arcs]
set model_names [dict create late $late_name early $early_name]

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set file $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$stamp.lib
    if { ![file exists $file] } {
      append file .gz
    }
    if { [catch { read_liberty $file } message] } { fail "read_liberty $file: $message" }
  }
}
foreach macro {fakeram7_2048x39 fakeram_256x128 fakeram7_256x32} {
  if { [catch { read_liberty $lib_dir/$macro.lib } message] } { fail "read_liberty $macro: $message" }
}

# DESIGN, PARASITICS AND CONSTRAINTS
# The SDC is read before the tree is declared built, so its port budgets
# count from the clock pins and can be replaced below.
if { [catch { read_db $::env(ARCS_DATABASE) } message] } { fail "read_db: $message" }
if { [catch { read_spef $::env(ARCS_SPEF) } message] } { fail "read_spef: $message" }
# The SDC scales the SRAM views by the corner's role and finds that file in the
# flow folder, as the model's session did.
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
if { ![info exists ::env(PRSE_FLOW)] } {
  set ::env(PRSE_FLOW) [file normalize [file join [file dirname [info script]] ..]]
}
if { [catch { read_sdc $::env(ARCS_SDC) } message] } { fail "read_sdc: $message" }
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
# write_timing_model leaves the SDC's derates out of every arc (its insertion
# delays are the netlist's divided by exactly 1.05 and 0.95, and a model
# written after unset_timing_derate is the same file), so the netlist is
# timed without them.
unset_timing_derate
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

set handle [open $::env(ARCS_SDC)]
set sdc_text [read $handle]
close $handle
if { [llength [regexp -all -inline {set_load ([0-9.]+) \[all_outputs\]} $sdc_text]] != 2 } {
  fail "expected one 'set_load VALUE \[all_outputs\]' in $::env(ARCS_SDC)"
}
regexp {set_load ([0-9.]+) \[all_outputs\]} $sdc_text -> load

# PORT DELAYS
# Each port gets zero delay against one of its arcs' clocks at a time, so a
# slack reads directly as the arc's value. A reset has arcs to both clocks.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set ports_of_clock [dict create]
dict for {key value} $arcs {
  lassign $key pin clock kind
  if { $kind in {min_clock_tree_path max_clock_tree_path} } {
    if { $pin ni $clock_ports } { fail "$kind arc on $pin, which is no clock pin" }
    continue
  }
  if { [get_ports -quiet $pin] eq "" } { fail "model pin $pin is no port of the design" }
  if { [get_clocks -quiet $clock] eq "" } { fail "model clock $clock is no clock of the SDC" }
  if { ![dict exists $ports_of_clock $clock] || $pin ni [dict get $ports_of_clock $clock] } {
    dict lappend ports_of_clock $clock $pin
  }
}

proc delay_ports { clock pins } {
  foreach pin $pins {
    set port [get_ports $pin]
    if { [get_property $port direction] eq "input" } {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }
}

# NETLIST VALUES
proc only_path { arguments } {
  set paths [find_timing_paths {*}$arguments -group_path_count 1]
  if { [llength $paths] == 0 } { return "" }
  set slack [get_property [lindex $paths 0] slack]
  if { ![string is double -strict $slack] || abs($slack) > 1e6 } { return "" }
  return $slack
}

# A clock's least and greatest insertion delay over its register clock pins,
# counted from the clock pin's own edge.
proc insertion { clock kind edge } {
  set side [expr { $kind eq "min_clock_tree_path" ? "min" : "max" }]
  set clock_object [get_clocks $clock]
  set edge_time [sta::time_sta_ui [lindex [$clock_object waveform] [expr { $edge eq "rise" ? 0 : 1 }]]]
  set times {}
  foreach sink [all_registers -clock $clock -clock_pins] {
    set time [get_property $sink arrival_${side}_$edge]
    if { [string is double -strict $time] && abs($time) < 1e6 } { lappend times [expr { $time - $edge_time }] }
  }
  if { [llength $times] == 0 } { return "" }
  return [tcl::mathfunc::$side {*}$times]
}

# Outside its index a table is extended from its end segment, as STA does.
proc at_load { index values load } {
  if { [llength $values] == 1 } { return [lindex $values 0] }
  set i 1
  while { $i < [llength $index] - 1 && $load > [lindex $index $i] } { incr i }
  set low [lindex $index [expr { $i - 1 }]]
  set high [lindex $index $i]
  set first [lindex $values [expr { $i - 1 }]]
  set fraction [expr { ($load - $low) / ($high - $low) }]
  return [expr { $first + $fraction * ([lindex $values $i] - $first) }]
}

# COMPARISON
# Outputs and clock pins are timed first, while the inputs keep the SDC's own
# delays, so that no path from an input reaches an output's figure.
set rows {}
proc add_row { pin clock kind edge file model netlist } {
  upvar rows rows
  if { $netlist eq "" } { fail "$kind $edge arc of $pin to $clock has no counterpart in the netlist" }
  lappend rows [list $pin $clock $kind $edge $file $model $netlist]
}

foreach clock [dict keys $ports_of_clock] {
  set outputs [lmap pin [dict get $ports_of_clock $clock] {
    expr { [get_property [get_ports $pin] direction] eq "output" ? $pin : [continue] }
  }]
  delay_ports $clock $outputs
}

# The scan outputs' setup is false in the SDC, but their arcs still state the
# late arrival, so the exception is taken out here.
unset_path_exceptions -setup -to [get_ports {scan_out[*]}]

# Each output's late arc is held against the netlist's latest change and its
# early arc against the earliest. The top looks an arc up at its own load plus
# the pin's capacitance in the model.
dict for {role model_arcs} $models {
  set file [dict get $model_names $role]
  dict for {key table} $model_arcs {
    lassign $key pin clock kind edge
    lassign $table index values
    if { $kind in {min_clock_tree_path max_clock_tree_path} } {
      add_row $pin $clock insertion_[string range $kind 0 2] $edge $file [at_load $index $values 0] \
        [insertion $clock $kind $edge]
    } elseif { $kind eq "rising_edge" } {
      if { ![dict exists $pin_capacitance $pin] } { fail "output $pin has no capacitance in the model" }
      set model [at_load $index $values [expr { $load + [dict get $pin_capacitance $pin] }]]
      if { $role eq "late" } {
        set period [get_property [get_clocks $clock] period]
        set late [only_path [list -from [get_clocks $clock] -${edge}_to [get_ports $pin] -path_delay max]]
        add_row $pin $clock output_late $edge $file $model [expr { $late eq "" ? "" : $period - $late }]
      } else {
        set early [only_path [list -from [get_clocks $clock] -${edge}_to [get_ports $pin] -path_delay min]]
        add_row $pin $clock output_early $edge $file $model $early
      }
    }
  }
}

# RESET BOUND
# The SDC bounds each reset to one core period from its pin, without clock
# latency, which no arc can carry. The model gives each reset its recovery
# against the clock pin instead, so the bound is taken out for the inputs.
unset_path_exceptions -setup -from [get_ports {rst_n presetn}]

foreach clock [dict keys $ports_of_clock] {
  set inputs [lmap pin [dict get $ports_of_clock $clock] {
    expr { [get_property [get_ports $pin] direction] eq "input" ? $pin : [continue] }
  }]
  delay_ports $clock $inputs
  dict for {key table} $arcs {
    lassign $key pin arc_clock kind edge
    if { $arc_clock ne $clock || $kind ni {setup_rising hold_rising} } { continue }
    set period [get_property [get_clocks $clock] period]
    if { $kind eq "setup_rising" } {
      set slack [only_path [list -${edge}_from [get_ports $pin] -to [get_clocks $clock] -path_delay max]]
      set netlist [expr { $slack eq "" ? "" : $period - $slack }]
    } else {
      set slack [only_path [list -${edge}_from [get_ports $pin] -to [get_clocks $clock] -path_delay min]]
      set netlist [expr { $slack eq "" ? "" : -$slack }]
    }
    dict for {role model_arcs} $models {
      lassign [dict get $model_arcs $key] index values
      add_row $pin $clock [dict get {setup_rising setup hold_rising hold} $kind] $edge \
        [dict get $model_names $role] [at_load $index $values 0] $netlist
    }
  }
}

# PORTS WITHOUT ARCS
# A port that the netlist times but the model leaves out would go untimed at the top.
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if { $name in [concat {*}[dict values $ports_of_clock]] || $name in $clock_ports } { continue }
  if { [get_property $port direction] eq "input" } {
    set paths [find_timing_paths -from $port -path_delay min_max -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $port -path_delay min_max -group_path_count 1]
  }
  foreach path $paths {
    set slack [get_property $path slack]
    if { [string is double -strict $slack] && abs($slack) < 1e6 } {
      fail "$name is timed in the netlist but has no arc in the model"
    }
  }
}

# REPORT
set ranked [lsort -real -decreasing -index end [lmap row $rows {
  lassign $row pin clock kind edge file model netlist
  list {*}$row [expr { abs($model - $netlist) }]
}]]
if { [info exists ::env(ARCS_TABLE)] && $::env(ARCS_TABLE) ne "" } {
  set handle [open $::env(ARCS_TABLE) w]
  puts $handle [join {port clock arc edge model model_ps netlist_ps difference_ps} "\t"]
  foreach row $ranked { puts $handle [join $row "\t"] }
  close $handle
}

puts [format "%-16s %-5s %-14s %-5s %-16s %10s %10s %8s" port clock arc edge model "model ps" "netlist ps" "diff"]
foreach row [lrange $ranked 0 9] {
  lassign $row pin clock kind edge file model netlist difference
  puts [format "%-16s %-5s %-14s %-5s %-16s %10.1f %10.1f %8.1f" $pin $clock $kind $edge $file $model $netlist $difference]
}

# Setup, hold and insertion count the arcs of both models.
set failed 0
foreach kind {setup hold insertion_min insertion_max output_late output_early} {
  set group [lmap row $ranked { expr { [lindex $row 2] eq $kind ? $row : [continue] } }]
  if { [llength $group] == 0 } { fail "the models have no $kind arc" }
  lassign [lindex $group 0] pin clock - edge file model netlist difference
  set over [llength [lmap row $group { expr { [lindex $row end] > $tolerance ? 1 : [continue] } }]]
  set verdict [expr { $over ? "FAIL" : "PASS" }]
  if { $over } { set failed 1 }
  puts [format "port_arcs: %s %s %-13s %4d arcs, largest difference %6.1f ps at %s %s in %s (model %.1f, netlist %.1f), %d over %.1f ps" \
    $verdict $corner $kind [llength $group] $difference $pin $edge $file $model $netlist $over $tolerance]
}
exit $failed
