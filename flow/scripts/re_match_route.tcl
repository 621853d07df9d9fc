# Global route settings of the partition

# East-west traffic over the memory columns has only M6, which the grid already
# thins by a sixth, so M6 and M5 keep most of their tracks for the router.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.0

# No M6 of the partition's own along its south edge, where its clock, scan and
# number pins stand on M5. Its router had run the scan outputs along the edge on
# M6 with a via onto each pin, and the top's router then found no legal via onto
# two of those pins in each placement (V5 cut shorts against the abstract).
set block [ord::get_db_block]
set die [$block getDieArea]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
  [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [$block getDbUnitsPerMicron] / 2}]
