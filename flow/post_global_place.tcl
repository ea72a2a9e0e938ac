# ============================================================================
# post_global_place.tcl  Keep-out restored, scan chains stitched
# ============================================================================

source $::env(CSB_FLOW_DIR)/outline.tcl

set block [ord::get_db_block]
if {[llength [outline::routing_obstructions $block]] == 0} {
    outline::block_routing $block
    puts "Keep-out: routing obstructions restored"
}

source $::env(CSB_FLOW_DIR)/scan_stitch.tcl
