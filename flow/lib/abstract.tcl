source flow/lib/open.tcl
read_db [expr {[info exists ::env(ABSTRACT_DB)] ? $::env(ABSTRACT_DB) : "$out/5_2_place.odb"}]

# write_timing_model would count the driving cell of the clock port into every arc
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_constraints
estimate_parasitics -placement

write_timing_model -library_name ${design}_slow -cell_name $design $out/${design}_slow.lib
write_abstract_lef -bloat_occupied_layers $out/$design.lef
