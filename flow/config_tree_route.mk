# Bluebell-RB flow settings from the clock tree on

# Corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
# Repair the worst 5% of the violating endpoints: the first tree left 3,874 of them, and repairing all of them
# left TNS near -98 ns after a quarter of an hour.
export TNS_END_PERCENT = 5
export SKIP_REPORT_METRICS = 1

# Clock tree
# flow/cts_tree.tcl builds the tree, and flow/cts_repair.tcl repairs timing on it.

# Global route
# ASAP7 has no antenna rules. Timing is repaired after routing by the closing ECO with sign-off's parasitics, since
# setup repair on the tree of the current netlist took 30 minutes and a pass at global route would take as long.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_post.tcl

# Detailed route
# The router runs to convergence. Run a2 stopped it after its first iteration (89,440 violations), which left shorts
# that no sign-off could pass.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Finishing
export GDS_ALLOW_EMPTY = fake.*
