# ============================================================================
# eco_clean.tcl  Routing violations that the ECO's router leaves
# ============================================================================

# Run through the flow's 'run' target after flow/eco_route.tcl (make eco),
# and for the reduced outline, whose ECO routes nothing, ahead of its
# threshold-voltage step on a copy of the routed database. It reads ECO_OUT
# and a router's last report (ECO_DRC): the ECO router's, or for the
# reduced outline the detailed router's. Where the report
# holds markers, every signal net that they name, on either side, and
# every signal net with a pin on a cell within 2 um of a marker, loses its
# wires, and those nets are routed again with the fill taken out, at most
# three rounds, each reading the report of the round before (the same
# routing as flow/eco_route.tcl, flow/eco_router.tcl). The database is then
# written again with fill, and the timing from the new routing is
# reported; a marker left after the third round is printed, and sign-off's
# routing check judges it. With no marker to begin with, nothing is routed
# or written.
#
# Why: on a routed block the router reroutes only where a net was opened,
# and the old wires in its way stay, so it can keep markers between a
# rerouted net and untouched ones through its last pass (record of run
# r22, section 4). The nets around a marker are routed again with it,
# since a marker can lie where the tracks are taken: in run r23-reduced
# the detailed router left one marker, a wire of one net 13 nm from the
# keep-out's obstruction at its south-west corner; a round that routed
# that net alone put the marker back 0.85 um further along the same edge,
# and a second such round's first pass again counted one (record of run
# r23-reduced, section 3).

read_db $::env(ECO_OUT)
set block [ord::get_db_block]
source [file join [file dirname [file normalize [info script]]] eco_router.tcl]

set report $::env(ECO_DRC)
lassign [report_nets $block $report] markers nets
puts "ECO: $markers markers in [file tail $report], on [dict size $nets] signal nets"
if {$markers > 0 && [dict size $nets] == 0} { error "ECO: the markers of $report name no signal net" }
if {$markers > 0} {
    remove_fillers
    drop_ndr_rules $block
    for {set round 1} {$round <= 3} {incr round} {
        set nets [dict merge $nets [nearby_nets $block $report 2.0]]
        dict for {name net} $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        puts "ECO: round $round, wires of [dict size $nets] nets removed: [lsort [dict keys $nets]]"
        set report [file join $::env(REPORTS_DIR) eco_clean_drc_$round.rpt]
        set violations [route_with_restarts $block $report]
        lassign [report_nets $block $report] markers nets
        if {$markers != $violations} { error "ECO: $report holds $markers markers, the router counted $violations" }
        puts "ECO: round $round ended with $violations violations"
        if {$violations == 0} break
    }
    if {$violations > 0} { puts "ECO: $violations violations left after the third round" }
    finish_and_report $block
} else {
    puts "ECO: no marker, nothing routed again and nothing written"
}
