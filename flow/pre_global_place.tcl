# ============================================================================
# pre_global_place.tcl  Capacities seen by routability-driven placement
# ============================================================================

source $::env(CSB_FLOW_DIR)/layer_reserve.tcl
source $::env(CSB_FLOW_DIR)/outline.tcl

# The keep-out's routing obstructions leave its tiles without capacity, while
# the nets between the north pins and the east region span them, so the
# placer's congestion estimate never falls below its target there. Placement
# runs without them; the placement blockage keeps cells out, and
# post_global_place.tcl puts the obstructions back.
set block [ord::get_db_block]
set removed 0
foreach obstruction [outline::routing_obstructions $block] {
    odb::dbObstruction_destroy $obstruction
    incr removed
}
if {$removed == 0} {
    error "pre_global_place: no obstruction over the keep-out"
}
puts "Keep-out: $removed routing obstructions lifted for placement"
