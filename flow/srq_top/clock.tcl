# the top's tree runs from the southwest corner to its registers, the context ram and the partition's
# clock gate, with 120 ps of the 350 ps insertion limit to the partition's pin
set insertion_budget_ps 120

# SLVT buffers, as in the partition
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}

# small leaf clusters, as in the partition
set cluster_size 12
set cluster_diameter 20

# clock wires estimated on M5; the platform's figure is more than twice its resistance
set_wire_rc -clock -layer M5

# the partition's registers sit behind its clock pin, by the insertion that its views report
set balance_block u_pf

# repeaters on the partition's clock, from the port to its gate and from the gate to its pin
set block_clock_spacing 90

# The placer left the partition's clock gate 240 um from the partition's clock pin, and the gate's
# two nets took 479 ps. It sits just below the pin, so that only the net from the port is long.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set gate [[ord::get_db_block] findInst u_pf_clock_gate/u_icg]
  lassign [[[ord::get_db_block] findITerm u_pf/clk] getAvgXY] found pin_x pin_y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $gate setLocation [expr {$pin_x - [[$gate getMaster] getWidth] / 2}] [expr {$pin_y - 3 * $dbu}]
  $gate setPlacementStatus PLACED
}

# Each SRQ's gated clock reaches registers over most of the strip, and splitting the far sinks of its
# leaves onto buffers of their own (135 leaves) took the top's registers to 471-736 ps at global
# route, against 437-511 ps at the tree (run top-15). The top keeps the tree builder's leaves.
proc split_far_sinks {args} {
  puts "clock: far sinks stay on their leaves at this level"
}
