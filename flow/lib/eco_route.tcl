set corners {slow fast}
source flow/lib/open.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/report_corners.tcl
source flow/lib/clock_tree.tcl
source flow/lib/designed_tree.tcl
source flow/lib/leaf_split.tcl
# the routed level, or in the fallback session the level as the first round repaired and placed it
set eco_new_global_route [expr {[info exists ::env(ECO_NEW_GLOBAL_ROUTE)] && $::env(ECO_NEW_GLOBAL_ROUTE)}]
read_db [expr {$eco_new_global_route ? "$out/6_4_eco_placed.odb" : "$out/6_3_route.odb"}]
set ::clock_tree_built 1
source flow/$level/eco.tcl
source flow/lib/routing.tcl
set block [ord::get_db_block]

# The fallback session routes every signal net again from a new global route, before the
# constraints are read. A new global route of the whole level can end a track short where the flow's
# own did not (run pf-22's left 4 gcells one track over beside the AXI read pins). Detailed routing
# resolves that, and its violations are counted below, so the route goes on with the overflow
# reported.
if {$eco_new_global_route} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: every signal net routed again from a new global route"
  global_route_by_marking -congestion_iterations 50 -congestion_report_file $out/reports/eco_congestion.rpt \
    -allow_congestion
  check_clock_rule $::grt_log
}

read_constraints
source flow/lib/repair_constraints.tcl
source flow/$level/clock.tcl

# timing from the routed wires, one parasitic annotation a corner
proc annotate_routed {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::out/$name.spef
  set ::eco_spef $::out/$name.spef
  foreach corner $::corners {
    read_spef -corner $corner $::out/$name.spef
  }
}

# each cell's master as routed
proc routed_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# New and resized cells are placed with every other cell held, and are returned.
proc place_changed {masters} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
    }
  }
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  global_connect
  check_supplies
  return $changed
}

proc count_markers {report} {
  set markers [open $report]
  set violations [regexp -all -line {^violation type} [read $markers]]
  close $markers
  return $violations
}

# Setup repair on the kept global routes. On the fifth release run of 1.2 the repair stopped on
# RSZ-0074 at its first move: a tree built from the global route of the partition's
# u_arbiter/net7426, five pins within 2 um, reached one of its four loads. Holding the net or its
# driver, routing it again globally, and leaving out buffering or buffer removal did not clear it.
# On that error the repair estimates the nets that it changes from Steiner trees instead of global
# routes: parasitics are estimated from placement and the routed extraction is read again over them,
# so that every net it does not change keeps its routed figures. The switch is written to the log.
# repair_timing itself takes its parasitics from the routes whenever every net has a wire
# (design_is_routed), which undid the switch in the top's second round of the first release run of
# 1.3: the retry stopped on the same net. The named net's wire is therefore removed first when every
# net is routed; the net is listed in eco_unwired and is routed again with the nets that the repair
# changes.
set eco_unwired {}
proc repair_setup_on_routes {args} {
  if {![catch {tee -variable output [list repair_timing -setup {*}$args]} message]} {
    return
  }
  if {![string match *RSZ-0074* $message]} {
    error $message
  }
  regexp {RSZ-0074\] .* and net '([^']+)'} $output found net
  puts "eco: setup repair stopped on RSZ-0074 at [expr {[info exists net] ? $net : {a net}}]; it runs again with\
    changed nets estimated from Steiner trees and the others from $::eco_spef"
  if {[design_is_routed]} {
    if {![info exists net]} {
      error "eco: RSZ-0074 names no net, and every net is routed, so the repair cannot leave the routes"
    }
    set wired [[ord::get_db_block] findNet $net]
    odb::dbWire_destroy [$wired getWire]
    lappend ::eco_unwired $wired
    if {[design_is_routed]} {
      error "eco: the design still reads as routed without the wire of $net"
    }
    puts "eco: wire of $net removed, so that the repair keeps the Steiner estimate; the net is routed again"
  }
  estimate_parasitics -placement
  foreach corner $::corners {
    read_spef -corner $corner $::eco_spef
  }
  repair_timing -setup {*}$args
}

