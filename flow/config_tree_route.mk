# Bluebell-RB flow settings from the clock tree on

# Corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# Clock tree
# flow/cts_tree.tcl builds the tree, and flow/cts_repair.tcl repairs timing on it.

# Global route
# ASAP7 has no antenna rules. Timing is repaired on the global route's parasitics (slew and capacitance, then setup on
# the worst 5% of the failing endpoints and hold at a 10 ps margin, each followed by an incremental route), and what
# is left by the closing ECO with sign-off's parasitics. Run route-a8 went from -0.5 ps on the tree's placement
# parasitics to -302 ps on its global route with no repair there, at the global stops' request outputs.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -verbose
export SKIP_INCREMENTAL_REPAIR = 0
# The repair at global route works on every failing endpoint, to 50 ps of setup margin on the global route's
# parasitics. Run route-a12 repaired only the worst 5% with no margin and stopped at -80.5 ps (1,247 endpoints); its
# routed database read -129.6 ps on 1,704 endpoints with sign-off's parasitics (signoff-a12), 49 ps worse, and the
# closing ECO then changed 10,372 nets, whose route is a detailed route of the whole block again (eco-a12). The tree's
# own repair (flow/cts_repair.tcl) keeps the worst 5% and no margin.
export SETUP_SLACK_MARGIN = 50
# The repair ends after its passes on the worst endpoints, without the last gasp over every endpoint left within the
# margin: in run a15 that phase made 200 passes in 12 minutes with the worst slack held at -0.15 ps and 4,193
# endpoints within the margin, and was on course for hours.
export SKIP_LAST_GASP = 1
# Slew is repaired to 20% under the limit on the global route's parasitics: sign-off read 173 pins over the limit at
# SS on route-a13's routed database (worst 378 ps, run pre-a13), whose global route had repaired slew to the limit
# itself (76 nets, 88 buffers).
export SLEW_MARGIN = 20
export TNS_END_PERCENT = 100
export SKIP_ANTENNA_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_post.tcl

# Detailed route
# The router runs to convergence. Run a2 stopped it after its first iteration (89,440 violations), which left shorts
# that no sign-off could pass.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# Write the violations after every iteration, so that they can be mapped by region, layer and kind (make route-map);
# the platform's arguments are otherwise those that ORFS gives. The router writes no report after its first iteration
# (iteration 0) at any step: in run route-a11 the first came after the second iteration (14,137 violations).
export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1

# Finishing
export GDS_ALLOW_EMPTY = fake.*
