# ============================================================================
# layer_reserve.tcl  Routing capacity reserved on each layer
# ============================================================================

# The platform reserves a quarter of every layer's tracks. M4 to M7 carry
# few pins and mostly straight wires, and the corner of the keep-out, where
# the routes between the north pins and the east region meet, needs their
# tracks: with the platform's reserve the corner stayed over capacity after
# 30 passes, so they keep only a tenth.
#
# M2 and M3 take the cells' pins. With the platform's quarter there, run
# r08's global route filled 42% of M2 and 48% of M3 but only 2% of M7, and
# the detailed router's first pass left 65,715 violations, most of them on M2
# and M3 between dense cells. A larger reserve on the pin layers moves the
# longer wires up to M4 to M7, which have room: 0.45 and 0.35 ended with no
# overflow in run r10, where 0.60 and 0.45 left a cell 11 tracks over.
#
# The placer reads the same reserve, so that its congestion estimate sees
# the capacity that the router will have.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.10
