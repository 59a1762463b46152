# global routing
# timing is repaired after detailed routing on extracted parasitics, because the global route estimate
# reads setup about 0.6 ns worse than extraction on this kit and repair there chases paths that are met
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_antennas.tcl

# detailed routing
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# fill
# fill cells without decoupling cells, which would have to be placed ahead of detailed routing to stay clear
# of its wires
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# repair on extracted parasitics ahead of the fill
export PRE_FILLCELL_TCL = $(FLOW_DIR)/eco.tcl

# reports
# report_checks -from never ends where scan_mode selects the ring clock ahead of a reference pin
export SKIP_REPORT_METRICS = 1
