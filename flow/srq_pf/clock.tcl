# The tree's nets from the root to the taps run on M6 and M7 at double width and spacing, about
# 6 ohm/um, and are estimated so; the platform's clock figure is 51 ohm/um.
set_wire_rc -clock -resistance 0.006 -capacitance 0.18

# no hardened block below this level
set balance_block ""

# one designed tree over the gates
set designed_clocks {clk}

