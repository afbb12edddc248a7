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
for {set level 4} {$level <= $top_level} {incr level} {
  set_global_routing_layer_adjustment M$level 0.20
}
