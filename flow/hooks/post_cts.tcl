source $::env(PRSE_FLOW)/setup.tcl
source $::env(PRSE_FLOW)/clock.tcl
source $::env(PRSE_FLOW)/eco.tcl
prse::finish_clock_tree
