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
