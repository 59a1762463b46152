# placement
# scan insertion on this kit is known to work only without timing-driven placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 0
export SCAN_CHAINS = 8
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

