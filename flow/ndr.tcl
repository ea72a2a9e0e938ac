# ============================================================================
# ndr.tcl  The clock tree's non-default rules taken off before routing
# ============================================================================

# Sourced by flow/eco_router.tcl (the ECO router and the cleanup stage) and
# by eco/reduced_detail_route.tcl (the reduced outline's detailed routing).
# It is a file of its own so that the reduced route stage's digest holds
# this procedure alone, not the ECO's routing.

# The clock tree's non-default rules (double spacing) are taken off before
# routing. In r15's ECO the router, on the routed block, counted 2,939
# markers of 2,957 at clock nets with such a rule, nearly all spacing of M1
# and M2 shapes to the rails, and kept them unchanged through 60 passes,
# although the route stage had ended with no violation; its first passes
# over them took 14 to 32 minutes each, for 165 nets rerouted.
# Sign-off holds those nets to the kit's own spacing. The count of nets is
# printed, so that the change can be read back.
proc drop_ndr_rules {block} {
    set ndr_nets 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq "NULL"} continue
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
    puts "ECO: non-default rule taken off $ndr_nets nets before detailed routing"
}
