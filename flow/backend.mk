# clock tree
# Liberty's fanout limit of 8 holds on clock nets too, so a leaf takes 8 sinks at most. cts.tcl
# puts the tree's arguments together from these, since a buffer list in CTS_ARGS loses its braces
# on the way to the tool.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export TREE_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export TREE_ROOT_BUFFER = sg13g2_buf_16
export TREE_LEAF_BUFFER = sg13g2_buf_4
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# repair after the tree
# The stock repair runs before the port budgets follow the tree, so post_cts.tcl repairs instead.
# SDC_FILE is no longer set at that stage, so the path goes under a name of its own.
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC = $(SDC_FILE)
# Sign-off extracts the slow corner at 1.12 times the nominal capacitance, and its setup slack on
# the wire-heavy paths of bm_solver came out 0.45 ns below the final report's. With 0.6 ns in hand
# two endpoints still missed by 0.053 ns (record Sign-off of the routed database), so repair after
# the tree and after global routing keeps 0.8 ns.
export SETUP_SLACK_MARGIN = 0.8
export HOLD_SLACK_MARGIN = 0.1

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# detailed route
# The router takes Metal2 to Metal5 from the layer range that global routing stored in the database.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_route.tcl

# fill
# Decap cells break Metal1 spacing (M1.b) beside routed wires, so only plain fill is used.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# final report and GDS
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
