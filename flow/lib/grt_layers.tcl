# Global-route capacity by layer, set ahead of global routing only

# The lane's first detailed-routing pass (runs 13) left 37,751 violations, of
# which 24,070 were on M2 and 8,494 on M3, while global routing had used 37.6%
# of M2 and only 6.7% of M5. Cell pins are reached on M2, so the global router
# is given less of M2 and M3 and moves wires up to M4 to M6. The placer does
# not read these figures, since they are set in this hook and not in the
# floorplan.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
# RFD_GRT_UPPER_ADJUST, where set, takes the place of 0.20 on M5 and above.
set upper_adjust 0.20
if {[info exists ::env(RFD_GRT_UPPER_ADJUST)] && $::env(RFD_GRT_UPPER_ADJUST) ne ""} {
  set upper_adjust $::env(RFD_GRT_UPPER_ADJUST)
}
for {set level 4} {$level <= $top_level} {incr level} {
  set_global_routing_layer_adjustment M$level [expr {$level >= 5 ? $upper_adjust : 0.20}]
}

# Keep the clock nets on the layers that the tree stage estimates
# The tree stage times clock wires as M5, but the router put the lane's
# clock nets of runs 24 mostly on M2 to M4 (18.6, 13.7 and 13.9 mm of
# guides against 6.7 mm on M5), and the port registers on the east branches
# came out 51.5 ps after their group's mean at SS on the global routes
# (28.3 ps after the tree stage), and 59.0 ps once routed, against sign-off's
# 50. The same tree routed with its clock on M5 and M6 read 29.9 ps.
if {[info exists ::env(RFD_CLOCK_LAYERS)] && $::env(RFD_CLOCK_LAYERS) ne ""} {
  set_routing_layers -clock $::env(RFD_CLOCK_LAYERS)
}
