# ROUTING
# Global routing repairs slew, setup and hold once more on its own parasitics,
# then antennas; detailed routing follows only when the global route is clean.
export SKIP_INCREMENTAL_REPAIR = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DETAILED_ROUTE_END_ITERATION = 64

# FINAL
# The kit gives M8 and M9 no resistance, which stops the flow's own drop analysis.
export PRE_FINAL_REPORT_TCL = $(PRSE_FLOW)/hooks/pre_final_report.tcl
