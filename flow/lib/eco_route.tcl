set corners {slow fast}
source flow/lib/open.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/report_corners.tcl
source flow/lib/clock_tree.tcl
read_db $out/6_3_route.odb
set ::clock_tree_built 1
read_constraints
source flow/lib/repair_constraints.tcl
source flow/$level/clock.tcl
source flow/$level/eco.tcl
source flow/lib/routing.tcl
set block [ord::get_db_block]

# a level routed with overflow keeps its routed database, since a second route would take as long
if {[info exists eco_reroute] && !$eco_reroute} {
  write_db $out/6_4_eco.odb
  exit
}

# timing from the routed wires, one parasitic annotation a corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_3_route.spef
foreach corner $corners {
  read_spef -corner $corner $out/6_3_route.spef
}
report_stage eco_in
report_corners eco_in

# cells as routed, so that only new and resized cells move
set routed_masters [dict create]
foreach inst [$block getInsts] {
  dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}

# The new route after repair moved setup by up to 12 ps and slew by up to 30 ps (run pf-18), so
# the repair here keeps margins for both.
set_max_transition 270 [current_design]
repair_design
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_passes 8
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 10

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_masters $name] && [dict get $routed_masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    incr changed
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect
check_supplies

# Incremental global routing left guides that missed pins on untouched nets and detailed routing
# stopped on them, so every signal wire is routed again from a new global route.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $changed cells new or resized, every signal net routed again"
global_route -congestion_iterations 50 -congestion_report_file $out/reports/eco_congestion.rpt

detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1
set markers [open $out/reports/eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $markers]]
close $markers
puts "eco: $violations violations left by the router"

write_db $out/6_4_eco.odb
