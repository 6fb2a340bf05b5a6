source $::env(PRSE_FLOW)/prse_func.sdc

# SCAN ENABLE
# The flow leaves scan_en free, so that repair buffers its fanout and fixes hold on the
# scan paths. test_mode stays at 0, since it only selects the resets' bypass and shift mode
# holds both resets inactive.
unset_case_analysis [get_ports scan_en]
# Sign-off holds scan_en at 0 or 1 in each mode, so its own paths are never timed there.
set_false_path -from [get_ports scan_en]
