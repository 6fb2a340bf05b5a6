source $::env(PRSE_FLOW)/setup.tcl
source $::env(PRSE_FLOW)/eco.tcl
prse::repair_placed_setup
