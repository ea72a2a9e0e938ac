# ============================================================================
# reduced_detail_route_post.tcl  After detailed routing of the reduced outline
# ============================================================================

# Removes the via guards that eco/reduced_detail_route.tcl set along the
# keep-out's west edge, so that the database keeps the keep-out's own
# obstructions alone.

if {![info exists ::route_guards] || [llength $::route_guards] == 0} {
    error "reduced_detail_route_post: no via guards to remove"
}
foreach obstruction $::route_guards { odb::dbObstruction_destroy $obstruction }
puts "Detailed routing: [llength $::route_guards] via guards removed"
set ::route_guards {}
