# FLOORPLAN
# Die and core both 1.2 times as tall as wide, for 54% utilization counting
# macros, from the third pass's routed cells (the utilization check's outline
# on its global-route database). The die adds 2.16 um (eight rows) on the west,
# east and south for the pins, and 3.24 um (twelve rows) on the north, so that
# the core's origin stays on the 2.16 um macro grid.
export DIE_AREA = 0 0 235.062 282.15
export CORE_AREA = 2.16 2.16 232.902 278.91

export MACRO_PLACEMENT_TCL = $(PRSE_FLOW)/hooks/macro_place.tcl
export PRSE_MACRO_HALO = 2
export PRSE_MACRO_CHANNEL = 12
export PRSE_MACRO_INSET = 10.8
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export POST_FLOORPLAN_TCL = $(PRSE_FLOW)/hooks/post_floorplan.tcl
export IO_CONSTRAINTS = $(PRSE_FLOW)/hooks/io_constraints.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRSE_NORTH_PIN_LAYER = $(IO_PLACER_V)

# Signals route on M2 to M7 over the cells' own M1; M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Utilization counting macros: the target, and how far below it the placed
# design may stand before the clock tree and hold repair add their cells.
export PRSE_UTILIZATION = 54
export PRSE_UTILIZATION_GROWTH = 6
export PRSE_GROWTH = 0.12
