# Global route settings of the partition

# East-west traffic over the memory columns has only M6, which the grid already
# thins by a sixth, so M6 and M5 keep most of their tracks for the router.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.0
