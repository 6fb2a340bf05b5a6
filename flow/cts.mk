# CLOCK TREE
# The planned tree (designed) is a trunk and H-tree with leaf clusters built on
# its taps, and it meets the insertion and skew limits at every corner. The
# tool's own tree (stock, on M5 wire estimates) closed setup more easily but
# misses insertion at SS.
export PRSE_CLOCK_TREE ?= designed
# Timing repair after the tree runs in the hook, after the SDC is read again
# with the built tree, so that port budgets count from the registers' mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PRSE_FLOW)/hooks/pre_cts.tcl
export POST_CTS_TCL = $(PRSE_FLOW)/hooks/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
