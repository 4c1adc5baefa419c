# The index file fills a strip under the partition, and its grant muxes gather under the partition's
# grant pins, where global routing ran over the horizontal tracks (runs top-12 and top-13). Less
# reserve on every layer left 1,861 cells over capacity against 2,202 (trial on top-13's placement).
set_global_routing_layer_adjustment M2-M3 0.10
set_global_routing_layer_adjustment M4-M7 0.05

# Clock nets route on M4 to M7. On all layers the tree's nets detoured through the strip with the
# signals, and the top's registers went from 437-511 ps at the tree to 491-720 ps at global route
# at the slow corner (run top-14), while M5 and M7 ran under 16% full.
set_routing_layers -signal M2-M7 -clock M4-M7
