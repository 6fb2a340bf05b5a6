source [file join [file dirname [info script]] scripts bump_array.tcl]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP ARRAY
set pdn_block [ord::get_db_block]
set pdn_dbu [$pdn_block getDbUnitsPerMicron]
set pdn_core [$pdn_block getCoreArea]
set pdn_core_x [expr {[$pdn_core xMin] / double($pdn_dbu)}]
set pdn_core_y [expr {[$pdn_core yMin] / double($pdn_dbu)}]
set bump_pitch 50.0
set pdn_bumps [bump_array $pdn_block $bump_pitch]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4 -pitch 10.8 -offset 1.0

# VDD/VSS strap pairs repeat every 12.5 um on M8 and M9, with a pair 6.25 um to either side of each bump row
# and column, so every 20 um pad covers four crossings of its own net. The ring runs just inside the die edge
# and ties in every strap.
set strap_width 1.6
set strap_spacing 1.0
set strap_pitch [expr {$bump_pitch / 4}]
set strap_shift [expr {$strap_pitch / 2}]
set strap_half [expr {($strap_width + $strap_spacing) / 2}]
proc strap_offset {bump core shift pitch half} {
  expr {fmod($bump + $shift - $half - $core + 100 * $pitch, $pitch)}
}
set m8_offset [strap_offset [lindex [dict get $pdn_bumps rows] 0] $pdn_core_y $strap_shift $strap_pitch $strap_half]
set m9_offset [strap_offset [lindex [dict get $pdn_bumps columns] 0] $pdn_core_x $strap_shift $strap_pitch $strap_half]
add_pdn_ring -grid core -layers {M8 M9} -widths $strap_width -spacings $strap_spacing -pad_offsets 0.3
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [format %.3f $m8_offset] -extend_to_core_ring
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [format %.3f $m9_offset] -extend_to_core_ring

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch stand 34 nm apart, under the 45 nm that the DRC deck asks for.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# At the default V8 pitch the streamed GDS and the database disagree at sign-off.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The SRAM supply pins are M4 rails across the macro, under the core's M5 and M6 straps, which run on over it.
# The macro grid takes no halo: with one, pdngen leaves the outer rail of the first row beside the macro's
# halo without vias, fed only from the row ends.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_2048x39 fakeram_256x128 fakeram7_256x32} \
  -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}
