# The fakeram views are typical only. Their delays and setup checks are scaled to each corner by
# the kit's own flip-flop and buffer ratios to TT, with the typical-only 10% on top (factors from
# flow/scripts/macro_derate.py). Sign-off names the corner's role. The flow loads SS and FF in one
# session, so it takes the slow late and the fast early factors together.
set macro_role [expr { [info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "flow" }]
switch -- $macro_role {
  slow { set macro_derate {0.90 1.57 1.88} }
  typical { set macro_derate {0.90 1.10 1.10} }
  fast { set macro_derate {0.66 1.10 1.10} }
  flow { set macro_derate {0.66 1.57 1.88} }
  default { error "prse_macro_derate: unknown corner role $macro_role" }
}
lassign $macro_derate macro_early macro_late macro_setup
set_timing_derate -early -cell_delay $macro_early [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay $macro_late [get_lib_cells */fakeram*]
set_timing_derate -late -cell_check $macro_setup [get_lib_cells */fakeram*]
