# The tree's nets from the root to the taps run on M6 and M7 at double width and spacing, about
# 6 ohm/um, and are estimated so; the platform's clock figure is 51 ohm/um.
set_wire_rc -clock -resistance 0.006 -capacitance 0.18

# no hardened block below this level
set balance_block ""

# one designed tree over the gates
set designed_clocks {clk}

# The pin lies mid-south and the east half's branch 160 um from it, which read 59.8 ps of slew at SS
# with the root at the pin. The root sits midway between the halves' branches, fed from the pin.
set root_at_centre 1
