source $::env(PRSE_FLOW)/setup.tcl
source $::env(PRSE_FLOW)/scan.tcl
prse::replace_scan_flops
