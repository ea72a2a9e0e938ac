# ============================================================================
# pre_global_route.tcl  Global routing capacities
# ============================================================================

# The platform's settings are read at the floorplan and kept in the database;
# these replace them before global routing.

source $::env(CSB_FLOW_DIR)/layer_reserve.tcl

# Setup keeps its margin of 35 ps here, where run r12's shift to the routed
# parasitics was measured: at the tree of run r13 the placement estimate
# held 35 ps, and global-route parasitics then showed -83 ps on the store's
# read data. The margin cannot be reached at every endpoint, so the repair
# is bounded as at the tree. Each moved cell is routed again with the nets
# around it before the next, so a repair of every hold endpoint near zero
# took over 17 minutes: hold is repaired to 5 ps only.
set ::env(SETUP_SLACK_MARGIN) 35
set ::env(HOLD_SLACK_MARGIN)  5
rename repair_timing_helper flow_repair_timing_helper
proc repair_timing_helper {args} {
    flow_repair_timing_helper -max_iterations 300 {*}$args
}
