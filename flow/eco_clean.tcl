# ============================================================================
# eco_clean.tcl  Routing violations that the ECO's router leaves
# ============================================================================

# Run through the flow's 'run' target after flow/eco_route.tcl (make eco),
# and for the reduced outline, whose ECO routes nothing, ahead of its
# threshold-voltage step on a copy of the routed database. It reads ECO_OUT
# and a router's last report (ECO_DRC): the ECO router's, or for the
# reduced outline the detailed router's. Where the report
# holds markers, every signal net that they name, on either side, loses
# its wires, and those nets are routed again with the fill taken out, at
# most three rounds, each reading the report of the round before (the same
# routing as flow/eco_route.tcl, flow/eco_router.tcl). A marker against an
# obstruction (the keep-out's blockage) gets a temporary guard on the via
# layers next to its metal, a strip 0.05 um wide along the whole edge of
# the obstruction that it lies against, and the nets with a via in a guard
# are routed again too; the guards are removed before the database is
# written again with fill, and the timing from the new routing is
# reported; a marker left after the third round is printed, and sign-off's
# routing check judges it. With no marker to begin with, nothing is routed
# or written.
#
# Why: on a routed block the router reroutes only where a net was opened,
# and the old wires in its way stay, so it can keep markers between a
# rerouted net and untouched ones through its last pass (record of run
# r22, section 4). In run r23-reduced the detailed router left one marker,
# an M2 via enclosure of one net 13 nm from the keep-out's obstruction at
# its south-west corner, where that net's wire hugs the obstruction's
# edge on the last M3 track; a round that routed that net alone put the
# marker back 0.85 um along the same edge, and a round that routed it with
# the 80 nets with a pin within 2 um of it ended with 178 markers (record
# of run r23-reduced, section 3). A guard over the marker's box grown by
# 0.1 um on M2 and M3 left two such markers on the same edge, outside the
# guard, and 20 on the nets rerouted with it. The
# strip along the whole edge bars a via on the track next to the edge,
# whose enclosure breaks the spacing to the obstruction, and leaves that
# track open to wires.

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
    set guards {}
    for {set round 1} {$round <= 3} {incr round} {
        set new_guards [obstruction_guards $block $report 0.05]
        set guards [concat $guards $new_guards]
        set nets [dict merge $nets [nets_at_guards $block $new_guards 0.0]]
        if {[llength $new_guards] > 0} {
            puts "ECO: round $round, [llength $new_guards] guards at markers against an obstruction: [lmap g $new_guards {lrange $g 1 end}]"
        }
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
    foreach g $guards { odb::dbObstruction_destroy [lindex $g 0] }
    puts "ECO: [llength $guards] guards removed"
    finish_and_report $block
} else {
    puts "ECO: no marker, nothing routed again and nothing written"
}
