# Clock nets route on M4 to M7. On all layers the tree's nets detoured through the strip with the
# signals, and the top's registers went from 437-511 ps at the tree to 491-720 ps at global route
# at the slow corner (run top-14), while M5 and M7 ran under 16% full.
set_routing_layers -signal M2-M7 -clock M4-M7