# Routing of the first round. The repair's new and resized cells get global routes of their own
# while every other net keeps the routes that the flow timed. Detailed routing on the kept routes of
# nets that kept their wires stopped on DRT-1231 (a scan-enable pin without access, in a trial on
# run pf-23), so every signal wire is removed and all nets are routed in detail on their guides. A new
# global route of every net cost the partition 35 ps of setup (run pf-23); it stays as the second
# session's fallback (ECO_NEW_GLOBAL_ROUTE, started by eco_route.sh) should detailed routing stop.
proc destroy_signal_wires {} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

if {!$eco_new_global_route} {
  annotate_routed 6_3_route
  report_stage eco_in
  report_corners eco_in

  # cells as routed, so that only new and resized cells move
  set routed_masters [routed_masters]
  global_route -start_incremental

  # leaves whose routed wires break the clock slew limit
  split_slow_leaves $leaf_slew_limit_ps

  # The new route after repair moved setup by up to 12 ps and slew by up to 30 ps (run pf-18), so
  # the repair here keeps margins for both. Repeaters for wire length are left out, as in the second
  # round: sized on wire-load figures, since their nets have no route yet, the BUFx2 and BUFx3 cells
  # that they put on lane 0's queue paths took 61 to 67 ps each once routed, and those paths fell
  # from -3.4 ps at repair to -113.0 ps after the route (release 1.2 build; -68.6 ps in run pf-25).
  set_max_transition 270 [current_design]
  repair_design
  repair_setup_on_routes -setup_margin 15 -repair_tns 100 -max_passes 8
  repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 10

  set changed [place_changed $routed_masters]
  set touched [dict create]
  foreach net $eco_unwired {
    dict set touched [$net getName] $net
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $out/reports/eco_congestion.rpt
  restore_tree_marking
  puts "eco: [llength $changed] cells new or resized, [dict size $touched] nets given new global routes"
  write_db $out/6_4_eco_placed.odb
  destroy_signal_wires
  puts "eco: every signal net routed in detail on its global route"
}

detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1
puts "eco: [count_markers $out/reports/eco_drc.rpt] violations left by the router"
# the routed first round, from which eco_route.sh takes no fallback
write_db $out/6_4_eco_routed.odb

# The new route moved hold on scan-in pins by up to 29 ps (run pf-21: -18.8 ps at FF after a 10 ps
# margin) and left 50 pins over the slew limit (run pf-22), so a second round repairs slew,
# capacitance and timing from the new wires. The global route of this session is kept,
# so that only the nets of new and resized cells are routed again, globally and in detail.
if {[info exists eco_second_round] && $eco_second_round} {
  annotate_routed 6_4_round
  report_corners eco_round
  set round_masters [routed_masters]
  global_route -start_incremental
  split_slow_leaves $leaf_slew_limit_ps
  # Slew, capacitance and fanout only: repeaters for wire length in this round put two BUFx2 on the
  # partition's worst path, from lane 1 through the arbiter back to lane 1's queue registers, which
  # went from -8 ps to -42 ps at SS (trial of this ECO on run pf-23's routed database).
  repair_design
  # Without buffer removal: in the top's second round (run top-22) removal's estimate of a net whose
  # buffered tree could not be built (RSZ-0075) stopped the session with a segmentation fault, the
  # fault that OpenROAD pull request 10904 mends in the resizer's tree stitching.
  repair_setup_on_routes -setup_margin 5 -max_passes 8 -skip_buffer_removal
  repair_timing -hold -hold_margin 5 -max_buffer_percent 2
  set touched [dict create]
  foreach net $eco_unwired {
    dict set touched [$net getName] $net
  }
  set round_changed [place_changed $round_masters]
  foreach inst $round_changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $out/reports/eco_round_congestion.rpt
  restore_tree_marking
  puts "eco: second round, [llength $round_changed] cells new or resized, [dict size $touched] nets routed again"
  detailed_route -output_drc $out/reports/eco_round_drc.rpt -verbose 1
  puts "eco: [count_markers $out/reports/eco_round_drc.rpt] violations left by the router after the second round"
}

write_db $out/6_4_eco.odb
