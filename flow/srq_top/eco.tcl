set hold_margin_ps 5

# detailed routing starts only above these functional setup and hold slacks at global route
set route_setup_floor_ps -60
set route_hold_floor_ps -15

# no output of the top needs more than the standard scan flop
set strong_output_ports {}
set strong_scan_flop SDFHx4_ASAP7_75t_SL

# The first full pass routes on with whatever overflow global routing leaves in the index file's
# strip, ends detailed routing after its second iteration (the first took about 25 minutes with
# 53,000 violations open) and skips the ECO's second route, so that the top reaches GDS and
# sign-off with its routing faults listed.
set allow_congestion 1
set congestion_iterations 10
set route_end_iteration 1
set eco_reroute 0

# the overflowing strip's detours left setup at -118 ps at global route (run top-12), and this pass
# routes on regardless
set route_setup_floor_ps -250
set route_hold_floor_ps -100
