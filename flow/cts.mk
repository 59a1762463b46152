# clock tree
# the kit's fanout limit of 8 binds the tree too, and one place in each leaf is left for a memory clock pin
# buffers every 200 um keep the wire delay of a segment small against a buffer's own delay, and the branches
# to the clock gates at the far corners short enough for the 2.7 ns insertion limit
export CTS_CLUSTER_SIZE = 7
export CTS_BUF_DISTANCE = 200
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl

# timing repair on the built tree
# port budgets follow the tree, so the constraints are read again once it exists
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export IMPLEMENTATION_SDC = $(FLOW_DIR)/constraints/implementation.sdc
