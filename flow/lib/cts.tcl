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

dict for {inst net} $ram_clocks {
  set leaf [nearest_leaf [$inst findITerm clk] $net]
  [$inst findITerm clk] connect $leaf
  puts "clock: [$inst getName] on [$leaf getName]"
}
if {$balance_block ne ""} {
  $block_gate_clock connect $block_root
}
array unset tree_roots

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

# repair at both corners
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
