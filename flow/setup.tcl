namespace eval prse {
  variable flow $::env(PRSE_FLOW)
  variable sdc $::env(PRSE_SDC)
}

# QUERIES

# Instances of one macro master, in the order of their hierarchical names
proc prse::macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

# Block ports whose names match any of the glob patterns
proc prse::ports_matching { patterns } {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend found $name
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# The top-level unit of an instance or pin name, such as u_front or u_lane0
proc prse::unit_of { name } {
  set name [string trimleft $name "\\"]
  if { [regexp {^([^/.]+)[/.]} $name -> unit] } {
    return $unit
  }
  return "top"
}

proc prse::dbu { microns } {
  return [expr { round($microns * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
}

proc prse::microns { dbu } {
  return [expr { double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron] }]
}

# REPORTS

# Setup and hold summary, then the failing setup endpoints grouped by the units
# that launch and capture them.
proc prse::report_timing_by_unit { title } {
  puts "\nTIMING AT $title"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1

  set groups {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set key "[prse::unit_of $start] -> [prse::unit_of $end]"
    set slack [get_property $path_end slack]
    if { ![dict exists $groups $key] } {
      dict set groups $key [list $slack 0.0 0 $end]
    }
    lassign [dict get $groups $key] worst total count worst_end
    if { $slack < $worst } {
      set worst $slack
      set worst_end $end
    }
    dict set groups $key [list $worst [expr { $total + $slack }] [incr count] $worst_end]
  }

  puts [format "%-28s %10s %12s %9s  %s" "launch -> capture" "WNS ps" "TNS ps" "endpoints" "worst endpoint"]
  set rows [lsort -real -index 1 [lmap {key value} $groups { list $key {*}$value }]]
  foreach row $rows {
    lassign $row key worst total count worst_end
    puts [format "%-28s %10.1f %12.1f %9d  %s" $key $worst $total $count $worst_end]
  }
  if { [llength $rows] == 0 } {
    puts "no failing setup endpoint"
  }
  report_checks -path_delay max -group_path_count 2 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
}
