set corners {slow fast}
source flow/lib/open.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/report_corners.tcl
source flow/lib/clock_tree.tcl
read_db $out/5_2_place.odb
read_constraints
source flow/$level/clock.tcl
source flow/$level/eco.tcl
set block [ord::get_db_block]

# The tree builder would put the rams on a macro tree of their own, clocked well ahead of the
# flops, so their clock pins leave the net now and join the register tree once it is built.
set ram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $rams} continue
  set pin [$inst findITerm clk]
  dict set ram_clocks $inst [$pin getNet]
  $pin disconnect
}

# a partition's clock gate is fed from the root, ahead of the tree that its registers' delay is balanced by
if {$balance_block ne ""} {
  source flow/lib/block_clock.tcl
  set block_gate [clock_driver [[$block findInst $balance_block] findITerm clk]]
  set block_gate_clock [$block_gate findITerm CLK]
  set block_root [$block_gate_clock getNet]
  $block_gate_clock disconnect
}

# The obstruction-aware tree detoured round the ram row and left about 70 registers up to 180 ps
# late. Without it the spread at the slow corner fell from 207 to 126 ps.
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -repair_clock_nets -apply_ndr none -no_obstruction_aware

# Each ram clock pin gets a buffer of its own on the leaf, since a ram pin and its wire on a
# shared leaf took the leaf's registers to 188 ps of slew, against 60 ps.
dict for {inst net} $ram_clocks {
  set leaf [nearest_leaf [$inst findITerm clk] $net]
  [$inst findITerm clk] connect $leaf
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  insert_buffer -load_pins [list [sta::find_pin [$inst getName]/clk]] -buffer_cell [lindex $clock_buffers end] \
    -location [list [expr {$x / $dbu - 2.0}] [expr {$y / $dbu}]] -buffer_name ram_clock
  puts "clock: [$inst getName] on [$leaf getName]"
}
if {$balance_block ne ""} {
  $block_gate_clock connect $block_root
}
array unset tree_roots
split_far_sinks 40 [lindex $clock_buffers 0]

set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

# port budgets follow the built tree
set ::clock_tree_built 1
read_constraints
source flow/lib/repair_constraints.tcl
source flow/$level/clock.tcl
estimate_parasitics -placement
if {$balance_block ne ""} {
  balance_block_clock $balance_block $block_gate
  detailed_placement
  estimate_parasitics -placement
}
report_clock_tree cts_built

# Registers of the fastest outputs take the strongest scan flop, which repair may not size. The
# port buffer and any inverter between them stay.
foreach pattern $strong_output_ports {
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set net [$bterm getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} break
      set master [[$driver getMaster] getName]
      if {[string match SDFH* $master]} {
        $driver swapMaster [[ord::get_db] findMaster $strong_scan_flop]
        puts "clock: [$driver getName] drives [$bterm getName] as $strong_scan_flop"
        break
      }
      if {![regexp {^(BUF|INV|HB)} $master]} break
      set net [[$driver findITerm A] getNet]
    }
  }
}

# repair at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -max_passes 8
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 30
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_stage cts
report_corners cts
report_clock_tree cts
write_picture cts
write_db $out/6_1_cts.odb
