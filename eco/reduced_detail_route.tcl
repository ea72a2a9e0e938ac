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

# Vias are kept off the track next to the keep-out's west edge while the
# router runs: a temporary obstruction 0.05 um wide along that edge, outside
# it, on each via layer from V2 to V6 that the keep-out blocks, so that no
# via lands there. Wires may still run on that track. The guards are
# removed after routing (eco/reduced_detail_route_post.tcl), before the
# database is written.
#
# Why: in run r23-reduced the router's one marker left after 10 passes was
# a V2 on the last M3 track beside the west edge, whose M2 enclosure came
# 13 nm from the keep-out's obstruction; the ECO's cleanup, routing that
# net again, put such a via back on the same edge in each of its tries
# (record of run r23-reduced, sections 2 and 3).
set ::route_guards {}
set block [ord::get_db_block]
set die [$block getDieArea]
set guard [expr {round(0.05 * [$block getDbUnitsPerMicron])}]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {[$layer getName] ni {V2 V3 V4 V5 V6}} continue
    if {[$box xMin] <= [$die xMin]} continue
    lappend ::route_guards [odb::dbObstruction_create $block $layer \
        [expr {[$box xMin] - $guard}] [$box yMin] [$box xMin] [$box yMax]]
}
if {[llength $::route_guards] != 5} {
    error "reduced_detail_route: [llength $::route_guards] via guards at the keep-out's west edge, 5 expected"
}
puts "Detailed routing: vias kept off the keep-out's west edge on V2 to V6"
