# CLOCK TREE
# Timing repair after the tree runs in the hook, after the SDC is read again
# with the built tree, so that port budgets count from the registers' mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PRSE_FLOW)/hooks/pre_cts.tcl
export POST_CTS_TCL = $(PRSE_FLOW)/hooks/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
