set hold_margin_ps 5

# detailed routing starts only above these functional setup and hold slacks at global route
set route_setup_floor_ps -60
set route_hold_floor_ps -15

# no output of the top needs more than the standard scan flop
set strong_output_ports {}
set strong_scan_flop SDFHx4_ASAP7_75t_SL

# a second repair round on the wires of the ECO's new route
set eco_second_round 1
