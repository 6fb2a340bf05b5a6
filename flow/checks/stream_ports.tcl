# Stream ports timed against the neighbours' registers at one corner, instead of
# against this block's own mean clock arrival as at sign-off.
proc fail { message } {
  puts "stream_ports: FAIL $message"
  exit 1
}

# DESIGN AT ONE CORNER
foreach name {STREAM_CORNER STREAM_DATABASE STREAM_SDC} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } { fail "$name is not set" }
}
set corner [string toupper $::env(STREAM_CORNER)]
set database $::env(STREAM_DATABASE)
# The stream ports' own delays are left out of the SDC, since a delay counted
# from a reference pin can't be replaced afterwards.
set sdc [file join [file dirname $::env(STREAM_MEAN_FILE)] stream_ports.sdc]
set source_handle [open $::env(STREAM_SDC)]
set handle [open $sdc w]
set dropped 0
foreach line [split [read $source_handle] "\n"] {
  if { [regexp {^set_(input|output)_delay .*(\$ingress_in|re_tready|\$stream_in|\$stream_out)} $line] } {
    incr dropped
    continue
  }
  puts $handle $line
}
close $source_handle
close $handle
if { $dropped != 8 } { fail "expected 8 stream-port delays in $::env(STREAM_SDC), found $dropped" }
set spef [expr { [info exists ::env(STREAM_SPEF)] ? $::env(STREAM_SPEF) : "" }]
source [file join [file dirname [info script]] corner.tcl]

# NEIGHBOURS' CLOCK
# The neighbours' trees reach their registers at most 350 ps after the clock
# reaches our clk pin, at SS. At TT and FF we take their latency to shrink as
# our own mean arrival does, so the SS run writes its mean for the others. The
# SDC has already read the sign-off procedures that give the mean.
set own_mean [mean_clock_arrival clk]
set mean_file $::env(STREAM_MEAN_FILE)
if { $corner eq "SS" } {
  set neighbour_latency 350.0
  set handle [open $mean_file w]
  puts $handle $own_mean
  close $handle
} else {
  if { ![file readable $mean_file] } { fail "no SS mean arrival in $mean_file; run SS first" }
  set handle [open $mean_file]
  set ss_mean [string trim [read $handle]]
  close $handle
  if { ![string is double -strict $ss_mean] || $ss_mean <= 0 } { fail "bad SS mean arrival '$ss_mean'" }
  set neighbour_latency [expr { 350.0 * $own_mean / $ss_mean }]
}

# The neighbours' trees share no path with ours, so their latency takes the same 5% OCV as every
# other clock path (requirements, Targets): early 0.95 and late 1.05 at each corner. The
# constraints' derates are -cell_delay and -net_delay only and would leave a source latency whole.
set neighbour_early [expr { 0.95 * $neighbour_latency }]
set neighbour_late [expr { 1.05 * $neighbour_latency }]
create_clock -name neighbour -period 941
set_clock_latency -source -early $neighbour_early [get_clocks neighbour]
set_clock_latency -source -late $neighbour_late [get_clocks neighbour]
set_clock_uncertainty -setup 25 [get_clocks neighbour]
set_clock_uncertainty -hold 8 [get_clocks neighbour]

# BUDGETS
# The same budgets as the SDC's, counted from the neighbours' clock.
set groups {
  ingress_in  {re_tdata[*] re_tvalid re_tlast re_tuser}            input  380
  ingress_out {re_tready}                                            output 380
  stream_in   {est_tready tap_tdata[*] tap_tvalid tap_tlast tap_tuser} input  425
  stream_out  {est_tdata[*] est_tvalid est_tlast tap_tready}         output 425
}
foreach {group names direction budget} $groups {
  set ports [get_ports $names]
  if { [llength $ports] == 0 } { fail "no port matches $names" }
  if { $direction eq "input" } {
    set_input_delay -clock neighbour -max $budget $ports
    set_input_delay -clock neighbour -min 0 $ports
  } else {
    set_output_delay -clock neighbour -max $budget $ports
    set_output_delay -clock neighbour -min 0 $ports
  }
}

# SLACK
puts [format "stream_ports: corner %s, %s, own mean arrival %.1f ps, neighbours' latency %.1f ps, early %.1f ps, late %.1f ps" \
  $corner $parasitics $own_mean $neighbour_latency $neighbour_early $neighbour_late]
set failed 0
foreach {group names direction budget} $groups {
  set ports [get_ports $names]
  foreach {check option} {setup max hold min} {
    if { $direction eq "input" } {
      set path [lindex [find_timing_paths -from $ports -path_delay $option -group_path_count 1] 0]
    } else {
      set path [lindex [find_timing_paths -to $ports -path_delay $option -group_path_count 1] 0]
    }
    if { $path eq "" } { fail "no $check path for $group" }
    set slack [get_property $path slack]
    if { ![string is double -strict $slack] } { fail "no $check slack for $group" }
    set verdict [expr { $slack >= 0 ? "PASS" : "FAIL" }]
    if { $slack < 0 } { set failed 1 }
    puts [format "stream_ports: %s %-11s %-5s slack %7.1f ps at %s" $verdict $group $check $slack \
      [get_full_name [get_property $path endpoint]]]
  }
}
exit $failed
