source $::env(PRSE_FLOW)/setup.tcl
source $::env(PRSE_FLOW)/clock.tcl
prse::prepare_clock_tree
