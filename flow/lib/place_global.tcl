source flow/lib/open.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
read_db $out/4_scan.odb
read_constraints
check_constraints

# a first pass without the pins, then pins beside their registers, then the timing-driven pass
set padding [expr {[info exists place_padding] ? $place_padding : 1}]
set routability [expr {[info exists place_routability] && $place_routability ? "-routability_driven" : ""}]
global_placement -skip_io -density $place_density -pad_left $padding -pad_right $padding
set pins_only 1
source flow/$level/floorplan.tcl
place_level_pins
source flow/lib/port_registers.tcl
global_placement -timing_driven {*}$routability -density $place_density -pad_left $padding -pad_right $padding

# scan chains by location, within one clock each
source flow/lib/stitch.tcl
estimate_parasitics -placement
report_stage gpl
write_picture gpl
write_db $out/5_1_gpl.odb
