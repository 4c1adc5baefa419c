set corners {slow fast}
source flow/lib/open.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/report_corners.tcl
source flow/lib/clock_tree.tcl
read_db $out/6_4_eco.odb
set ::clock_tree_built 1
read_constraints
source flow/lib/repair_constraints.tcl
source flow/$level/clock.tcl
source flow/lib/routing.tcl

# the kit has no antenna rules, so this reports and never repairs
check_antennas -report_file $out/reports/antennas.log

# fill every free site, the taps stay
filler_placement $fill_cells
global_connect
check_supplies
check_placement -verbose
if {![design_is_routed]} {
  error "unrouted nets remain"
}

# buffer_ports leaves a port's name on the internal net behind the new port buffer, and the netlist
# would then drive the port from both nets, so that net takes a name of its own
set block [ord::get_db_block]
set port_names [dict create]
foreach bterm [$block getBTerms] {
  dict set port_names [$bterm getName] 1
}
foreach net [$block getNets] {
  set name [string map {\\ {}} [$net getName]]
  if {[llength [$net getBTerms]] == 0 && [dict exists $port_names $name]} {
    $net rename [string map {[ _ ] {}} $name]_core
    puts "final: net $name renamed [$net getName]"
  }
}

# the database and DEF go out before extraction, which drops the router's patches
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
write_verilog -include_pwr_gnd $out/6_final_pg.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $out/6_final.spef
}
report_stage final
report_corners final
report_clock_tree final
