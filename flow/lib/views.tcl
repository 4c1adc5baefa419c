set corners $::env(FLOW_CORNER)
source flow/lib/open.tcl
source flow/lib/clock_tree.tcl
read_db $out/6_final.odb

# write_timing_model would count the driving cell of the clock port into every arc
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints
read_spef $out/6_final.spef

# one corner a session, since with several loaded every view takes the slow clock-to-output
write_timing_model -library_name ${design}_$corners -cell_name $design $out/${design}_$corners.lib

# the registers' insertion behind the clock pin, which the top balances its own registers to
set insertion [open $out/clock_$corners.txt w]
lassign [lindex [dict values [dict get [register_latencies] clk]] 0] low mean high count
puts $insertion [format "%.1f %.1f %.1f" $low $mean $high]
close $insertion
puts [format "clock insertion at %s: min %.1f, mean %.1f, max %.1f ps over %d registers" $corners $low $mean $high $count]

if {$corners eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
