set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_DIR)
if { $corner ni {SS TT FF} } {
  error "HANDOFF_CORNER must be SS, TT or FF, not $corner"
}

if { ![file exists $::env(HANDOFF_DATABASE)] } {
  error "no database $::env(HANDOFF_DATABASE)"
}

# LIBERTY
# Only this corner's views are loaded. With several corners in one session the
# fast model took the slow clock-to-output, which hides hold at the top.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set file $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$stamp.lib
    if { ![file exists $file] } {
      append file .gz
    }
    read_liberty $file
  }
}
# The fakeram views are typical only. The SDC scales them by the corner's role.
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
foreach macro {fakeram7_2048x39 fakeram_256x128 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}

# DESIGN
read_db $::env(HANDOFF_DATABASE)
set unbound {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [sta::find_liberty_cell [$master getName]] eq "NULL" && ![$master isFiller] &&
       [$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![string match DECAP* [$master getName]] } {
    lappend unbound [$master getName]
  }
}
if { [llength $unbound] } {
  error "no $corner timing view for [lsort -unique $unbound]"
}

# PARASITICS
# ASAP7 has one set of extraction rules, so every corner gets the same
# parasitics and differs from the others only in its Liberty.
if { [info exists ::env(HANDOFF_SPEF)] && $::env(HANDOFF_SPEF) ne "" } {
  file copy -force $::env(HANDOFF_SPEF) $output/prse_$corner.spef
  file mtime $output/prse_$corner.spef [clock seconds]
  read_spef $output/prse_$corner.spef
} else {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" &&
         [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend unrouted [$net getName]
    }
  }
  if { [llength $unrouted] } {
    error "[llength $unrouted] nets have no wires to extract, such as [lrange $unrouted 0 2]"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $output/prse_$corner.spef
  read_spef $output/prse_$corner.spef
}

# CONSTRAINTS
# Port budgets are taken from the built tree, as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
# The model would carry the source latency into every arc.
set_clock_latency -source 0 [all_clocks]
# Each output table adds the top's load to the pin's own wire, so the arrival
# it starts from must carry no load of the SDC's.
set_load 0 [all_outputs]
# A load set after the SDC has timed the design leaves the reduced parasitics
# at the old load, so the SPEF is read again.
read_spef $output/prse_$corner.spef

# MODEL
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name prse_$corner -cell_name prse $output/prse_$corner.lib

# EARLY OUTPUT ARCS
# write_timing_model gives each output its latest path alone and has no option
# for the earliest, and an output whose earliest change starts at another
# register (the reset-gated ready and valid outputs) changes long before that
# arc. The min model copies the late one and replaces every output table with
# the netlist's min arrival and slew, measured at each external load of the
# table. Each index starts at the pin's own capacitance, where the top's lookup
# starts, because a load below the block's wire cannot be set on the port.
set handle [open $output/prse_$corner.lib]
set late_text [read $handle]
close $handle

set output_arcs {}
set pin_capacitance [dict create]
set pin ""
set clock ""
foreach line [split $late_text "\n"] {
  if { [regexp {^\s*pin\s*\(\s*"([^"]+)"\s*\)} $line -> pin] } {
    set clock ""
  } elseif { [regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)} $line -> value] } {
    if { $pin ne "" && ![dict exists $pin_capacitance $pin] } { dict set pin_capacitance $pin $value }
  } elseif { [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock] } {
  } elseif { [regexp {^\s*timing_type\s*:\s*rising_edge} $line] } {
    lappend output_arcs [list $pin $clock]
  }
}
if { [llength $output_arcs] == 0 } {
  error "no output arc in $output/prse_$corner.lib"
}

# The late model carries no derate, so neither do the early arcs.
unset_timing_derate
set loads {0 2.88 5.76 11.52 23.04 46.08 92.16}
set early [dict create]
set filtered 0
foreach load $loads {
  set_load $load [all_outputs]
  read_spef $output/prse_$corner.spef
  foreach arc $output_arcs {
    lassign $arc pin clock
    foreach edge {rise fall} {
      # A query from a clock times the design again with a filter, so it is
      # made only where another clock launches the port's earliest change.
      set path [find_timing_paths -${edge}_to [get_ports $pin] -path_delay min]
      if { $path ne "" && [get_name [get_property $path startpoint_clock]] ne $clock } {
        set path [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $pin] -path_delay min]
        incr filtered
      }
      if { $path eq "" } {
        error "no $edge path from $clock to $pin at $load fF"
      }
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      dict lappend early [list $pin $clock cell_$edge] [format %.5f $arrival]
      dict lappend early [list $pin $clock ${edge}_transition] [format %.5f [get_property [get_ports $pin] slew_min_$edge]]
    }
  }
}

puts "early arcs: [llength $output_arcs] outputs at [llength $loads] loads, $filtered paths found from their clock alone"

set early_lines {}
set pin ""
set clock ""
set type ""
set table ""
foreach line [split $late_text "\n"] {
  if { [regexp {^library\s*\(} $line] } {
    set line "library (prse_${corner}_min) \{"
  } elseif { [regexp {^(\s*)comment\s*:} $line -> indent] } {
    set line "${indent}comment : \"early output arcs from the netlist's min paths by flow/handoff/timing_model.tcl, other arcs as in prse_$corner.lib\";"
  } elseif { [regexp {^\s*pin\s*\(\s*"([^"]+)"\s*\)} $line -> pin] } {
    set clock ""
    set type ""
  } elseif { [regexp {^\s*timing\s*\(\s*\)} $line] } {
    set clock ""
    set type ""
  } elseif { [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock] } {
  } elseif { [regexp {^\s*timing_type\s*:\s*([a-z_]+)} $line -> type] } {
  } elseif { [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(} $line -> table] } {
    set indexed 0
  } elseif { $type eq "rising_edge" && [regexp {^(\s*)(index_1|values)\s*\(} $line -> indent kind] } {
    if { $kind eq "index_1" } {
      set numbers [lmap load $loads { format %.5f [expr { $load + [dict get $pin_capacitance $pin] }] }]
      set line "${indent}index_1(\"[join $numbers {,  }]\");"
      set indexed 1
    } elseif { $indexed } {
      set line "${indent}values(\"[join [dict get $early [list $pin $clock $table]] ,]\");"
    } else {
      error "$table of $pin in prse_$corner.lib has no load index"
    }
  }
  lappend early_lines $line
}
set handle [open $output/prse_${corner}_min.lib w]
puts -nonewline $handle [join $early_lines "\n"]
close $handle
