# ============================================================================
# reduced_global_route.tcl  Global routing of the reduced outline
# ============================================================================

# The reduced outline's global routing runs the flow's own hook, with one
# change: its setup repair ends without the closing swap of the critical
# paths' cells to the fastest threshold voltage. On the clock-tree
# database of run r17-reduced (record of run r18-reduced, section 2), the
# repair's passes reached +0.96 ps, and the closing swap of 370 cells then
# gave -15.1 ps with 739 endpoints under the 35 ps margin; without the
# swap the stage ended at +0.96 ps with 86. On the full outline the same
# swap of 207 cells took +17.3 to +34.2 ps (run r18), so the full outline
# keeps it. Why the swap acts so on the denser outline was not traced. The
# tree's repair (flow/post_cts.tcl) keeps the swap on both outlines.

if {$::env(OUTLINE) ne "reduced"} {
    error "reduced_global_route: OUTLINE is $::env(OUTLINE), not reduced"
}
source $::env(CSB_FLOW_DIR)/pre_global_route.tcl
set ::env(SKIP_CRIT_VT_SWAP) 1
puts "Global routing: setup repair without the closing critical-path Vt swap (reduced outline)"

# With the scan chains in the full outline's order (run r21-reduced), the
# repair stopped with signal 11 in its buffer-removal move (UnbufferMove,
# in Resizer::stitchTrees) at pass 337, with every endpoint already at
# +28.6 ps or more, so that move is left out.
set ::env(SKIP_BUFFER_REMOVAL) 1
