# ============================================================================
# reduced_post_global_place.tcl  Keep-out restored after placement
# ============================================================================

# The chains are already stitched (reduced_pre_global_place.tcl)
source $::env(CSB_FLOW_DIR)/outline.tcl

set block [ord::get_db_block]
if {[llength [outline::routing_obstructions $block]] == 0} {
    outline::block_routing $block
    puts "Keep-out: routing obstructions restored"
}
