# MACRO PLACEMENT

# Macro origins sit on a 2.16 um grid from the die origin: whole rows (0.27 um)
# and whole M4 tracks (0.048 um), so that the pins on the macros' M4 edge are on
# track and the row ends are clean. 0.432 um in x covers sites and M5 tracks,
# and x is rounded up, so that channels and halos are never narrower than set.
proc prse::snap { microns pitch } {
  return [expr { floor($microns / $pitch + 1e-6) * $pitch }]
}

proc prse::snap_up { microns pitch } {
  return [expr { ceil($microns / $pitch - 1e-6) * $pitch }]
}

# A pair is an MY macro and an R0 macro whose pin edges face each other across
# a channel. Pairs stand back to back, separated only by their halos.
proc prse::place_row { macros x y channel halo } {
  foreach {west east} $macros {
    set width [prse::microns [[$west getMaster] getWidth]]
    set x [prse::snap_up $x 0.432]
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
    set x [prse::snap_up [expr { $x + $width + $channel }] 0.432]
    place_macro -macro_name [$east getName] -location [list $x $y] -orientation R0
    set x [expr { $x + $width + 2 * $halo }]
  }
}

proc prse::row_width { macros channel halo } {
  set width 0.0
  foreach inst $macros {
    set width [expr { $width + [prse::microns [[$inst getMaster] getWidth]] }]
  }
  set pairs [expr { [llength $macros] / 2 }]
  return [expr { $width + $pairs * $channel + ($pairs - 1) * 2 * $halo }]
}

proc prse::place_macros { } {
  set core [[ord::get_db_block] getCoreArea]
  set core_x0 [prse::microns [$core xMin]]
  set core_y0 [prse::microns [$core yMin]]
  set core_x1 [prse::microns [$core xMax]]
  set core_y1 [prse::microns [$core yMax]]
  set channel $::env(PRSE_MACRO_CHANNEL)
  set halo $::env(PRSE_MACRO_HALO)
  set inset $::env(PRSE_MACRO_INSET)

  set grid [prse::macros_of fakeram7_2048x39]
  set estimate [prse::macros_of fakeram_256x128]
  set profile [prse::macros_of fakeram7_256x32]
  foreach {group expected} [list grid 4 estimate 4 profile 4] {
    if { [llength [set $group]] != $expected } {
      utl::error FLW 910 "expected $expected $group macros, found [llength [set $group]]"
    }
  }

  # Grid: west edge, south-aligned, half 0 as the west pair
  prse::place_row $grid $core_x0 [prse::snap $core_y0 2.16] $channel $halo

  # Estimate store: east, upper half, inset from the north and east edges. The
  # east inset gives way where the row would come within two halos of the grid.
  set height [prse::microns [[[lindex $estimate 0] getMaster] getHeight]]
  set width [prse::row_width $estimate $channel $halo]
  set grid_east [prse::microns [[[lindex $grid end] getBBox] xMax]]
  set east_inset [expr { min($inset, $core_x1 - $width - $grid_east - 2 * $halo) }]
  if { $east_inset < 0 } {
    utl::error FLW 912 "the core is too narrow for the grid and estimate rows side by side"
  }
  set x [expr { $core_x1 - $east_inset - $width }]
  set y [prse::snap [expr { $core_y1 - $inset - $height }] 2.16]
  prse::place_row $estimate $x $y $channel $halo

  # Profile: east, lower half, inset from the south-east corner
  set x [expr { $core_x1 - $inset - [prse::row_width $profile $channel $halo] }]
  set y [expr { [prse::snap [expr { $core_y0 + $inset }] 2.16] + 2.16 }]
  prse::place_row $profile $x $y $channel $halo

  foreach inst [concat $grid $estimate $profile] {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    utl::info FLW 911 [format "%-40s %-18s %4s at %8.3f %8.3f" [$inst getName] \
      [[$inst getMaster] getName] [$inst getOrient] [prse::microns $x] [prse::microns $y]]
  }
}

# PIN PLACEMENT

# Edges follow the neighbours: ingress faces the FFT engine on the west, the
# estimate and tap streams face the transform engine on the east, and APB, test,
# clock and reset come from the north. The clock enters at the north centre.
proc prse::edge_region { edge from to } {
  return [format "%s:%.2f-%.2f" $edge $from $to]
}

proc prse::constrain_pins { } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [prse::microns [$die dx]]
  set height [prse::microns [$die dy]]

  set_io_pin_constraint -pin_names [prse::ports_matching {re_*}] \
    -region [prse::edge_region left [expr { 0.70 * $height }] [expr { 0.95 * $height }]]

  set_io_pin_constraint -pin_names [prse::ports_matching {est_* tap_*}] \
    -region [prse::edge_region right [expr { 0.30 * $height }] [expr { 0.62 * $height }]]

  set_io_pin_constraint -pin_names [prse::ports_matching {apb_* pclk presetn irq}] \
    -region [prse::edge_region top [expr { 0.05 * $width }] [expr { 0.45 * $width }]]

  set_io_pin_constraint -pin_names [prse::ports_matching {scan_* test_mode}] \
    -region [prse::edge_region top [expr { 0.55 * $width }] [expr { 0.95 * $width }]]

  set_io_pin_constraint -pin_names rst_n \
    -region [prse::edge_region top [expr { 0.47 * $width }] [expr { 0.53 * $width }]]

  # The clock pin sits on the M5 track nearest the centre of the north edge.
  set layer [[ord::get_db_tech] findLayer $::env(PRSE_NORTH_PIN_LAYER)]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set centre [expr { [$die xMin] + [$die dx] / 2 }]
  set clock_x [lindex [lsort -integer -command [list apply {{centre a b} {
    expr { abs($a - $centre) - abs($b - $centre) }
  }} $centre] $tracks] 0]
  place_pin -pin_name clk -layer $::env(PRSE_NORTH_PIN_LAYER) \
    -location [list [prse::microns $clock_x] $height] -pin_size {0.024 0.192} -force_to_die_boundary
}
