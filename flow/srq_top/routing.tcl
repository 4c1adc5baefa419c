# The index file fills a strip 46 um high under the partition, and its grant and offer muxes ran
# 10 to 20% over the horizontal tracks that global routing left after the partition's reserve.
set_global_routing_layer_adjustment M2-M3 0.15
set_global_routing_layer_adjustment M4-M7 0.10
