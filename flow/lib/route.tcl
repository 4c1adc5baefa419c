set corners {slow fast}
source flow/lib/open.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/report_corners.tcl
source flow/lib/clock_tree.tcl
read_db $out/6_2_grt.odb
set ::clock_tree_built 1
read_constraints
source flow/lib/repair_constraints.tcl
source flow/$level/clock.tcl
source flow/$level/eco.tcl
source flow/lib/routing.tcl

# detailed routing starts only from a global route with no overflow and timing nearly met
set judged [open $out/grt_judgement.txt]
lassign [read $judged] grt_setup grt_hold
close $judged
if {$grt_setup < $route_setup_floor_ps || $grt_hold < $route_hold_floor_ps} {
  error "global route left setup $grt_setup ps and hold $grt_hold ps, under the floors of $route_setup_floor_ps and $route_hold_floor_ps ps"
}

detailed_route {*}[expr {[info exists route_end_iteration] ? "-droute_end_iter $route_end_iteration" : ""}] \
  -output_drc $out/reports/route_drc.rpt -output_maze $out/reports/maze.log \
  -drc_report_iter_step 10 -verbose 1
set markers [open $out/reports/route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $markers]]
close $markers
puts "route: $violations violations left by the router"

write_db $out/6_3_route.odb
