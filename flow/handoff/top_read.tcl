proc fail { message } {
  puts "top_read: FAIL $message"
  exit 1
}

foreach name {TOP_CORNER TOP_LIBERTY TOP_MIN_LIBERTY TOP_NETLIST} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } { fail "$name is not set" }
}
set corner [string toupper $::env(TOP_CORNER)]
if { $corner ni {SS TT FF} } { fail "corner $corner is none of SS, TT, FF" }
foreach name {TOP_LIBERTY TOP_MIN_LIBERTY TOP_NETLIST} {
  if { ![file readable $::env($name)] } { fail "cannot read $::env($name)" }
}

# The capture flops' D pins span a small capacitance range, which moves the
# lookup by well under this.
set tolerance 1.0

# EXPECTED ARRIVALS
# Each output's table is read from the file and looked up at the pin's own
# capacitance plus the capture flop's D pin, as the top's timer must do.
proc output_table { file pin table } {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  if { $start < 0 } { fail "no pin $pin in $file" }
  set end [string first "pin(" $text [expr { $start + 4 }]]
  set group [string range $text $start [expr { $end < 0 ? "end" : $end - 1 }]]
  if { ![regexp {capacitance\s*:\s*([0-9.]+)} $group -> capacitance] } { fail "$pin has no capacitance in $file" }
  set pattern [string map [list TABLE $table] {TABLE\([^)]*\)\s*\{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\)}]
  if { ![regexp $pattern $group -> index values] } {
    fail "$pin has no $table table in $file"
  }
  return [list $capacitance [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
}

proc at_load { index values load } {
  set i 1
  while { $i < [llength $index] - 1 && $load > [lindex $index $i] } { incr i }
  set low [lindex $index [expr { $i - 1 }]]
  set high [lindex $index $i]
  set first [lindex $values [expr { $i - 1 }]]
  return [expr { $first + ($load - $low) / ($high - $low) * ([lindex $values $i] - $first) }]
}

# TOP
# The late model serves the max analysis and the min model the min analysis.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if { [catch { read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib } message] } { fail "read_liberty: $message" }
if { [catch { read_liberty -max $::env(TOP_LIBERTY) } message] } { fail "read_liberty -max: $message" }
if { [catch { read_liberty -min $::env(TOP_MIN_LIBERTY) } message] } { fail "read_liberty -min: $message" }
if { [catch { read_verilog $::env(TOP_NETLIST) } message] } { fail "read_verilog: $message" }
if { [catch { link_design handoff_top } message] } { fail "link_design: $message" }
create_clock -name clk -period 941 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
# With ideal clocks OpenSTA takes the model's insertion delay out of every
# clock-to-output arc, so the clocks are propagated as at a built top.
set_propagated_clock [all_clocks]
set d_capacitance [get_property [get_lib_pins */DFFHQNx1_ASAP7_75t_L/D] capacitance]

# COMPARISON
set rows {}
foreach capture [get_cells *_capture] {
  set d_pin [get_pins [get_full_name $capture]/D]
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $d_pin] -filter "direction == output"] 0]
  if { $driver eq "" } { fail "[get_full_name $d_pin] has no driver" }
  set port [get_property $driver lib_pin_name]
  foreach edge {rise fall} {
    foreach {side file} [list max $::env(TOP_LIBERTY) min $::env(TOP_MIN_LIBERTY)] {
      lassign [output_table $file $port cell_$edge] capacitance index values
      set expected [at_load $index $values [expr { $capacitance + $d_capacitance }]]
      set path [find_timing_paths -${edge}_to $d_pin -path_delay $side]
      if { $path eq "" } { fail "no $side path to [get_full_name $d_pin] $edge" }
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      lappend rows [list $port $edge $side [file tail $file] $expected $arrival [expr { abs($arrival - $expected) }]]
    }
  }
}

# REPORT
puts [format "%-16s %-5s %-4s %-16s %10s %10s %8s" port edge side model "model ps" "top ps" "diff"]
foreach row $rows {
  puts [format "%-16s %-5s %-4s %-16s %10.2f %10.2f %8.2f" {*}$row]
}
set ranked [lsort -real -decreasing -index end $rows]
lassign [lindex $ranked 0] port edge side file expected arrival difference
set over [llength [lmap row $rows { expr { [lindex $row end] > $tolerance ? 1 : [continue] } }]]
set verdict [expr { $over ? "FAIL" : "PASS" }]
puts [format "top_read: %s %s %d lookups, largest difference %.2f ps at %s %s %s from %s (top %.2f, model %.2f), %d over %.1f ps" \
  $verdict $corner [llength $rows] $difference $port $edge $side $file $arrival $expected $over $tolerance]
exit [expr { $over ? 1 : 0 }]
