read_db $::env(PRSE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc area_of { master } {
  global dbu
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# SYNTHESIZED AREA
set logic 0.0
set macros 0.0
set scan 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macros [expr { $macros + [area_of $master] }]
    continue
  }
  set logic [expr { $logic + [area_of $master] }]
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive vt] } {
    set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
    set scan [expr { $scan + [area_of $twin] - [area_of $master] }]
    incr flops
  }
}

# CORE
# Routed cell area is the scan netlist grown by the clock tree, buffering and
# hold repair. The die holds it with the macros at the target utilization, 1.2
# times as tall as wide, and so does the core, in whole sites and rows. Pins take
# eight rows of margin on the west, east and south and twelve on the north, since
# the wider vertical margin keeps both outlines at 1.2 and the core's origin on
# the macro grid.
set growth $::env(PRSE_GROWTH)
set target [expr { $::env(PRSE_UTILIZATION) / 100.0 }]
set routed [expr { ($logic + $scan) * (1 + $growth) }]
set core_area [expr { ($routed + $macros) / $target }]
set margin_x 2.16
set margin_south 2.16
set margin_north 3.24
set margin_y [expr { ($margin_south + $margin_north) / 2 }]
set b [expr { 2 * $margin_y + 2.4 * $margin_x }]
set die_width [expr { ($b + sqrt($b * $b - 4.8 * (4 * $margin_x * $margin_y - $core_area))) / 2.4 }]
set width [expr { ceil(($die_width - 2 * $margin_x) / 0.054) * 0.054 }]
set height [expr { round((1.2 * ($width + 2 * $margin_x) - 2 * $margin_y) / 0.27) * 0.27 }]

puts [format "logic %.0f um2, scan flops %d (+%.0f um2), macros %.0f um2" $logic $flops $scan $macros]
puts [format "routed cells at %.0f%% growth: %.0f um2" [expr { 100 * $growth }] $routed]
puts [format "core %.3f x %.3f um (%.4f), %.1f%% utilization" $width $height \
  [expr { $height / $width }] [expr { 100 * ($routed + $macros) / ($width * $height) }]]
puts [format "export DIE_AREA = 0 0 %.3f %.3f" [expr { $width + 2 * $margin_x }] [expr { $height + 2 * $margin_y }]]
puts [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin_x $margin_south [expr { $width + $margin_x }] \
  [expr { $height + $margin_south }]]
