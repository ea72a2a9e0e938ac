# ============================================================================
# pre_global_route.tcl  Global routing capacities
# ============================================================================

# The platform's settings are read at the floorplan and kept in the database;
# these replace them before global routing.

source $::env(CSB_FLOW_DIR)/layer_reserve.tcl

# The tree's repair holds the margins of 35 ps of setup and 10 ps of hold.
# Here each moved cell is routed again with the nets around it before the
# next, so a repair of every endpoint near zero took over 17 minutes and had
# not finished: setup is repaired to zero and hold to 5 ps.
set ::env(SETUP_SLACK_MARGIN) 0
set ::env(HOLD_SLACK_MARGIN) 5
