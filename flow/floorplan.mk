# floorplan
# the outline is fixed at the second RTL freeze from the placed area of the frozen netlist at 54% utilisation
export DIE_AREA  = 0 0 1838.4 1225.6
export CORE_AREA = 9.6 11.34 1828.8 1213.38
export TARGET_UTILIZATION = 54
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl

# macros
export MACRO_PLACE_HALO = 10 10
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_grid.tcl

# routing tracks on the cells' grid
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
