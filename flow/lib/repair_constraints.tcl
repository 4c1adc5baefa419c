# Setup from scan_en and test_mode is left out of repair. Both are held in the functional modes and
# shift runs at 10 ns, so no mode times them at the functional period, while hold on shift paths
# is still repaired.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# repair keeps 20 ps under the 320 ps slew limit that sign-off holds at the slow corner, since
# routing and extraction add slew after it
set_max_transition 300 [current_design]
