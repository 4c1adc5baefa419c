# The tree's nets from the root to the taps run on M6 and M7 at double width and spacing. The
# extraction that sign-off reads gives such a wire a default wire's resistance, about 12 ohm/um
# (Global-route estimate against the routed extraction, Cause), and the tree is balanced on that
# figure. Estimated at 6 ohm/um, half of it, the partition's tap nets read 15 ps faster than routed and
# the registers' spread grew from 26.9 ps at global route to 45.5 ps routed (run pf-25).
set_wire_rc -clock -resistance 0.012 -capacitance 0.18

# the partition's registers sit behind its clock pin, by the insertion that its views report
set balance_block u_pf

# From the clock tree to the final database, routing added 16.7 ps to the mean arrival of the top's
# registers at SS and 2.6 ps to the partition's, and the index file's L3 registers ended 30.4 ps after
# the partition's L2 registers against 0 to 20 ps (release 1.0). The top's registers are balanced
# 14 ps ahead of the partition's, one balance buffer fewer.
set block_routing_allowance_ps 14

# Repeaters on the partition's clock, from the port to its gate and from the gate to its pin, one
# beside each end of the 169 um from the port to the gate. A third at 100 um spacing put the
# partition's pin at 111.5 ps at SS, and every register of both levels follows that pin; with two it
# is 97.5 ps (the clock tree of release 1.0's placement built again).
set block_clock_spacing 200
set trunk_buffer BUFx24_ASAP7_75t_SL

# The gate drives the partition's pin, 4 um away, itself: the RTL's ICGx1 and a repeater after it
# took 70 ps.
set block_gate_master ICGx5_ASAP7_75t_SL

# The placer left the partition's clock gate 240 um from the partition's clock pin, and the gate's
# two nets took 479 ps. It sits just below the pin, so that only the net from the port is long.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set gate [[ord::get_db_block] findInst u_pf_clock_gate/u_icg]
  lassign [[[ord::get_db_block] findITerm u_pf/clk] getAvgXY] found pin_x pin_y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $gate setLocation [expr {$pin_x - [[$gate getMaster] getWidth] / 2}] [expr {$pin_y - 3 * $dbu}]
  $gate setPlacementStatus PLACED
}

# designed trees as in the partition
set designed_clocks {clk ring_clk}
