read_db $::env(UTILIZATION_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL CLASSES
set classes {standard tap macro filler decap}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    set class macro
  } elseif { [$master getType] eq "CORE_WELLTAP" } {
    set class tap
  } elseif { [string match DECAP* $name] } {
    set class decap
  } elseif { [$master isFiller] || [string match FILLER* $name] } {
    set class filler
  } else {
    set class standard
  }
  incr count($class)
  set area($class) [expr { $area($class) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# FIGURES
# Names follow the sign-off figures, so that a goal's formula reads the same here.
set core [$block getCoreArea]
set die [$block getDieArea]
set figures [dict create \
  core_width_um [expr { double([$core dx]) / $dbu }] \
  core_height_um [expr { double([$core dy]) / $dbu }] \
  die_width_um [expr { double([$die dx]) / $dbu }] \
  die_height_um [expr { double([$die dy]) / $dbu }] \
  cell_area_um2 $area(standard) \
  macro_area_um2 $area(macro) \
  placed_cells $count(standard)]
dict set figures core_area_um2 [expr { [dict get $figures core_width_um] * [dict get $figures core_height_um] }]
dict set figures die_area_um2 [expr { [dict get $figures die_width_um] * [dict get $figures die_height_um] }]
set counted [expr { $area(standard) + $area(tap) + $area(macro) }]
dict set figures utilisation_pct [expr { 100.0 * $counted / [dict get $figures core_area_um2] }]
dict set figures core_aspect [expr { [dict get $figures core_height_um] / [dict get $figures core_width_um] }]
dict set figures die_aspect [expr { [dict get $figures die_height_um] / [dict get $figures die_width_um] }]

foreach {class label} {standard "standard cells" tap "tap cells" macro "macros"} {
  puts [format "utilization: %-22s %7d %12.1f um2  counted" $label $count($class) $area($class)]
}
foreach {class label} {filler "filler cells" decap "decap cells"} {
  puts [format "utilization: %-22s %7d %12.1f um2  not counted" $label $count($class) $area($class)]
}
puts [format "utilization: core %.3f x %.3f um, %.1f um2; die %.3f x %.3f um" \
  [dict get $figures core_width_um] [dict get $figures core_height_um] [dict get $figures core_area_um2] \
  [dict get $figures die_width_um] [dict get $figures die_height_um]]
if { $count(standard) == 0 || $count(tap) == 0 || $count(macro) == 0 } {
  puts "utilization: FAIL the database lacks standard cells, taps or macros"
  exit 1
}

# TARGETS
# The specification asks for 54% utilization and a core 1.2 times as tall as
# wide. We hold the routed design to within one point of the utilization, and
# the outline to within one row of the aspect.
set utilization_target $::env(PRSE_UTILIZATION)
set aspect_target $::env(PRSE_ASPECT)
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]
set aspect_tolerance [expr { $row_height / [dict get $figures core_width_um] }]

set failures 0
foreach {figure target tolerance} [list utilisation_pct $utilization_target 1.0 \
    core_aspect $aspect_target $aspect_tolerance die_aspect $aspect_target $aspect_tolerance] {
  set value [dict get $figures $figure]
  set ok [expr { abs($value - $target) <= $tolerance }]
  puts [format "utilization: %s %-16s %.4f (%g +- %.4f)" [expr { $ok ? "PASS" : "FAIL" }] $figure $value $target $tolerance]
  incr failures [expr { !$ok }]
}

# OUTLINE
# The die, 1.2 times as tall as wide, whose core the counted area fills at the
# target utilization, with the die's own margins around the core. The core is
# then rounded to whole sites across and whole rows up.
set margin_x [expr { double([$core xMin] - [$die xMin] + [$die xMax] - [$core xMax]) / $dbu }]
set margin_y [expr { double([$core yMin] - [$die yMin] + [$die yMax] - [$core yMax]) / $dbu }]
set core_area [expr { $counted * 100.0 / $utilization_target }]
set b [expr { $margin_y + $aspect_target * $margin_x }]
set die_width [expr { ($b + sqrt($b * $b - 4.0 * $aspect_target * ($margin_x * $margin_y - $core_area))) / (2.0 * $aspect_target) }]
set width [expr { ceil(($die_width - $margin_x) / $site_width) * $site_width }]
set height [expr { round(($aspect_target * ($width + $margin_x) - $margin_y) / $row_height) * $row_height }]
puts [format "outline at %g%%: %.3f x %.3f um" $utilization_target [expr { $width + $margin_x }] [expr { $height + $margin_y }]]
puts [format "utilization: its core would be %.3f x %.3f um, with %.3f um and %.3f um of margin" \
  $width $height $margin_x $margin_y]

if { $failures } {
  puts "utilization: FAIL $failures items"
  exit 1
}
puts "utilization: PASS"
