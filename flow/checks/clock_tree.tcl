# Clock insertion delay and skew at one corner, over every register and macro
# clock pin of clk and pclk; fails above 350 ps of insertion or 80 ps of skew.
# CLOCK_INSERTION_LIMIT and CLOCK_SKEW_LIMIT can only tighten the limits.
set insertion_limit 350.0
set skew_limit 80.0
if { [info exists ::env(CLOCK_INSERTION_LIMIT)] } { set insertion_limit [expr { min($insertion_limit, $::env(CLOCK_INSERTION_LIMIT)) }] }
if { [info exists ::env(CLOCK_SKEW_LIMIT)] } { set skew_limit [expr { min($skew_limit, $::env(CLOCK_SKEW_LIMIT)) }] }

proc fail { message } {
  puts "clock_tree: FAIL $message"
  exit 1
}

# DESIGN AT ONE CORNER
foreach name {CLOCK_CORNER CLOCK_DATABASE CLOCK_SDC} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } { fail "$name is not set" }
}
set corner [string toupper $::env(CLOCK_CORNER)]
set database $::env(CLOCK_DATABASE)
set sdc $::env(CLOCK_SDC)
set spef [expr { [info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "" }]
source [file join [file dirname [info script]] corner.tcl]

# SINKS
# A pin's arrival is taken midway between its early and late arrival, so that the
# derates cancel. Clock gates pass the clock on and are no sinks.
proc arrival_of { pin } {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6 } {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return [expr { ($early + $late) / 2.0 }]
}

set macro_insts [lmap inst [[ord::get_db_block] getInsts] {
  expr { [[$inst getMaster] isBlock] ? [$inst getName] : [continue] }
}]

puts "clock_tree: corner $corner, $parasitics, [file tail $::env(CLOCK_DATABASE)]"
puts [format "%-6s %-9s %6s %9s %9s %9s %9s" clock sinks count "min ps" "max ps" "mean ps" "skew ps"]
set failed 0
foreach clock_name {clk pclk} {
  if { [get_clocks -quiet $clock_name] eq "" } { fail "no clock $clock_name in the SDC" }
  set registers {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    if { [get_property $pin is_register_clock] } { lappend registers $pin }
  }
  set macros {}
  foreach inst $macro_insts {
    foreach pin [get_pins -quiet -of_objects [get_cells $inst] -filter "direction == input"] {
      if { ![get_property $pin is_clock] } { continue }
      if { $clock_name in [lmap clock [get_property $pin clocks] { get_name $clock }] } { lappend macros $pin }
    }
  }
  if { [llength $registers] == 0 } { fail "$clock_name reaches no register" }

  set all {}
  foreach {label pins} [list registers $registers macros $macros] {
    if { [llength $pins] == 0 } { continue }
    set times [lmap pin $pins { arrival_of $pin }]
    lappend all {*}$times
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
    puts [format "%-6s %-9s %6d %9.1f %9.1f %9.1f %9.1f" $clock_name $label [llength $pins] $low $high $mean [expr { $high - $low }]]
  }
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  set mean [expr { [tcl::mathop::+ {*}$all] / [llength $all] }]
  set skew [expr { $high - $low }]
  puts [format "%-6s %-9s %6d %9.1f %9.1f %9.1f %9.1f" $clock_name all [llength $all] $low $high $mean $skew]

  set verdict PASS
  if { $high > $insertion_limit || $skew > $skew_limit } {
    set verdict FAIL
    set failed 1
  }
  puts [format "clock_tree: %s %s %s insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
          $verdict $clock_name $corner $high $insertion_limit $skew $skew_limit]
}

# Worst register pins, for reading against the tree
report_clock_latency -clock {clk pclk}
exit $failed
