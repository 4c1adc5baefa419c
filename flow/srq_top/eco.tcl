set hold_margin_ps 5

# detailed routing starts only above these functional setup and hold slacks at global route
set route_setup_floor_ps -60
set route_hold_floor_ps -15
