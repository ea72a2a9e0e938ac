# ============================================================================
# reduced_pre_global_place.tcl  Scan chains stitched before placement
# ============================================================================

# The reduced outline takes the full outline's chain order, which follows the
# full outline's placement and tree. Stitched after placement, as the full
# outline does, those links ran between flops that this placement had put
# apart: at global routing of the reduced outline the scan inputs' nets grew
# by about half (423,000 um against 282,000 um) and the routing demand by 17%
# (39.25% of capacity, against 33.48% with its own chains). Stitched first,
# the placer sees every link.

source $::env(CSB_FLOW_DIR)/pre_global_place.tcl
source $::env(CSB_FLOW_DIR)/scan_stitch.tcl
