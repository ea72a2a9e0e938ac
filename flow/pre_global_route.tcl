# ============================================================================
# pre_global_route.tcl  Global routing capacities
# ============================================================================

# The platform's settings are read at the floorplan and kept in the database;
# these replace them before global routing.

source $::env(CSB_FLOW_DIR)/layer_reserve.tcl

# Hold was repaired at the tree with a margin of 20 ps. Here only what the
# global-route parasitics take below 5 ps is repaired: each hold buffer is
# routed again with the nets around it before the next, so a repair of every
# endpoint near zero took over 17 minutes and had not finished. The setup
# margin of the tree stays.
set ::env(HOLD_SLACK_MARGIN) 5
