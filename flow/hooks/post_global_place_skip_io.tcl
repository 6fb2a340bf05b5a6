source $::env(PRSE_FLOW)/setup.tcl
source $::env(PRSE_FLOW)/scan.tcl
prse::stitch_scan_chains
