# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PRSE_FLOW)/hooks/post_global_place_skip_io.tcl
export POST_GLOBAL_PLACE_TCL = $(PRSE_FLOW)/hooks/post_global_place.tcl
export POST_RESIZE_TCL = $(PRSE_FLOW)/hooks/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(PRSE_FLOW)/hooks/post_detail_place.tcl
export TNS_END_PERCENT = 100
