# ============================================================================
# eco_route.tcl  Detailed routing of the ECO's repaired database
# ============================================================================

# Run through the flow's 'run' target after flow/eco.tcl (make eco). It reads
# ECO_REPAIRED, whose touched nets have no wires and new global routes, and
# routes them without the timer loaded, with the clock tree's non-default
# rules taken off (see below). The count of nets that have wires
# before and after, with the router's own wire and via totals against those
# of the route stage, shows how much of the block was routed again. A pin
# that the router finds without access (DRT-1231, on r14 at a scan-enable
# pin that the repair did not touch) has its net's wires removed too, and
# routing is run again, up to three runs in all. Then fill and the supply
# connections; ECO_OUT and its SDC are written, and the timing with
# parasitics extracted from the new routing is reported. The routing and
# the finish are flow/eco_router.tcl's, which flow/eco_clean.tcl shares.

read_db $::env(ECO_REPAIRED)
set block [ord::get_db_block]
source [file join [file dirname [file normalize [info script]]] eco_router.tcl]

lassign [wired_nets $block] wired bare
puts "ECO: before detailed routing, $wired nets with wires, $bare without"

# The clock tree's non-default rules are taken off before routing
# (flow/ndr.tcl gives the reason).
drop_ndr_rules $block

set violations [route_with_restarts $block [file join $::env(REPORTS_DIR) eco_drc.rpt]]
puts "ECO: detailed routing ended with $violations violations"
finish_and_report $block
