source $::env(PRSE_FLOW)/setup.tcl
global_connect
prse::report_timing_by_unit "PLACEMENT AFTER REPAIR"
