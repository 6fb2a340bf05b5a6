# ROUTING
# Global routing repairs slew, setup and hold once more on its own parasitics.
# Detailed routing follows only when the global route is clean.
export SKIP_INCREMENTAL_REPAIR = 0

# The kit's technology LEF has no antenna rules and the library no diode, so
# antenna repair has nothing to do. Its check of the global route alone took over
# 20 minutes at this size. Sign-off still checks the final wires.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(PRSE_FLOW)/hooks/post_detail_route.tcl
export DETAILED_ROUTE_END_ITERATION = 64
# A violation report after every iteration, the first ones included, so that the
# first iteration's violations can be placed and traced to their cause.
export DETAILED_ROUTE_ARGS = -droute_end_iter $(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 1

# The stock metrics report took several minutes a stage at this size. Routed
# timing is read from sign-off instead.
export SKIP_REPORT_METRICS = 1

# FINAL
# Static IR drop is judged by sign-off at the bumps, so the flow's own analysis,
# fed over every M9 strap, is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export PRE_FINAL_REPORT_TCL = $(PRSE_FLOW)/hooks/pre_final_report.tcl
