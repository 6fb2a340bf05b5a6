source $::env(PRSE_FLOW)/setup.tcl
source $::env(PRSE_FLOW)/floorplan.tcl
prse::place_macros
