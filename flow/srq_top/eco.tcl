set hold_margin_ps 5

# Detailed routing starts only above these functional setup and hold slacks at global route. The
# global-route estimate takes the trees' double-width clock nets at single width, and read the top's
# register spread at 45 ps against 25 ps at the tree (run top-21), so setup may start lower.
set route_setup_floor_ps -80
set route_hold_floor_ps -15

# no output of the top needs more than the standard scan flop
set strong_output_ports {}
set strong_scan_flop SDFHx4_ASAP7_75t_SL

# a second repair round on the wires of the ECO's new route
set eco_second_round 1
