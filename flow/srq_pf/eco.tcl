# hold margin kept inside the partition, since flat timing reads 4 to 6 ps worse than the block alone;
# 15 ps took 5,098 hold buffers at the tree and left hold no better after the ECO's new route (run pf-20)
set hold_margin_ps 10

# detailed routing starts only above these functional setup and hold slacks at global route
set route_setup_floor_ps -60
set route_hold_floor_ps -15

# the index-interface outputs leave within 12% of the cycle
set strong_output_ports {ix_req_* ix_accept_* ix_land_*}
set strong_scan_flop SDFHx4_ASAP7_75t_SL

# a second repair round on the wires of the ECO's new route
set eco_second_round 1
