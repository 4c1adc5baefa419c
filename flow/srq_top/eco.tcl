set hold_margin_ps 5

# detailed routing starts only above these functional setup and hold slacks at global route
set route_setup_floor_ps -60
set route_hold_floor_ps -15

# no output of the top needs more than the standard scan flop
set strong_output_ports {}
set strong_scan_flop SDFHx4_ASAP7_75t_SL

# With the synthesis buffers removed, global routing of the placed top overflowed by 1,678 after
# five iterations, against 26,738 with them (trial on the placed databases of run top-12), so the top
# routes with the stock settings again: no overflow allowed and the floors above.
