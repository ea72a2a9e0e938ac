# ============================================================================
# pre_global_route.tcl  Global routing capacities
# ============================================================================

# The platform's settings are read at the floorplan and kept in the database;
# these replace them before global routing.

# The platform reserves a quarter of every layer's tracks. M4 to M7 carry
# few pins and mostly straight wires, and the corner of the keep-out, where
# the routes between the north pins and the east region meet, needs their
# tracks: with the platform's reserve the corner stayed over capacity after
# 30 passes, so they keep only a tenth.
#
# M2 and M3 take the cells' pins. With the platform's quarter there, run
# r08's global route filled 42% of M2 and 48% of M3 but only 2% of M7, and
# the detailed router's first pass took 2 h 29 min and left 65,715
# violations, most of them end-of-line, short and spacing markers on M2 and
# M3 between dense cells. A larger reserve on the pin layers moves the longer
# wires up to M4 to M7, which have room. Run r10 tried two reserves on r08's
# clock-tree database: 0.60 on M2 and 0.45 on M3 still left one cell of the
# routing grid 11 tracks over capacity after 27 passes, at the register read
# multiplexer of the 40 clients' offset registers (stopped there); 0.45 and
# 0.35 ended with no overflow after 11 passes, with M2's demand 22% and M3's
# 10% below r08's and M4 to M7 carrying the difference.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.10

# Hold is repaired at the tree and again on the routed database. Here, with
# global-route parasitics, each hold buffer re-routed the nets around it
# before the next: in the first run, 169 endpoints within 4 ps of meeting hold
# had not finished ten passes after 17 minutes. Setup repair is kept; hold
# repair sees only misses beyond 30 ps, of which there were none.
set ::env(HOLD_SLACK_MARGIN) -30
