# The tree's nets from the root to the taps run on M6 and M7 at double width and spacing. The
# extraction that sign-off reads gives such a wire a default wire's resistance, about 12 ohm/um
# (Global-route estimate against the routed extraction, Cause), and the tree is balanced on that
# figure. Estimated at 6 ohm/um, half of it, the partition's tap nets read 15 ps faster than routed and
# the registers' spread grew from 26.9 ps at global route to 45.5 ps routed (run pf-25).
set_wire_rc -clock -resistance 0.012 -capacitance 0.18

# no hardened block below this level
set balance_block ""

# one designed tree over the gates
set designed_clocks {clk}

