# clock tree
# the kit's fanout limit of 8 binds the tree too, and one place in each leaf is left for a memory clock pin
# buffers every 200 um keep the wire delay of a segment small against a buffer's own delay, and the branches
# to the clock gates at the far corners short enough for the 2.7 ns insertion limit
export CTS_CLUSTER_SIZE = 7
export CTS_BUF_DISTANCE = 200
# the clock gates are the tree builder's macro sinks, clustered four to a leaf buffer within a diameter that it sets
# from the die, 1,193 um here. In run full_14 that put the gates in wide clusters, and the whole tree came out about
# 0.35 ns later than in run full_13 (2.28 to 2.99 ns at the slow corner on placement estimates, skew 0.71 ns). In the
# tree step trials on the same placement (run eco_14), clusters of at most 250 um, about one buffer segment, gave
# 2.10 to 2.52 ns (skew 0.43 ns) and 386 hold buffers against 560. The flags below repeat the two settings above,
# since CTS_ARGS replaces them.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -macro_clustering_max_diameter 250 -macro_clustering_size 4
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl

# timing repair on the built tree
# port budgets follow the tree, so the constraints are read again once it exists
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export IMPLEMENTATION_SDC = $(FLOW_DIR)/constraints/implementation.sdc
