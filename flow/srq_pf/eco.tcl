# hold margin kept inside the partition, since flat timing reads 4 to 6 ps worse than the block alone;
# 15 ps took 5,098 hold buffers at the tree and left hold no better after the ECO's new route (run pf-20)
set hold_margin_ps 10

# detailed routing starts only above these functional setup and hold slacks at global route
set route_setup_floor_ps -60
set route_hold_floor_ps -15

# outputs that leave within 12% of the cycle: the index interface, and the self-test and idle flags,
# which share its budget (constraints, ports.sdc); run pf-25 left bist_done from an SDFHx1 at
# -0.1 ps after the ECO
set strong_output_ports {ix_req_* ix_accept_* ix_land_* bist_done bist_fail pf_idle}
set strong_scan_flop SDFHx4_ASAP7_75t_SL

# a second repair round on the wires of the ECO's new route
set eco_second_round 1
