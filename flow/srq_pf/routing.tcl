# The partition's north-east corner, where the AXI read-data pins reach the east edge on M4, was
# 20 gcells one track short of horizontal capacity at y 97 to 114 um with 15% reserved on M4 to M7
# (the global route after the clock tree, flow 590b6e1: 58 overflow on M2, M6 and M7, and 5 gcells
# still at 12%), while M5 to M7 were under 20% used; at 10% the route had none.
set_global_routing_layer_adjustment M4-M7 0.10
