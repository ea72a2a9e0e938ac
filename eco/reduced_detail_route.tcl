# ============================================================================
# reduced_detail_route.tcl  Detailed routing of the reduced outline
# ============================================================================

# The reduced outline's detailed routing starts with the clock tree's
# non-default rules (double spacing) taken off, through the procedure that
# the ECO router and the cleanup stage share (flow/ndr.tcl gives the
# reason). The global router's guides,
# which were made with the rules, are kept, so each such net keeps at least
# the room that global routing gave it.
#
# Why: in run r22-reduced, 77 of the 230 markers after the fifth pass
# involved a net with the rule, most of them the clients' nominal-clock
# root nets at the keep-out's south-west corner, where the markers
# gathered and the passes from the fifth on removed a tenth to a third of
# them each (record of run r22-reduced, section 2). Sign-off holds every
# net to the kit's own spacing, and the full outline's ECO takes the rules
# off all 931 such nets before its router runs.

if {$::env(OUTLINE) ne "reduced"} {
    error "reduced_detail_route: OUTLINE is $::env(OUTLINE), not reduced"
}
source $::env(CSB_FLOW_DIR)/ndr.tcl
drop_ndr_rules [ord::get_db_block]
