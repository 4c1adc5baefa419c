source flow/lib/open.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
read_db $out/4_scan.odb
read_constraints
check_constraints

# a first pass without the pins, then pins beside their registers, then the timing-driven pass
global_placement -skip_io -density $place_density -pad_left 1 -pad_right 1
set pins_only 1
source flow/$level/floorplan.tcl
place_level_pins
source flow/lib/port_registers.tcl
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# scan chains by location, within one clock each
source flow/lib/stitch.tcl
estimate_parasitics -placement
report_stage gpl
write_picture gpl
write_db $out/5_1_gpl.odb
