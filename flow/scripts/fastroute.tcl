# ============================================================================
# fastroute.tcl: global routing layers and their capacity
# ============================================================================

# Crowding Metal2 slows detailed routing most, so the lower layers keep
# more of their tracks free. With 0.65, 0.5 and 0.15 the logic of lane 2
# beside the central south channel was still over capacity after 36 rounds
# of rerouting, so the adjustments stay a little below those.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
